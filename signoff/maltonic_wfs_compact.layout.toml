# COMPACT LAYOUT
[vars]
layout = "layout_compact"

[[allow]]
what = "latch"
names = ["scan_lockup_6", "scan_lockup_7"]
reason = "lockup latches where chains 6 and 7 pass from the pclk tree to the clk_core tree"

# POWER
# The same five taps a rail as release 4.0's layout, three on the north edge and two on the south edge, at the compact outline's points as flow/power_sources.tcl prints them for the routed database.
[power]
sources.VDD = [["TopMetal1", 380.9, 1504.64], ["TopMetal1", 1145.2, 1504.64], ["TopMetal1", 1903.9, 1504.64],
               ["TopMetal1", 571.2, 18.70], ["TopMetal1", 1713.2, 18.70]]
sources.VSS = [["TopMetal1", 380.9, 1478.64], ["TopMetal1", 1142.4, 1478.64], ["TopMetal1", 1893.2, 1478.64],
               ["TopMetal1", 571.2, 44.70], ["TopMetal1", 1713.6, 44.70]]
