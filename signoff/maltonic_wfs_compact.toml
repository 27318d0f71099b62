# COMPACT LAYOUT, 115 MHz GRADE
include = ["signoff/maltonic_wfs_compact.limits.toml", "signoff/maltonic_wfs.common.toml", "signoff/maltonic_wfs_compact.layout.toml"]
design = "design.json"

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

# GOALS
# The compact layout may take at most 2% more power than release 4.0's 30.5 mW on the same workload (specification, release 5.0).
[[goal]]
figure = "power_mw"
max = 31.1
