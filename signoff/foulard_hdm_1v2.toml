# Foulard-HDM sign-off configuration for release 1.2, the metal-only ECO on the 1.1.1 layout

include = ["signoff/foulard_hdm.limits.toml", "signoff/foulard_hdm_common.toml"]
design = "build/foulard_hdm/eco/src/design.json"
patience = 4

# The patched layout; the RTL and bench are the patched copy of make eco-sources
[vars]
layout = "build/foulard_hdm/release/foulard_hdm"

[files]
synth = "build/foulard_hdm/eco/synth/foulard_hdm.v"
def = "$layout.def"
gds = "$layout.gds"

# The change is made in metal and vias alone, with spare cells already placed in 1.1.1
# The new nets keep to M2 to M4. Four offset bits that no net on M1 to M4 carries gain a branch on their own wire,
# and the router moves some neighbours to make way, so M5 to M7 change on a few nets (see the ECO report); the mesh
# on M8 and M9 is kept.
[frozen]
start = "build/foulard_hdm/final/foulard_hdm.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 adds STATUS.OFS_RANGE in metal and vias alone, so that the base layers and the supply mesh of release 1.1.1 are reused"

# No cell of the base is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
