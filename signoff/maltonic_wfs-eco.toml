include = "signoff/maltonic_wfs.common.toml"
design = "eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/maltonic_wfs.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

# RELEASE 1.1
# The ECO edits release 1.0's routed database. It adds the patch's cones, tie cells and fanout buffers, and removes only the logic that the patch left without a load, which is listed below. The 15 added tie cells are not listed: under the kept keys sign-off counts no added cell as a change, and it refuses an except name that matches none. The bounds on added and removed cells are derived in the specification's section on release 1.1.

# OWN TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 20

[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["fanout12438", "fanout12439", "fanout12464", "fanout12479", "fanout12488",
          "rebuffer6475", "rebuffer6543", "rebuffer6553", "rebuffer6554", "rebuffer6555", "rebuffer6556", "rebuffer6557",
          "rebuffer6558", "rebuffer6560", "rebuffer6561", "rebuffer6563"]
reason = "these fanout and rebuffer cells drove only the reset pins of the BIST result registers, which have no reset in release 1.1"
