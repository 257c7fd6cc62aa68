"""Count the cells of each threshold flavour in a kit copy and fail on any SLVT cell."""
import collections
import gzip
import pathlib
import re
import sys

import klayout.db

FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL|SRAM)\b")


def text_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def main():
    root = pathlib.Path(sys.argv[1])
    counts = collections.defaultdict(collections.Counter)
    slvt = []

    for path in sorted(root.rglob("*")):
        if not path.is_file() or path.name.startswith("."):
            continue
        if "SLVT" in path.name or "_SL_" in path.name or path.name.endswith("_SL.v"):
            slvt.append(f"file {path.relative_to(root)}")
            continue
        if path.suffix == ".gds":
            layout = klayout.db.Layout()
            layout.read(str(path))
            names = {cell.name for cell in layout.each_cell()}
        elif path.suffix in (".lef", ".lib", ".gz", ".v", ".sv", ".tcl", ".mk", ".cfg", ".cells"):
            names = set(match.group(0) for match in FLAVOUR.finditer(text_of(path)))
        else:
            continue
        kind = path.suffix.lstrip(".") if path.suffix != ".gz" else "lib"
        for name in names:
            match = FLAVOUR.fullmatch(name)
            if not match:
                continue
            counts[kind][match.group(1)] += 1
            if match.group(1) == "SL":
                slvt.append(f"cell {name} in {path.relative_to(root)}")

    print("distinct cell names by file kind and flavour (R, L, SRAM, SL)")
    for kind in sorted(counts):
        row = counts[kind]
        print(f"  {kind:5} R {row['R']:5} L {row['L']:5} SRAM {row['SRAM']:5} SL {row['SL']:5}")
    if slvt:
        print(f"FAIL: {len(slvt)} SLVT items remain")
        for item in slvt[:50]:
            print(f"  {item}")
        sys.exit(1)
    print("PASS: no SLVT file or cell")


if __name__ == "__main__":
    main()
