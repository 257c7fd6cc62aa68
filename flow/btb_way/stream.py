# Streams the final DEF to GDS with KLayout, cells taken from their own GDS.
import os
import re
import sys

import klayout.db as kdb

design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
cell_gds = os.environ["CELL_GDS"].split()
# KLayout looks up relative LEF paths from the DEF's folder.
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
black_boxes = re.compile(os.environ.get("BLACK_BOXES", "^$"))

# DEF WITH THE PLATFORM'S LAYER MAP
tech = kdb.Technology()
tech.load(os.environ["LYT"])
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The LEF views are emptied, and each cell then takes its drawn layout from
# the kit's GDS. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the top and what it instantiates are written.
final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

missing = []
for cell in final.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        missing.append(cell.name)
black = sorted({cell.name for cell in final.each_cell() if cell.is_empty() and black_boxes.match(cell.name)})
if black:
    print(f"stream: black boxes without a layout: {' '.join(black)}")
if missing:
    sys.exit(f"stream: cells without a layout: {' '.join(sorted(missing))}")

# No time stamps, so that the same DEF streams to the same bytes.
save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(out_file, save)
print(f"stream: {out_file} with {sum(1 for _ in final.each_cell())} cells")
