"""Wiring of the metal-only change on release 2.1's routed DEF.

trim:    removes the landing of every pin that left its net, back to the
         junction with the rest of the net, and writes the patched DEF.
splice:  adds the wiring that the scratch routing made for new nets and
         for the branches of joined nets to the patched DEF.
scratch: sorts the scratch session's violations into those at the pins that
         it left unconnected, which the final database does not have, and
         the rest, which are listed.
"""

import argparse
import re
import sys

# Upper layers stay as released, so trimming never removes a shape there.
HELD_LAYERS = {"M6", "M7", "M8", "M9", "Pad"}
VIA_TOP = {"VIA12": "M2", "VIA23": "M3", "VIA34": "M4", "VIA45": "M5", "VIA56": "M6",
           "VIA67": "M7", "VIA78": "M8", "VIA89": "M9"}


def read_pins(path):
    moved = {}
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("instance"):
            sys.exit(f"wires: {path}: no header")
        for line in stream:
            inst, pin, old, new, *box = line.rstrip("\n").split("\t")
            moved.setdefault(old, []).append((inst, pin, tuple(int(v) for v in box)))
    return moved


def net_blocks(lines):
    """Start and end line of every net in the NETS section."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"wires: unparsed line {i + 1}: {lines[i]!r}")
        name = match.group(1)
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        blocks[name] = (i, j)
        i = j + 1
    return blocks


ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\S+)( TAPER)? (.*)$")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def parse_routing(text_lines):
    """Header lines and routing elements of one net."""
    header = []
    elements = []
    for line in text_lines:
        body = line.strip().rstrip(";").strip()
        if not elements and "+ ROUTED" not in body:
            header.append(line)
            continue
        if "+ ROUTED" in body and not body.startswith("+ ROUTED"):
            before, after = body.split("+ ROUTED", 1)
            header.append("      " + before.strip() + "\n")
            body = "+ ROUTED" + after
        match = ELEMENT.match(body)
        if not match:
            sys.exit(f"wires: unparsed routing {body!r}")
        layer, taper, rest = match.groups()
        points = POINT.findall(rest)
        xs, ys = [], []
        x = y = None
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            xs.append(x)
            ys.append(y)
        tail = POINT.sub("", rest).strip()
        if "RECT" in tail:
            kind = "rect"
        elif tail:
            kind = "via"
        elif len(points) == 2:
            kind = "segment"
        else:
            sys.exit(f"wires: unparsed routing {body!r}")
        elements.append({"kind": kind, "layer": layer, "taper": bool(taper), "xs": xs, "ys": ys,
                         "via": tail if kind == "via" else None, "text": body})
    return header, elements


def ends(element):
    """Points of an element at which it joins others, as (layer, x, y)."""
    if element["kind"] == "segment":
        return [(element["layer"], element["xs"][0], element["ys"][0]),
                (element["layer"], element["xs"][1], element["ys"][1])]
    if element["kind"] == "via":
        top = VIA_TOP.get(element["via"].split("_")[0])
        if top is None:
            sys.exit(f"wires: unknown via {element['via']}")
        point = (element["xs"][0], element["ys"][0])
        return [(element["layer"], *point), (top, *point)]
    return [(element["layer"], element["xs"][0], element["ys"][0])]


def touches(element, node):
    layer, x, y = node
    if element["kind"] == "segment":
        if element["layer"] != layer:
            return False
        (x0, x1), (y0, y1) = sorted(element["xs"]), sorted(element["ys"])
        return x0 <= x <= x1 and y0 <= y <= y1
    return node in ends(element)


def held(element):
    if element["layer"] in HELD_LAYERS:
        return True
    return element["kind"] == "via" and VIA_TOP[element["via"].split("_")[0]] in HELD_LAYERS


def trim(elements, boxes, margin=10):
    """Removes the landings on the pins in boxes and the wiring that only led there."""
    removed = []
    frontier = []
    found = 0
    for x0, y0, x1, y1 in boxes:
        inside = lambda x, y: x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin
        seeds = 0
        for element in elements:
            if element["layer"] == "M1" and element["kind"] == "via" and inside(element["xs"][0], element["ys"][0]):
                removed.append(element)
                frontier.extend(ends(element))
                seeds += 1
            elif element["layer"] == "M2" and element["kind"] == "segment":
                for end in ends(element):
                    if inside(end[1], end[2]):
                        frontier.append(end)
                        seeds += 1
        found += seeds > 0
    if found < len(boxes):
        sys.exit(f"wires: found landings on {found} of {len(boxes)} pins")
    alive = [element for element in elements if element not in removed]
    while frontier:
        node = frontier.pop()
        if node[0] == "M1":
            continue
        at = [element for element in alive if element["kind"] != "rect" and touches(element, node)]
        if len(at) != 1 or held(at[0]) or node not in ends(at[0]):
            continue
        # a via onto M1 stands on a pin that stays
        if at[0]["kind"] == "via" and at[0]["layer"] == "M1":
            continue
        element = at[0]
        alive.remove(element)
        removed.append(element)
        frontier.extend(end for end in ends(element) if end != node)
    # a via onto a pin that leads nowhere goes too, since its pad alone is
    # under the least area of M2
    for element in list(alive):
        if element["kind"] == "via" and element["layer"] == "M1":
            top = ends(element)[1]
            if not any(other is not element and other["kind"] != "rect" and touches(other, top) for other in alive):
                alive.remove(element)
                removed.append(element)
    # patches left on no wiring go too
    for element in list(alive):
        if element["kind"] == "rect":
            node = ends(element)[0]
            if not any(other["kind"] != "rect" and touches(other, node) for other in alive):
                alive.remove(element)
                removed.append(element)
    return alive, removed


def write_routing(header, elements):
    lines = list(header)
    for index, element in enumerate(elements):
        text = re.sub(r"^(?:\+ ROUTED|NEW) ", "", element["text"])
        lines.append("      " + ("+ ROUTED " if index == 0 else "NEW ") + text + "\n")
    lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
    return lines


def command_trim(args):
    moved = read_pins(args.pins)
    with open(args.input) as stream:
        lines = stream.readlines()
    blocks = net_blocks(lines)
    report = []
    replace = {}
    for net, pins in sorted(moved.items()):
        if net == "-":
            continue
        first, last = blocks[net]
        header, elements = parse_routing(lines[first:last + 1])
        alive, removed = trim(elements, [box for _, _, box in pins])
        replace[first] = (last, write_routing(header, alive) if alive else header[:-1] + [header[-1].rstrip().rstrip(";") + " ;\n"])
        held_left = sum(1 for element in removed if held(element))
        report.append(f"{net}\t{len(pins)}\t{len(elements)}\t{len(removed)}\t{held_left}")
    out = []
    i = 0
    while i < len(lines):
        if i in replace:
            last, new_lines = replace[i]
            out.extend(new_lines)
            i = last + 1
        else:
            out.append(lines[i])
            i += 1
    with open(args.output, "w") as stream:
        stream.writelines(out)
    with open(args.report, "w") as stream:
        stream.write("net\tpins_off\telements\tremoved\theld_removed\n")
        stream.write("\n".join(report) + "\n")
    print(f"wires: trimmed the landings of {sum(len(p) for n, p in moved.items() if n != '-')} pins on {len(report)} nets")


def command_splice(args):
    with open(args.routed) as stream:
        routed = stream.readlines()
    with open(args.input) as stream:
        lines = stream.readlines()
    routed_blocks = net_blocks(routed)
    blocks = net_blocks(lines)
    nets = [line.split()[0] for line in open(args.nets) if line.strip()]
    replace = {}
    for net in nets:
        first, last = routed_blocks[net]
        _, branch = parse_routing(routed[first:last + 1])
        if not branch:
            sys.exit(f"wires: the scratch routing left {net} unrouted")
        for element in branch:
            if held(element):
                sys.exit(f"wires: the scratch routing of {net} uses {element['layer']}")
        first, last = blocks[net]
        header, elements = parse_routing(lines[first:last + 1])
        # a branch element that repeats a released one, such as the via on
        # the anchor pin, is left out
        released = {(element["layer"], element["kind"], tuple(element["xs"]), tuple(element["ys"]), element["via"])
                    for element in elements}
        branch = [element for element in branch
                  if (element["layer"], element["kind"], tuple(element["xs"]), tuple(element["ys"]), element["via"]) not in released]
        if not elements:
            header[-1] = header[-1].rstrip().rstrip(";").rstrip() + "\n"
        replace[first] = (last, write_routing(header, elements + branch))
    out = []
    i = 0
    while i < len(lines):
        if i in replace:
            last, new_lines = replace[i]
            out.extend(new_lines)
            i = last + 1
        else:
            out.append(lines[i])
            i += 1
    with open(args.output, "w") as stream:
        stream.writelines(out)
    print(f"wires: spliced the routing of {len(nets)} nets")


def command_scratch(args):
    joined = {line.split("\t")[0] for line in open(args.anchors) if not line.startswith("net\t")}
    kinds = {}
    others = []
    kind = sources = None
    for line in open(args.drc):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = line.split(":", 1)[1].strip()
        elif line.startswith("bbox") and kind:
            layer = line.rsplit(" ", 1)[-1]
            # the landings of a joined net's left-out pins, alone under
            # the least area without their pins
            landing = kind == "Min Area" and layer in ("M1", "M2") and sources.split(":", 1)[-1] in joined
            at_pin = "iterm:" in sources or "inst:" in sources or landing
            kinds[(kind, at_pin)] = kinds.get((kind, at_pin), 0) + 1
            if not at_pin:
                others.append(f"{kind} {sources} {line}")
            kind = sources = None
    at_pins = sum(count for (name, at_pin), count in kinds.items() if at_pin)
    print(f"scratch: {at_pins} violations at the pins left unconnected in the session, "
          f"{len(others)} elsewhere")
    for other in others:
        print(f"scratch: {other}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    trim_parser = sub.add_parser("trim")
    trim_parser.add_argument("--input", required=True)
    trim_parser.add_argument("--pins", required=True)
    trim_parser.add_argument("--output", required=True)
    trim_parser.add_argument("--report", required=True)
    splice_parser = sub.add_parser("splice")
    splice_parser.add_argument("--input", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--output", required=True)
    scratch_parser = sub.add_parser("scratch")
    scratch_parser.add_argument("--drc", required=True)
    scratch_parser.add_argument("--anchors", required=True)
    args = parser.parse_args()
    {"trim": command_trim, "splice": command_splice, "scratch": command_scratch}[args.command](args)


if __name__ == "__main__":
    main()
