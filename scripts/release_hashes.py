"""Hashes of a release's final layouts, and their comparison with a record.

The final DEF and the synthesized netlist are hashed as files. A GDS holds
the time its structures were written, so it is hashed by its geometry: every
cell's name, and every shape and instance of it by layer and datatype, in a
sorted listing.
"""

import argparse
import hashlib
import pathlib
import sys

# Each row: release, file as the record names it, path under the build folder.
RELEASE_FILES = {
    "1.0": ["btb_way/final.def", "btb_way/1_synth.v", "btb_way/final.gds",
            "btb_top/final.def", "btb_top/1_synth.v", "btb_top/final.gds"],
    "1.1": ["eco/final.def", "eco/1_synth.v", "eco/final.gds"],
    "2.0": ["btb_way_1ghz/final.def", "btb_way_1ghz/1_synth.v", "btb_way_1ghz/final.gds",
            "btb_top_1ghz/final.def", "btb_top_1ghz/1_synth.v", "btb_top_1ghz/final.gds"],
    "2.1": ["btb_way_lp/final.def", "btb_way_lp/1_synth.v", "btb_way_lp/final.gds",
            "btb_top_lp/final.def", "btb_top_lp/1_synth.v", "btb_top_lp/final.gds"],
}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_hash(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    lines = [f"dbu {layout.dbu:.6f}"]
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    for cell in layout.each_cell():
        lines.append(f"cell {cell.name}")
        shapes = []
        for index, info in layers.items():
            for shape in cell.shapes(index).each():
                shapes.append(f"{info.layer}/{info.datatype} {shape}")
        for instance in cell.each_inst():
            shapes.append(f"inst {layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.cell_inst}")
        lines.extend(sorted(shapes))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def hash_of(path):
    return layout_hash(path) if path.suffix == ".gds" else file_hash(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that holds the releases' layouts")
    parser.add_argument("--record", required=True, help="TSV of release, file, hash")
    parser.add_argument("--releases", nargs="+", default=sorted(RELEASE_FILES))
    parser.add_argument("--write", action="store_true", help="write the record from the build folder")
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    if args.write:
        rows = [f"# written by scripts/release_hashes.py --write from {build}", "release\tfile\tsha256"]
        for release in args.releases:
            for name in RELEASE_FILES[release]:
                rows.append(f"{release}\t{name}\t{hash_of(build / name)}")
        pathlib.Path(args.record).write_text("\n".join(rows) + "\n")
        print(f"wrote {len(rows) - 2} hashes to {args.record}")
        return 0

    record = {}
    lines = [line for line in pathlib.Path(args.record).read_text().splitlines() if not line.startswith("#")]
    for line in lines[1:]:
        release, name, digest = line.split("\t")
        record[(release, name)] = digest
    failures = 0
    for release in args.releases:
        for name in RELEASE_FILES[release]:
            expected = record.get((release, name))
            path = build / name
            if expected is None:
                print(f"REBUILD FAIL {release} {name}: not in {args.record}")
                failures += 1
                continue
            if not path.is_file():
                print(f"REBUILD FAIL {release} {name}: no file {path}")
                failures += 1
                continue
            found = hash_of(path)
            kind = "geometry" if path.suffix == ".gds" else "file"
            if found == expected:
                print(f"same     {release} {name} ({kind} {found[:16]})")
            else:
                print(f"REBUILD FAIL {release} {name}: {kind} hash {found[:16]}, recorded {expected[:16]}")
                failures += 1
    print(f"REBUILD {'FAIL' if failures else 'PASS'} releases {' '.join(args.releases)}: {failures} differing or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
