#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_report import CELL, FLAVOURS, PHYSICAL, def_masters, gds_masters, netlist_masters  # noqa: E402

MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
GROUPS = ("RVT", "LVT", "SLVT", "SRAM", "physical", "macro")


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    master = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and master:
                    areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


# GDS via cells have no outline of their own and are left out.
def tally(masters, areas, view):
    cells = dict.fromkeys(GROUPS, 0)
    area = dict.fromkeys(GROUPS, 0.0)
    for name in masters:
        if view == "gds" and name.startswith("VIA_"):
            continue
        if name not in areas:
            raise ValueError(f"{view}: no LEF outline for {name}")
        match = CELL.match(name)
        if not match:
            group = "macro"
        elif PHYSICAL.match(match.group(1)):
            group = "physical"
        else:
            group = FLAVOURS[match.group(2)]
        cells[group] += 1
        area[group] += areas[name]
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    views = []
    if args.netlist:
        views.append(("netlist", lambda: netlist_masters(args.netlist)))
    if args.def_file:
        views.append(("def", lambda: def_masters(args.def_file)))
    if args.gds:
        views.append(("gds", lambda: gds_masters(args.gds, args.top)))
    if not views:
        print("vt_area: no view given", file=sys.stderr)
        return 2

    print()
    print("cell area in um2 by threshold voltage; macros are the SRAMs and hardened blocks")
    print(f"{'level':10} {'view':8} " + " ".join(f"{group:>10}" for group in GROUPS) + f" {'RVT %':>7}")
    failed = False
    for view, reader in views:
        try:
            cells, area = tally(reader(), areas, view)
        except (OSError, ValueError, ImportError) as error:
            print(f"vt_area: {view}: {error}", file=sys.stderr)
            failed = True
            continue
        logic = area["RVT"] + area["LVT"] + area["SLVT"]
        if logic == 0:
            print(f"vt_area: {view}: no standard cell area", file=sys.stderr)
            failed = True
            continue
        print(f"{args.level:10} {view:8} " + " ".join(f"{area[group]:10.2f}" for group in GROUPS)
              + f" {100.0 * area['RVT'] / logic:7.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
