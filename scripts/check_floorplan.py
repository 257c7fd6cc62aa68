#!/usr/bin/env python3

import argparse
import glob
import re
import sys

# TARGETS
# Numbers from the specification's floorplan and scan sections.
TARGETS = {
    "btb_way": {
        "utilization": (54.0, 3.0),
        "pin_edges": {"*": ("south", 0.0, 1.0)},
        "pin_layers": {"M3", "M5"},
        "macro_orient": "columns",
        "chains": 8,
        "signal_layers": "M2-M6",
        "halo_um": 1.0,
    },
    "btb_top": {
        "aspect": (2.0, 0.2),
        "pin_edges": {
            "fetch_": ("west", 0.0, 0.35),
            "pred_": ("east", 0.0, 0.35),
            "*": ("south", 0.2, 0.8),
        },
        "pin_layers": None,
        "macro_orient": "north",
        "chains": 9,
        "pin_order": {"west": "pins/west.order", "east": "pins/east.order"},
        "signal_layers": "M2-M7",
        "channel_um": 12.0,
        "halo_um": 1.0,
    },
}

# The 1 GHz grade keeps the released outlines as fixed figures. The
# partition's starting utilization counts its synthesized cells and SRAMs
# over that core, and its synthesized cell area has a band of its own.
TARGETS["btb_way_1ghz"] = {
    **{key: value for key, value in TARGETS["btb_way"].items() if key != "utilization"},
    "outline": (92.88, 174.96),
    "synthesized_area": (3076.0, 3238.0),
    "start_utilization": (54.0, 0.5),
    "srams": 4,
}
TARGETS["btb_top_1ghz"] = {**TARGETS["btb_top"], "outline": (420.336, 205.2)}

# Release 2.1 is a drop-in for release 2.0 and keeps its targets.
TARGETS["btb_way_lp"] = TARGETS["btb_way_1ghz"]
TARGETS["btb_top_lp"] = TARGETS["btb_top_1ghz"]
TARGETS["btb_top_mo"] = TARGETS["btb_top_1ghz"]
TARGETS["btb_top_r23"] = TARGETS["btb_top_1ghz"]
TARGETS["btb_top_r24"] = TARGETS["btb_top_1ghz"]


