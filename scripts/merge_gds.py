# GDS of foulard_hdm from its final DEF
#
# Run in KLayout: klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform=PLATFORM_DIR

import os
import sys

import pya

# Inputs from the command line
def_path, gds_path, platform_dir = def_file, gds_file, platform  # noqa: F821 (set by -rd)
print(f"merge_gds: {def_path} to {gds_path}")

# Take the kit's layer map for LEF and DEF
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Read the technology and cell abstracts, and take each cell's drawn layout from the kit's GDS
# The SRAM and register-file macros have no drawn layout in the kit, so they stay empty cells, as in the kit's
# own flow.
lef_dir = os.path.join(platform_dir, "lef")
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef", "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
cell_layouts = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "SL")]
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
print("merge_gds: cell layouts " + ", ".join(os.path.basename(path) for path in cell_layouts))

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Count the cells that kept no drawing
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
print(f"merge_gds: top {top.name}, {top.child_cells()} cell kinds, empty: {', '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
if unexpected:
    print(f"merge_gds: cells without a layout: {', '.join(unexpected)}")
    sys.exit(1)

layout.write(gds_path)
print(f"merge_gds: wrote {gds_path}")
