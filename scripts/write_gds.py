import glob
import os
import sys

import pya

# SETTINGS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ.get("FLOW_BUILD", "build/flow")
def_file = globals().get("def_file", os.path.join(build, "signoff.def"))
gds_file = globals().get("gds_file", os.path.join(build, "signoff.gds"))
top = globals().get("top", "kadina")

lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
    os.path.join(platform, "lef", "fakeram7_256x256.lef"),
]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_gds += sorted(glob.glob(os.path.join(platform, "gds", "fakeram*.gds")))

# The fakeram views ship without layout, so those cells stay empty and are taken as black boxes.
empty_allowed = ("fakeram",)

# DEF
# The technology file names its LEF relative to the DEF, which drops every via when the DEF lies elsewhere,
# so the LEF list is replaced by absolute paths.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELLS
# Cell bodies from LEF are cleared and filled from the kit GDS, so every instance keeps its own cell.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is not placed under {top}")
        errors += 1

instances = sum(1 for _ in output.cell(top).each_inst())
print(f"cells {output.cells()} instances {instances} errors {errors}")
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file}")
