include = "signoff/maltonic_wfs.common.toml"
design = "eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/maltonic_wfs.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

# RELEASE 2.1
# A metal-only ECO on release 2.0's routed database: three spare gates are wired in, and no cell is added, removed, moved or resized. The nets whose pins change are listed in eco/spare_edits.txt, eleven in all, and only they may be rerouted.

# MACROS
# Template banks take a model that injects a stuck bit in the bank that +stuck_bank names, and equals the kit's model without it. The RV-8 and RV-9 bench runs use it.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/cases/stuck_bit_sram_512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# OWN TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# Metal4 and above, with Via3 and above, must not change.
[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
