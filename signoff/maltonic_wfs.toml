# 115 MHz GRADE
include = ["signoff/maltonic_wfs.limits.toml", "signoff/maltonic_wfs.common.toml", "signoff/maltonic_wfs.layout.toml"]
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
# Release 4.0's power target, 20% below release 3.0's 42.5 mW on the same workload and method (specification, release 4.0).
[[goal]]
figure = "power_mw"
max = 34.0
