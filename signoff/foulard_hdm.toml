# Foulard-HDM sign-off configuration for the flat block

include = ["signoff/foulard_hdm.limits.toml", "signoff/foulard_hdm_common.toml"]
design = "design.json"
patience = 4

# The layout judged; -D layout=... points a partial run at an earlier stage
[vars]
layout = "build/foulard_hdm/final/foulard_hdm"

[files]
synth = "build/foulard_hdm/synth/foulard_hdm.v"
def = "$layout.def"
gds = "$layout.gds"
