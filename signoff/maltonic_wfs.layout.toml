# RELEASE 4.0'S LAYOUT
[vars]
layout = "layout"

[[allow]]
what = "latch"
names = ["scan_lockup_6", "scan_lockup_7"]
reason = "lockup latches where chains 6 and 7 pass from the pclk tree to the clk_core tree"

# POWER
# The chip feeds each rail through five TopMetal2 taps in all, three on the north edge and two on the south edge, which land on the TopMetal1 edge bars. The points follow the outline: flow/power_sources.tcl prints them for the routed database.
[power]
sources.VDD = [["TopMetal1", 426.2, 1686.08], ["TopMetal1", 1278.5, 1686.08], ["TopMetal1", 2130.7, 1686.08],
               ["TopMetal1", 633.2, 18.70], ["TopMetal1", 1917.7, 18.70]]
sources.VSS = [["TopMetal1", 426.2, 1660.08], ["TopMetal1", 1278.5, 1660.08], ["TopMetal1", 2130.7, 1660.08],
               ["TopMetal1", 639.2, 44.70], ["TopMetal1", 1925.2, 44.70]]

