# COMPACT LAYOUT, 130 MHz GRADE
# The same compact build as its 115 MHz grade, under the 130 MHz grade's limits, with the core clock at 7.692 ns in the bench, the power workload and the func and mbist constraints.
include = ["signoff/maltonic_wfs_compact_130.limits.toml", "signoff/maltonic_wfs.common.toml", "signoff/maltonic_wfs_compact.layout.toml"]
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
# The compact layout may take at most 2% more power than release 4.0's 34.4 mW on the same workload (specification, release 5.0).
[[goal]]
figure = "power_mw"
max = 35.1
