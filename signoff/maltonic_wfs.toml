include = "signoff/maltonic_wfs.common.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/maltonic_wfs.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
