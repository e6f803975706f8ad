# Foulard-HDM sign-off configuration for the flat block

include = "signoff/foulard_hdm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/foulard_hdm/synth/foulard_hdm.v"
def = "build/foulard_hdm/final/foulard_hdm.def"
gds = "build/foulard_hdm/final/foulard_hdm.gds"

# Modes: the functional mode first, since it is the main one

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with the project's behavioural models

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan"
