#!/usr/bin/env python3

import argparse
import glob
import math
import re
import sys

# RULES
REACH_UM = 30.0
AREA_SHARE = (0.5, 2.0)  # percent of the other standard cells
SPREAD_UM = 10.0
CONTENTS = [
    ("two-input NAND", r"NAND2x", 2),
    ("two-input NOR", r"NOR2x", 2),
    ("inverter", r"INVx", 2),
    ("AND-OR", r"AO\d+x", 1),
    ("buffer", r"BUFx", 1),
    ("non-scan flop", r"DFFHQNx", 1),
]
TIE = re.compile(r"TIE(HI|LO)x")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)")
CLOCK_PATH = re.compile(r"(BUF|CKBUF|INV|CKINV|ICG)")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


class Failure(Exception):
    pass


def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"class": "", "size": None, "pins": {}}
                cells[words[1]] = cell
                name = words[1]
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cell["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    cell = None
    return cells


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (design and units and components and nets):
        raise Failure(f"{path}: no DESIGN, UNITS, COMPONENTS or NETS")
    units = int(units.group(1))

    placed = {}
    for record in components.group(1).split(";"):
        if not record.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        where = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if not match:
            raise Failure(f"{path}: unparsed component: {record.strip()[:80]}")
        name, master = match.group(1), match.group(2)
        if where:
            placed[name] = (master, int(where.group(2)) / units, int(where.group(3)) / units, where.group(4))
        else:
            placed[name] = (master, None, None, None)

    connections = {}
    for record in nets.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        head = record.split("+", 1)[0]
        connections[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design.group(1), placed, connections


# CONNECTIVITY
class Layout:
    def __init__(self, cells, placed, connections):
        self.cells = cells
        self.placed = placed
        self.connections = connections
        self.pin_net = {}
        self.driver = {}
        for net, pins in connections.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if net not in self.driver:
                        self.driver[net] = ("PIN", pin)
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.placed[instance][0]

    def direction(self, instance, pin):
        cell = self.cells.get(self.master(instance))
        if cell is None or pin not in cell["pins"]:
            return "INPUT"
        return cell["pins"][pin]["direction"]

    def centre(self, instance):
        master, x, y, orient = self.placed[instance]
        width, height = self.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def area(self, instance):
        width, height = self.cells[self.master(instance)]["size"]
        return width * height

    def clock_root(self, net):
        # up through buffers, inverters and clock gates to the port
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if not CLOCK_PATH.match(master):
                return None
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.pin_net.get((instance, source))
            if net is None:
                return None
        return None


def read_used(path):
    """Pins of spares that a change list connects, with the net and the signal."""
    used = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Failure(f"{path}: not four fields: {line.strip()}")
        instance, pin, net, signal = fields
        if instance.startswith("spare_"):
            used.setdefault(instance, {})[pin] = (net, signal)
    return used


def check(layout, clock, reach, expected, problems, notes, used=None, used_clock=None):
    cells = layout.cells
    spares = sorted(name for name in layout.placed if name.startswith("spare_"))
    if not spares:
        raise Failure("no instance named spare_*")

    # cells, names and placement
    clusters = {}
    for name in spares:
        master, x, y, _ = layout.placed[name]
        if master not in cells or not master.endswith("_ASAP7_75t_R"):
            problems.append(f"{name} is {master}, not an RVT cell of the kit")
            continue
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} is not named spare_<cluster>_<role>")
            continue
        clusters.setdefault(int(match.group(1)), []).append(name)
    if not clusters:
        raise Failure("no spare cluster")
    missing = sorted(set(range(max(clusters) + 1)) - set(clusters))
    for number in missing:
        problems.append(f"cluster {number} is missing")
    if expected is not None and len(clusters) != expected:
        problems.append(f"{len(clusters)} clusters, not {expected}")

    # contents
    for number, members in sorted(clusters.items()):
        masters = [layout.master(name) for name in members]
        for kind, pattern, least in CONTENTS:
            found = sum(1 for master in masters if re.match(pattern, master))
            if found < least:
                problems.append(f"cluster {number} has {found} {kind} cells, not {least} or more")
        if not any(TIE.match(master) for master in masters):
            problems.append(f"cluster {number} has no tie cell")
        for name, master in zip(members, masters):
            if master.startswith("SDF"):
                problems.append(f"{name} is a scan flop ({master})")

    # pins
    flops = 0
    leaves = set()
    used = used or {}
    for name in sorted(set(used) - set(spares)):
        problems.append(f"the change list names {name}, which is not a spare")
    for number, members in sorted(clusters.items()):
        for name in members:
            master = layout.master(name)
            if TIE.match(master):
                continue
            for pin, shape in cells[master]["pins"].items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.pin_net.get((name, pin))
                if pin in used.get(name, {}):
                    wanted = used[name][pin][0]
                    if net != wanted:
                        problems.append(f"{name}/{pin} is on {net}, not on {wanted} as the change list says")
                    elif shape["use"] == "CLOCK" and layout.clock_root(net) != used_clock:
                        problems.append(f"{name}/{pin} is on {net}, which does not reach the port {used_clock} through the tree")
                    continue
                if shape["direction"] == "OUTPUT":
                    if net is not None and len(layout.connections[net]) > 1:
                        problems.append(f"{name}/{pin} drives {net}, not left open")
                    continue
                if net is None:
                    problems.append(f"{name}/{pin} is unconnected")
                    continue
                driver = layout.driver.get(net)
                driver_master = layout.master(driver[0]) if driver and driver[0] != "PIN" else ""
                if shape["use"] == "CLOCK":
                    flops += 1
                    if not re.match(r"(BUF|CKBUF)", driver_master):
                        problems.append(f"{name}/{pin} is on {net}, driven by "
                                        f"{'/'.join(driver) if driver else 'nothing'}, not a clock buffer")
                    elif layout.clock_root(net) != clock:
                        problems.append(f"{name}/{pin} is on {net}, which does not reach the port {clock} through the tree")
                    else:
                        leaves.add(driver[0])
                elif not TIE.match(driver_master):
                    problems.append(f"{name}/{pin} is on {net}, not on a tie net")

    # cluster centres and spread
    centres = {}
    widest = 0.0
    for number, members in sorted(clusters.items()):
        points = [layout.centre(name) for name in members]
        centre = ((min(x for x, _ in points) + max(x for x, _ in points)) / 2,
                  (min(y for _, y in points) + max(y for _, y in points)) / 2)
        centres[number] = centre
        spread = max(math.hypot(x - centre[0], y - centre[1]) for x, y in points)
        widest = max(widest, spread)
        if spread > SPREAD_UM:
            problems.append(f"cluster {number} spreads {spread:.1f} um from its centre")

    # reach of every register
    registers = [name for name, (master, x, y, _) in layout.placed.items()
                 if REGISTER.match(master) and not name.startswith("spare_") and x is not None]
    worst = (0.0, None)
    for name in registers:
        x, y = layout.centre(name)
        number, distance = min(((number, math.hypot(x - cx, y - cy)) for number, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            problems.append(f"register {name} is {distance:.1f} um from the nearest cluster ({number})")

    # area
    spare_area = sum(layout.area(name) for name in spares if layout.master(name) in cells)
    other_area = sum(layout.area(name) for name, (master, *_) in layout.placed.items()
                     if not name.startswith("spare_") and master in cells and cells[master]["class"] in STANDARD_CLASSES)
    unknown = sorted({master for master, *_ in layout.placed.values() if master not in cells})
    if unknown:
        problems.append(f"no LEF for {', '.join(unknown[:5])}")
    share = 100.0 * spare_area / other_area if other_area else 0.0
    low, high = AREA_SHARE
    if not low <= share <= high:
        problems.append(f"spare area {spare_area:.2f} um2 is {share:.2f} % of the standard cells, outside {low} to {high} %")

    notes.append(f"{len(clusters)} clusters, {len(spares)} spare cells, {flops} spare flops on {len(leaves)} leaf buffers")
    notes.append(f"spare area {spare_area:.2f} um2, {share:.2f} % of {other_area:.1f} um2 of other standard cells")
    notes.append(f"{len(registers)} registers, farthest {worst[0]:.1f} um from a cluster ({worst[1]})")
    notes.append(f"widest cluster {widest:.1f} um from centre to member")
    return spares


def function(layout, name, pins):
    """What a used spare does: the signal on its output pin."""
    for pin, (net, signal) in pins.items():
        if layout.direction(name, pin) == "OUTPUT":
            return signal
    return "used"


def write_list(path, layout, spares, used=None):
    def order(name):
        match = SPARE.match(name)
        _, x, y, _ = layout.placed[name]
        return (int(match.group(1)) if match else -1, y or 0.0, x or 0.0, name)

    used = used or {}
    with open(path, "w") as handle:
        handle.write("instance\tcell\tx_um\ty_um\torientation" + ("\tfunction" if used else "") + "\n")
        for name in sorted(spares, key=order):
            master, x, y, orient = layout.placed[name]
            if x is None:
                continue
            use = ("\t" + (function(layout, name, used[name]) if name in used else "free")) if used else ""
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}{use}\n")


def write_clusters(path, layout, spares, used):
    """What each cluster has left after a change, tie cells aside."""
    clusters = {}
    for name in spares:
        match = SPARE.match(name)
        if match and not TIE.match(layout.master(name)):
            clusters.setdefault(int(match.group(1)), []).append(name)
    logic_used = flops_used = logic_left = flops_left = 0
    with open(path, "w") as handle:
        handle.write("cluster\tused\tleft\n")
        for number, members in sorted(clusters.items()):
            taken = [SPARE.match(name).group(2) for name in sorted(members) if name in used]
            left = [SPARE.match(name).group(2) for name in sorted(members) if name not in used]
            for name in members:
                flop = layout.master(name).startswith("DFF")
                if name in used:
                    flops_used += flop
                    logic_used += not flop
                else:
                    flops_left += flop
                    logic_left += not flop
            handle.write(f"{number}\t{' '.join(taken) or '-'}\t{' '.join(left) or '-'}\n")
    return logic_used, flops_used, logic_left, flops_left


def main():
    parser = argparse.ArgumentParser(description="Hand-off list and checks of the spare cells in a DEF after the clock tree.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, patterns allowed")
    parser.add_argument("--out", required=True, help="hand-off list of the spares (TSV)")
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--clusters", type=int, help="expected number of clusters")
    parser.add_argument("--used", help="change list whose spare pins are connected as it says")
    parser.add_argument("--used-clock", default="axi_clk", help="clock port of the used spare flops")
    parser.add_argument("--left", help="what each cluster has left after the change (TSV)")
    args = parser.parse_args()

    problems = []
    notes = []
    design = args.def_file
    try:
        lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lefs:
            raise Failure("no LEF file matched")
        cells = read_lefs(lefs)
        design, placed, connections = read_def(args.def_file)
        layout = Layout(cells, placed, connections)
        used = read_used(args.used) if args.used else {}
        spares = check(layout, args.clock, REACH_UM, args.clusters, problems, notes, used, args.used_clock)
        write_list(args.out, layout, spares, used)
        notes.append(f"list of {len(spares)} spares in {args.out}")
        if args.used:
            counts = write_clusters(args.left or args.out.replace(".tsv", "_left.tsv"), layout, spares, used)
            notes.append("change list uses {} logic spares and {} flops, and leaves {} and {}".format(*counts))
    except (OSError, Failure, KeyError, ValueError, TypeError, IndexError) as error:
        problems.append(f"cannot check: {error}")
    for note in notes:
        print(f"spares: {design}: {note}")
    for problem in problems:
        print(f"spares: {design}: FAIL {problem}")
    print(f"SPARES {'FAIL' if problems else 'PASS'} {design}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