class Failure(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text).groups()]
    design = {"units": units, "die": [value / units for value in die], "components": [], "unplaced": [], "pins": [], "nets": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        unplaced = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, int(x) / units, int(y) / units, orient))
        elif unplaced and "UNPLACED" in record or unplaced and "+" not in record:
            design["unplaced"].append(unplaced.groups())
        elif record.strip():
            raise Failure(f"{path}: unparsed component: {record.strip()[:80]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        if not name or re.search(r"USE\s+(POWER|GROUND)", record):
            continue
        layer = re.search(r"LAYER\s+(\S+)", record)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not (layer and place):
            raise Failure(f"{path}: pin {name.group(1)} has no placed shape")
        design["pins"].append((name.group(1), layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for record in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        design["nets"][match.group(1)] = connections
    return design


def read_netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, not one flat module")
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        if words[0] == "endmodule":
            words = words[1:]
        if words and "(" in statement:
            masters.append(words[0].lstrip("\\"))
    if not masters:
        raise Failure(f"{path}: no cell instance")
    return masters


def check_synthesized(path, sizes, targets, width, height, problems, notes):
    cell_area = 0.0
    sram_area = 0.0
    srams = 0
    for master in read_netlist_masters(path):
        if master not in sizes:
            problems.append(f"no LEF size for {master} of {path}")
            continue
        w, h = sizes[master]
        if master.startswith("fakeram"):
            sram_area += w * h
            srams += 1
        else:
            cell_area += w * h
    utilization = 100.0 * (cell_area + sram_area) / (width * height)
    notes.append(f"synthesized cell area {cell_area:.1f} um2, {srams} SRAMs {sram_area:.1f} um2, "
                 f"starting utilization {utilization:.2f} % of {width:.2f} x {height:.2f} um")
    low, high = targets["synthesized_area"]
    if not low <= cell_area <= high:
        problems.append(f"synthesized cell area {cell_area:.1f} um2 is outside {low:.0f} to {high:.0f} um2")
    if srams != targets["srams"]:
        problems.append(f"{srams} SRAMs in {path}, not {targets['srams']}")
    goal, tolerance = targets["start_utilization"]
    if abs(utilization - goal) > tolerance:
        problems.append(f"starting utilization {utilization:.2f} % is not {goal} +- {tolerance} %")


def edge_of(pin, die):
    _, _, x, y = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check(design, sizes, targets, stage, flow_text, netlist, problems, notes):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    notes.append(f"die {width:.2f} x {height:.2f} um")
    if "outline" in targets:
        fixed = targets["outline"]
        if abs(width - fixed[0]) > 1e-6 or abs(height - fixed[1]) > 1e-6:
            problems.append(f"die {width:.3f} x {height:.3f} um is not the fixed {fixed[0]} x {fixed[1]} um")
    if "synthesized_area" in targets and stage == "floorplan":
        if not netlist:
            problems.append("the starting utilization needs the synthesized netlist (--netlist)")
        else:
            check_synthesized(netlist, sizes, targets, width, height, problems, notes)

    macros = []
    cell_area = 0.0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            problems.append(f"no LEF size for {master}")
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if master.startswith("fakeram") or master.startswith("btb_"):
            macros.append((name, master, x, y, x + w, y + h, orient))
        elif not master.startswith("FILLER"):
            cell_area += w * h
    for name, master in design["unplaced"]:
        if stage == "place":
            problems.append(f"{name} is not placed")
        elif master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
        else:
            problems.append(f"no LEF size for {master}")
    macro_area = sum((m[4] - m[2]) * (m[5] - m[3]) for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    notes.append(f"utilization {utilization:.1f} % (cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    if "utilization" in targets and stage == "floorplan":
        goal, tolerance = targets["utilization"]
        if abs(utilization - goal) > tolerance:
            problems.append(f"starting utilization {utilization:.1f} % is not {goal} +- {tolerance} %")

    if "aspect" in targets:
        goal, tolerance = targets["aspect"]
        if abs(width / height - goal) > tolerance:
            problems.append(f"aspect ratio {width / height:.2f} is not {goal} +- {tolerance}")

    # keep-outs
    halo = targets["halo_um"]
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeram") or master.startswith("btb_") or master not in sizes:
            continue
        w, h = sizes[master]
        for macro in macros:
            if x + w > macro[2] - halo + 1e-3 and x < macro[4] + halo - 1e-3 and y + h > macro[3] - halo + 1e-3 and y < macro[5] + halo - 1e-3:
                problems.append(f"{name} lies inside the keep-out of {macro[0]}")
                break

    # macro orientation
    centre = (die[0] + die[2]) / 2
    for name, master, x0, y0, x1, y1, orient in macros:
        if targets["macro_orient"] == "columns" and master.startswith("fakeram"):
            wanted = "FN" if (x0 + x1) / 2 < centre else "N"
        else:
            wanted = "N"
        if orient != wanted:
            problems.append(f"{name} is {orient}, not {wanted}")

    # channels between neighbouring partitions
    if "channel_um" in targets:
        ways = sorted((m for m in macros if m[1] == "btb_way"), key=lambda m: m[2])
        if len(ways) != 4:
            problems.append(f"{len(ways)} partitions placed, not 4")
        for left, right in ((0, 1), (2, 3)):
            if len(ways) == 4:
                gap = ways[right][2] - ways[left][4]
                notes.append(f"channel {ways[left][0]} to {ways[right][0]}: {gap:.2f} um")
                if gap > targets["channel_um"] + 1e-3:
                    problems.append(f"channel between {ways[left][0]} and {ways[right][0]} is {gap:.2f} um")

    # pin sides and layers
    for pin in design["pins"]:
        name, layer, x, y = pin
        rule = next((targets["pin_edges"][prefix] for prefix in targets["pin_edges"] if prefix != "*" and name.startswith(prefix)), targets["pin_edges"]["*"])
        side, low, high = rule
        edge = edge_of(pin, die)
        along = (x - die[0]) / width if side in ("south", "north") else (y - die[1]) / height
        if edge != side or not (low - 1e-6 <= along <= high + 1e-6):
            problems.append(f"pin {name} on the {edge} edge at {along:.2f}, not {side} {low}-{high}")
        if targets["pin_layers"] and layer not in targets["pin_layers"]:
            problems.append(f"pin {name} on {layer}")

    # pin order of the west and east edges, south to north
    for side, path in targets.get("pin_order", {}).items():
        wanted = [line.strip() for line in open(path) if line.strip()]
        placed = [pin[0] for pin in sorted((p for p in design["pins"] if edge_of(p, die) == side), key=lambda p: p[3])]
        if placed != wanted:
            first = next((i for i, (a, b) in enumerate(zip(placed, wanted)) if a != b), min(len(placed), len(wanted)))
            problems.append(f"{side} pins differ from {path} at position {first}: "
                            f"{placed[first] if first < len(placed) else 'none'} placed, {wanted[first] if first < len(wanted) else 'none'} wanted")
        else:
            notes.append(f"{side} pins follow {path} ({len(placed)} pins)")

    # routing layers
    if f"-signal {targets['signal_layers']}" not in flow_text:
        problems.append(f"the flow does not set signal routing to {targets['signal_layers']}")

    # scan chains
    if stage == "place":
        trace_chains(design, targets["chains"], problems, notes)


def trace_chains(design, count, problems, notes):
    pins_to_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pins_to_net[connection] = net
    masters = {c[0]: c[1] for c in design["components"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    reached = set()
    for chain in range(count):
        net = pins_to_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        seen = set()
        while net is not None:
            step = next_stage(net, chain, design, masters, pins_to_net)
            if step == ("PIN", f"scan_out[{chain}]"):
                break
            if step is None or step[0] in seen:
                problems.append(f"chain {chain} breaks after {length} flops at net {net}")
                break
            seen.add(step[0])
            if masters[step[0]].startswith(("SDF", "DFF")):
                length += 1
                reached.add(step[0])
                net = pins_to_net.get((step[0], "QN"), pins_to_net.get((step[0], "Q")))
            else:
                net = pins_to_net.get((step[0], f"scan_out[{chain}]"))
        else:
            problems.append(f"chain {chain} has no scan input net")
        notes.append(f"chain {chain}: {length} flops")
    missing = scan_flops - reached
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")


def from_scan_enable(net, design, masters, pins_to_net, depth=0):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            return pin == "scan_en"
        master = masters.get(instance, "")
        if re.match(r"(BUF|HB|CKBUF)", master) and pin == "Y" and depth < 16:
            source = pins_to_net.get((instance, "A"))
            return source is not None and from_scan_enable(source, design, masters, pins_to_net, depth + 1)
    return False


def mux_flop(mux, design, masters, pins_to_net):
    select = pins_to_net.get((mux, "A1"))
    out = pins_to_net.get((mux, "Y"))
    if select is None or out is None or not from_scan_enable(select, design, masters, pins_to_net):
        return None
    loads = [(instance, pin) for instance, pin in design["nets"][out] if instance != mux]
    if len(loads) == 1 and loads[0][1] == "D" and masters.get(loads[0][0], "").startswith("DFF"):
        return loads[0][0]
    return None


def next_stage(net, chain, design, masters, pins_to_net, depth=0):
    # the chain may pass through buffers that repair put on a flop's output,
    # and on a routed layout through chains of hold buffers
    for instance, pin in design["nets"][net]:
        master = masters.get(instance, "")
        if instance == "PIN" and pin == f"scan_out[{chain}]":
            return (instance, pin)
        if master.startswith("SDF") and pin == "SI":
            return (instance, pin)
        if master == "btb_way" and pin == f"scan_in[{chain}]":
            return (instance, pin)
        # a plain flop behind a scan mux, an AND-OR whose A1 is scan_en
        if master.startswith("AO21x") and pin == "A2":
            flop = mux_flop(instance, design, masters, pins_to_net)
            if flop:
                return (flop, "D")
    if depth < 16:
        for instance, pin in design["nets"][net]:
            master = masters.get(instance, "")
            if re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master) and pin == "A":
                out = pins_to_net.get((instance, "Y"))
                found = next_stage(out, chain, design, masters, pins_to_net, depth + 1) if out else None
                if found:
                    return found
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", required=True, choices=["floorplan", "place"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for a level with a starting utilization")
    args = parser.parse_args()

    problems = []
    notes = []
    try:
        lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lefs:
            raise Failure("no LEF file matched")
        sizes = read_lef_sizes(lefs)
        flow_text = "".join(open(path).read() for path in args.flow)
        design = read_def(args.def_file)
        check(design, sizes, TARGETS[args.level], args.stage, flow_text, args.netlist, problems, notes)
    except (OSError, Failure, AttributeError, KeyError, ValueError) as error:
        problems.append(f"cannot check: {error}")
    for note in notes:
        print(f"{args.level}: {note}")
    for problem in problems:
        print(f"{args.level}: FAIL {problem}")
    print(f"FLOORPLAN {'FAIL' if problems else 'PASS'} {args.level} {args.stage}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
