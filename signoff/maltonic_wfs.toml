include = "signoff/maltonic_wfs.common.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/maltonic_wfs.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
