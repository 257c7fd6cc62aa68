#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.IGNORECASE)


def classify(names):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "SRAM": 0, "physical": 0, "other": 0}
    for name in names:
        match = CELL.match(name)
        if not match:
            counts["other"] += 1
        elif PHYSICAL.match(match.group(1)):
            counts["physical"] += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"):
            continue
        if words[0] == "endmodule":
            continue
        if "(" in statement and words[0] not in ("module",):
            masters.append(words[0].lstrip("\\"))
    return masters


def def_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = []
    inside = False
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside and line.lstrip().startswith("-"):
                words = line.split()
                masters.append(words[2])
    if not masters:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def gds_masters(path, top):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise ValueError(f"{path}: no cell {top}")
    masters = []
    for instance in cell.each_inst():
        masters.extend([instance.cell.name] * instance.size())
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--min-rvt-pct", type=float, default=30.0)
    parser.add_argument("--shares", action="store_true", help="print the LVT and RVT shares of each view")
    args = parser.parse_args()

    views = []
    if args.netlist:
        views.append(("netlist", args.netlist, netlist_masters))
    if args.def_file:
        views.append(("def", args.def_file, def_masters))
    if args.gds:
        views.append(("gds", args.gds, lambda path: gds_masters(path, args.top)))
    if not views:
        print("vt_report: no view given", file=sys.stderr)
        return 2

    failed = False
    shares = []
    print(f"{'level':10} {'view':8} {'RVT':>8} {'LVT':>8} {'SLVT':>6} {'RVT %':>7} {'physical':>9} {'other':>6}")
    for view, path, reader in views:
        try:
            counts = classify(reader(path))
        except (OSError, ValueError, ImportError) as error:
            print(f"vt_report: {view}: {error}", file=sys.stderr)
            failed = True
            continue
        logic = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if logic == 0:
            print(f"vt_report: {view}: no standard cell found in {path}", file=sys.stderr)
            failed = True
            continue
        share = 100.0 * counts["RVT"] / logic
        print(f"{args.level:10} {view:8} {counts['RVT']:8d} {counts['LVT']:8d} {counts['SLVT']:6d} {share:7.1f} {counts['physical']:9d} {counts['other']:6d}")
        if args.shares:
            shares.append(f"{args.level} {view}: RVT {share:.1f} %, LVT {100.0 * counts['LVT'] / logic:.1f} %, "
                          f"SLVT {100.0 * counts['SLVT'] / logic:.1f} % of {logic} standard cells")
        if counts["SLVT"]:
            print(f"vt_report: {view}: {counts['SLVT']} SLVT cells", file=sys.stderr)
            failed = True
        if share < args.min_rvt_pct:
            print(f"vt_report: {view}: RVT share {share:.1f}% under {args.min_rvt_pct}%", file=sys.stderr)
            failed = True
    for line in shares:
        print(line)
    print("VT FAIL" if failed else "VT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
