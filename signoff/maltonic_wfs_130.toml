# 130 MHz GRADE
# The same build as the 115 MHz grade, under the 130 MHz grade's limits, with the core clock at 7.692 ns in the bench, the power workload and the func and mbist constraints.
include = ["signoff/maltonic_wfs_130.limits.toml", "signoff/maltonic_wfs.common.toml", "signoff/maltonic_wfs.layout.toml"]
design = "$build/design_130.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# GOALS
# Release 4.0's power target, 20% below release 3.0's 47.9 mW on the same workload and method (specification, release 4.0).
[[goal]]
figure = "power_mw"
max = 38.3
