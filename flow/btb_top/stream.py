# Streams the final DEF to GDS with KLayout. Standard cells take the kit's
# layouts and each way takes the partition's own GDS.
import os
import re
import sys

import klayout.db as kdb

design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ["BLOCK_GDS"].split()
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
# The LEF views are emptied, and each cell takes its drawn layout from the
# kit's GDS. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)


# BLOCK LAYOUTS
# A block's GDS brings the same standard cells and vias again. Its cells are
# matched by name to those already here, so that no cell is drawn twice; a
# via of the same name but other shapes is taken under a new name.
def same_cell(a_layout, a, b_layout, b):
    def shapes(lay, cell):
        found = set()
        for index in lay.layer_indexes():
            info = lay.get_info(index)
            for shape in cell.shapes(index).each():
                found.add((info.layer, info.datatype, str(shape.bbox())))
        return found
    return shapes(a_layout, a) == shapes(b_layout, b)


def import_cell(source, cell, names):
    if cell.cell_index() in names:
        return names[cell.cell_index()]
    target = layout.cell(cell.name)
    if target is not None and not target.is_empty():
        if cell.child_cells() == 0 and target.child_cells() == 0 and not same_cell(source, cell, layout, target):
            target = layout.create_cell(f"{source_name}_{cell.name}")
        else:
            names[cell.cell_index()] = target.cell_index()
            return target.cell_index()
    elif target is None:
        target = layout.create_cell(cell.name)
    for index in source.layer_indexes():
        info = source.get_info(index)
        target.shapes(layout.layer(info)).insert(cell.shapes(index))
    for inst in cell.each_inst():
        child = import_cell(source, inst.cell, names)
        array = inst.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    names[cell.cell_index()] = target.cell_index()
    return target.cell_index()


for path in block_gds:
    source = kdb.Layout()
    source.read(path)
    for source_top in source.top_cells():
        source_name = source_top.name
        target = layout.cell(source_name)
        if target is None:
            sys.exit(f"stream: {path} holds {source_name}, which the design does not use")
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"stream: {path} has a database unit of {source.dbu}, the design {layout.dbu}")
        target.clear()
        import_cell(source, source_top, {})
        print(f"stream: {source_name} from {path}")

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

final.write(out_file)
print(f"stream: {out_file} with {sum(1 for _ in final.each_cell())} cells")
