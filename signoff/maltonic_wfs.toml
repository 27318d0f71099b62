include = "signoff/maltonic_wfs.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/maltonic_wfs.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_5", "scan_lockup_6", "scan_lockup_7"]
reason = "lockup latches where chains 5 to 7 pass from the clk_core tree to the pclk tree"

# POWER
# The chip feeds each rail through five TopMetal2 taps in all, three on the north edge and two on the south edge, which land on the TopMetal1 edge bars.
[power]
sources.VDD = [["TopMetal1", 469.2, 1727.66], ["TopMetal1", 1189.2, 1727.66], ["TopMetal1", 2029.2, 1727.66],
               ["TopMetal1", 622.0, 18.7], ["TopMetal1", 1865.9, 18.7]]
sources.VSS = [["TopMetal1", 414.6, 1701.66], ["TopMetal1", 1243.9, 1701.66], ["TopMetal1", 2073.2, 1701.66],
               ["TopMetal1", 622.0, 44.7], ["TopMetal1", 1865.9, 44.7]]
