"""Mask list of a metal-only change: each GDS layer of a level, changed or
unchanged against the earlier release's GDS.

A layer is unchanged when every cell of the hierarchy holds the same shapes
on it and places the same instances, by layout comparison of the two files.
Layer names come from the kit's layer properties. The time stamps of the
files are not compared.
"""

import argparse
import hashlib
import re
import sys


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        words = name.split()
        if match and len(words) >= 4:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:])
    return names


def digests(path):
    """A digest of each layer's shapes over all cells, and one of the cell instances.

    Via cells (VIA_*) are wiring: their shapes count on their own layers,
    placed where each instance puts them, and only the other instances
    count as placement.
    """
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    indexes = list(layout.layer_indexes())
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    layers = {}
    instances = hashlib.sha256()
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        if cell.cell_index() in via_cells:
            continue
        shapes = {index: [str(shape) for shape in cell.shapes(index).each()] for index in indexes}
        placed = []
        for inst in cell.each_inst():
            if inst.cell_index in via_cells:
                via = layout.cell(inst.cell_index)
                for array_inst in inst.cell_inst.each_cplx_trans():
                    for index in indexes:
                        for shape in via.shapes(index).each():
                            shapes[index].append(f"via {shape.polygon.transformed(array_inst)}")
            else:
                placed.append(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}")
        for index in indexes:
            if shapes[index]:
                info = layout.get_info(index)
                digest = layers.setdefault((info.layer, info.datatype), hashlib.sha256())
                digest.update(f"cell {cell.name}\n".encode())
                digest.update("\n".join(sorted(shapes[index])).encode())
        instances.update(f"cell {cell.name}\n".encode() + "\n".join(sorted(placed)).encode())
    return {key: digest.hexdigest() for key, digest in layers.items()}, instances.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the change's GDS")
    parser.add_argument("--against", required=True, help="the earlier release's GDS")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        new, new_instances = digests(args.gds)
        old, old_instances = digests(args.against)
    except Exception as error:  # a file that cannot be read fails the list
        print(f"MASKS FAIL: cannot compare: {error}")
        return 1
    if not names or not new or not old:
        print("MASKS FAIL: no layer names or no shapes read")
        return 1
    if new_instances != old_instances:
        print("MASKS FAIL: the cell instances differ, so this is not a metal-only change")
        return 1

    changed = 0
    with open(args.out, "w") as handle:
        handle.write("layer\tdatatype\tname\tstate\n")
        for key in sorted(set(new) | set(old)):
            state = "unchanged" if new.get(key) == old.get(key) else "changed"
            changed += state == "changed"
            name = names.get(key, "unnamed")
            handle.write(f"{key[0]}\t{key[1]}\t{name}\t{state}\n")
            print(f"masks: {key[0]}/{key[1]} {name}: {state}")
        handle.write(f"# {changed} of {len(set(new) | set(old))} layers changed\n")
    print(f"MASKS PASS: {changed} of {len(set(new) | set(old))} layers changed, list in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
