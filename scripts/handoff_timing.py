#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

CHECK = re.compile(r"^(setup|hold)\s+wns\s+(-?[0-9.]+) ps")
ROW = re.compile(r"^  (\S+(?: > \S+)?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s+(\d+)\s*$")
SOURCES = re.compile(r"^(top|blocks)\s+(\S+)\s+(\S+)")
PATH = re.compile(r"^(Startpoint|Endpoint): (\S+)")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack")
TIMED_PIN = re.compile(r"^\s*(?:[-0-9.]+\s+)*([-0-9.]+)\s+[\^v] (\S+) \(")
CLOCK_PIN = re.compile(r'pin\("clk"\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)', re.S)
WAY = re.compile(r"u_way\d+")
GUARD = re.compile(r'comment\s*:\s*"guard: ([^"]*)"')

SCOPES = (
    ("whole design", lambda name: name == "all"),
    ("endpoints in the top", lambda name: name == "top"),
    ("top into the ways", lambda name: re.fullmatch(r"top > u_way\d+", name)),
    ("ways into the top", lambda name: re.fullmatch(r"u_way\d+ > top", name)),
    ("way into way", lambda name: re.fullmatch(r"u_way\d+ > u_way\d+", name)),
    ("endpoints inside the ways", lambda name: WAY.fullmatch(name)),
)


class Failure(Exception):
    pass


def read_levels(path, check):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("setup", "hold"):
                raise Failure(f"{path}: unreadable line {line.strip()!r}")
            # With the views, a way's own endpoints are unseen and its rows
            # are the top's paths into its pins.
            if fields[0] == check and fields[2] != "none" and not WAY.fullmatch(fields[1]):
                rows[fields[1]] = float(fields[2])
    if "all" not in rows:
        raise Failure(f"{path}: no {check} slack of the whole design")
    return rows


# The flat run's summary: the rows of one check, the files it read, and the
# level of each of its parasitics files (the top's line or the blocks').
def read_flat(path, wanted):
    rows = {}
    sources = []
    levels = {}
    check = None
    with open(path) as handle:
        for line in handle:
            match = SOURCES.match(line)
            if match:
                sources += [match.group(2), match.group(3)]
                levels[match.group(3)] = "top" if match.group(1) == "top" else "way"
                continue
            match = CHECK.match(line)
            if match:
                check = match.group(1)
                if check == wanted:
                    rows["all"] = float(match.group(2))
                continue
            match = ROW.match(line)
            if match and check == wanted:
                rows[match.group(1)] = float(match.group(2))
    if "all" not in rows or not sources:
        raise Failure(f"{path}: no {wanted} summary")
    return read_exact(path, wanted, rows), sources, levels


# The summary gives slacks to 0.1 ps and the views' sessions to 0.001 ps, so
# a difference of their figures can be a rounding. The flat run writes the
# same worst slacks to 0.001 ps in levels.tsv beside its summary; each must
# round to the summary's figure, and every row of the summary must be there.
def read_exact(path, wanted, rows):
    exact_path = os.path.join(os.path.dirname(path), "levels.tsv")
    if not os.path.isfile(exact_path):
        raise Failure(f"no {exact_path} beside {path}: run the flat timing again")
    exact = {}
    with open(exact_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                raise Failure(f"{exact_path}: unreadable line {line.strip()!r}")
            if fields[0] == wanted:
                try:
                    exact[fields[1]] = float(fields[2])
                except ValueError:
                    raise Failure(f"{exact_path}: unreadable line {line.strip()!r}")
    for name, value in rows.items():
        if name not in exact:
            raise Failure(f"{exact_path}: no {wanted} row for {name}, which {path} gives")
        if abs(exact[name] - value) > 0.0501:
            raise Failure(f"{exact_path}: {wanted} {name} is {exact[name]:.3f} ps, and {path} gives {value:.1f} ps")
    if set(exact) != set(rows):
        extra = ", ".join(sorted(set(exact) - set(rows)))
        raise Failure(f"{exact_path}: {wanted} rows that {path} does not give: {extra}")
    return exact


def check_copies(listing, summary):
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{listing}: unreadable line {line.strip()!r}")
            _, original, digest = fields
            if not os.path.isfile(original):
                raise Failure(f"{summary} timed a copy of {original}, which is not there")
            with open(original, "rb") as handle_original:
                found = hashlib.sha256(handle_original.read()).hexdigest()[:len(digest)]
            if found != digest:
                raise Failure(f"{original} changed since {summary} copied it: run the flat timing again")


def read_table(path, key, column):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            found[fields[key]] = fields[column:]
    return found


# The worst path of a report: its ends, its slack and, for an input, the
# register pin its delay counts from with that pin's arrival.
def worst_path(path):
    best = None
    start = end = reference = None
    previous = ""
    with open(path) as handle:
        for line in handle:
            match = PATH.match(line)
            if match:
                if match.group(1) == "Startpoint":
                    start, end, reference = match.group(2), None, None
                else:
                    end = match.group(2)
                continue
            if "input external delay" in line:
                found = TIMED_PIN.match(previous)
                reference = (found.group(2), float(found.group(1))) if found else None
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                if best is None or slack < best[2]:
                    best = (start, end, slack, reference)
            if line.strip():
                previous = line
    if best is None:
        raise Failure(f"{path}: no path")
    return best


def worst(rows, test):
    values = [value for name, value in rows.items() if test(name)]
    return min(values) if values else None


def number(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def difference(left, right):
    return None if left is None or right is None else left - right


# Wire capacitance of the nets that two extractions share, in pF.
def spef_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, cap = line.split()[:3]
                caps[names.get(name, name)] = float(cap)
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*PORTS"):
                in_map = False
    if scale is None or not caps:
        raise Failure(f"{path}: no nets")
    return {name: cap * scale for name, cap in caps.items()}


def compare_caps(flow, signoff):
    left, right = spef_caps(flow), spef_caps(signoff)
    common = set(left) & set(right)
    if not common:
        raise Failure(f"{flow} and {signoff} share no net")
    ratios = sorted(left[name] / right[name] for name in common if right[name] > 0)
    return len(common), sum(left[name] for name in common), sum(right[name] for name in common), ratios[len(ratios) // 2]


def parasitics_cause(caps, view_spef):
    text = []
    if "top" in caps:
        nets, flow, signoff, median = caps["top"]
        text += [
            "Parasitics. Both sides time the top on the parasitics that the flat run read.",
            f"Over the {nets} nets of the top that both hold, the flow's own extraction, which",
            f"the hand-off ships, has {flow:.2f} pF of wire capacitance and sign-off's {signoff:.2f} pF",
            f"({100 * (flow / signoff - 1):+.1f}% in all, {100 * (median - 1):+.1f}% on the median net).",
            "On the flow's extraction the views would lose setup slack into the ways that",
            "is the top's wiring and not the views.",
        ]
    if "way" in caps:
        nets, flow, signoff, median = caps["way"]
        source = view_spef if view_spef else "the flow's final.spef"
        text += [
            f"The ways' views are written from {source}.",
            f"The flow's extraction of the partition has {flow:.2f} pF and sign-off's {signoff:.2f} pF",
            f"({100 * (flow / signoff - 1):+.1f}%), which makes the clock-to-output arcs late when",
            "the views are written from the flow's.",
        ]
    return text


def clock_pin_cause(table, clock_cap, guard):
    text = [
        "Clock pin. A way's view holds its clock net and first tree buffer as one",
        f"capacitance of {clock_cap} fF on clk. The top's leaf buffer drives that load more",
        "slowly than the RC network it is flat, so the way's clock comes late in the",
        "views: optimistic for setup into the ways and for hold out of them.",
    ]
    for check, scope in (("setup", "top into the ways"), ("hold", "ways into the top"), ("hold", "way into way")):
        views = difference(*table[(check, scope)][1:])
        if views is not None:
            text.append(f"  {check} {scope}: views {views:+.1f} ps against flat")
    if guard:
        text += [f"The views carry a guard for it ({guard})."]
    else:
        text += ["The views carry no guard for it."]
    return text


def reference_cause(table, corners):
    text = []
    named = False
    for corner, (sources, own) in corners.items():
        for name, (clock, pin, early, late, source) in sources.items():
            own_pin, own_early, own_late = own.get(name, ("?", None, None))
            if source.startswith("flat") and own_early is not None:
                if not named:
                    text += [
                        f"Reference register. The port budgets on {clock} count from the register nearest",
                        "the mean clock arrival. With the views the ways' registers are hidden and the",
                        "helper picks one of the top's; flat timing picks one in a way. Here the input",
                        "delays are numbers from flat's register's arrival, and the output delays keep",
                        "the helper's register and move by the difference of the two arrivals on their",
                        "side, with each max delay to those outputs raised by the same amount, so that",
                        "every port budget is flat's.",
                    ]
                    named = True
                text += [
                    f"  {corner}: helper {own_pin} ({own_early:.1f} ps early, {own_late:.1f} ps late),",
                    f"  flat {pin} ({early:.1f} and {late:.1f} ps; {source}):",
                    f"  output delays {own_early - early:+.1f} ps (min) and {own_late - late:+.1f} ps (max).",
                ]
            elif source.startswith("own, not"):
                text.append(f"Reference register of {clock} at {corner}: not named by the flat reports, the views' own is kept.")
    if named:
        text += [
            "The place-and-route tool captures an output at its reference register's early",
            "arrival with the credit of the clock path that they share, where OpenSTA and",
            "flat timing take the late arrival, so its column reads less setup slack on",
            "outputs; the bound is on OpenSTA's column.",
        ]
    whole = table[("hold", "whole design")]
    if None not in whole:
        text.append(f"Hold over the whole design: views {whole[1]:.1f} ps, flat {whole[2]:.1f} ps.")
    return text


def bound_check(table, bound):
    problems = []
    for (check, scope), (own, timer, flat) in table.items():
        if scope == "endpoints inside the ways":
            continue
        if timer is None or flat is None:
            problems.append(f"{check} {scope}: no slack with the views or flat")
            continue
        views = round(timer - flat, 1)
        if views > 0:
            problems.append(f"{check} {scope}: the views read {views:.1f} ps more slack than flat")
        elif views < -bound:
            problems.append(f"{check} {scope}: the views read {-views:.1f} ps less slack than flat, over {bound:g} ps")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--way-view", required=True)
    parser.add_argument("--routed", nargs="+", required=True)
    parser.add_argument("--flow-spefs", nargs=2, metavar=("WAY", "TOP"))
    parser.add_argument("--view-spef", default="")
    parser.add_argument("--bound", type=float, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {"setup": ("slow", "func_slow", "setup.rpt"), "hold": ("fast", "func_fast", "hold.rpt")}
    try:
        own = {}
        timer = {}
        flat = {}
        paths = {}
        sources = set()
        spef_levels = {}
        for check, (corner, run, report) in runs.items():
            base = os.path.join(args.sessions, f"btb_top.func.{corner}")
            own[check] = read_levels(f"{base}.arcs/levels.tsv", check)
            timer[check] = read_levels(f"{base}.timer/levels.tsv", check)
            summary = os.path.join(args.flat, run, "summary.txt")
            if not os.path.isfile(summary):
                raise Failure(f"no {summary}: run make flat-timing first")
            flat[check], named, levels = read_flat(summary, check)
            sources.update(named)
            spef_levels.update(levels)
            stamp = os.path.getmtime(summary)
            # A flat run that timed copies of the layout lists them in
            # sources.txt: the layout must still be what was copied.
            for folder in sorted({os.path.dirname(file) for file in named}):
                listing = os.path.join(folder, "sources.txt")
                if os.path.isfile(listing):
                    stamp = min(stamp, os.path.getmtime(listing))
                    check_copies(listing, summary)
            for file in args.routed + named:
                if not os.path.isfile(file):
                    raise Failure(f"{summary} names {file}, which is not there")
                if os.path.getmtime(file) > stamp:
                    raise Failure(f"{file} is newer than {summary}: run make flat-timing again")
            paths[check] = (worst_path(f"{base}.arcs/{report}"), worst_path(os.path.join(args.flat, run, report)))
        references = {}
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            base = os.path.join(args.sessions, f"btb_top.func.{corner}")
            own_references = {name: (pin, float(early), float(late)) for name, (clock, pin, early, late) in
                              read_table(f"{base}.refs/arrivals.tsv", 0, 1).items()}
            reference_sources = {name: (clock, pin, float(early), float(late), source)
                                 for name, (clock, pin, early, late, source) in
                                 read_table(f"{base}.compare.references.tsv", 0, 1).items()}
            if not reference_sources:
                raise Failure(f"{base}.compare.references.tsv: no reference register")
            references[tag] = (reference_sources, own_references)
        with open(args.way_view) as handle:
            view_text = handle.read()
        found = CLOCK_PIN.search(view_text)
        clock_cap = f"{float(found.group(1)):.1f}" if found else "?"
        found = GUARD.search(view_text)
        guard = found.group(1) if found else ""
        caps = {}
        if args.flow_spefs:
            flat_spefs = sorted(file for file in sources if file.endswith("SS.spef"))
            for level, flow_spef in zip(("way", "top"), args.flow_spefs):
                signoff = [file for file in flat_spefs if spef_levels.get(file) == level]
                if len(signoff) != 1:
                    raise Failure(f"the flat run names no single {level} SPEF at SS: {flat_spefs}")
                caps[level] = compare_caps(flow_spef, signoff[0])
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF FAIL: timing comparison: {error}")
        return 1

    table = {}
    lines = [
        "Functional mode: worst slack in ps of btb_top with the ways' Liberty views",
        "against the flat timing of the same layout, setup at the slow corner and",
        "hold at the fast corner. The views are timed on the routed database by the",
        "place-and-route tool (own) and on the hand-off netlist by OpenSTA, the flat",
        "timing's timer, both on the flat run's parasitics of the top and with the",
        f"port budgets counted from the flat run's reference registers. Flat timing from {args.flat}:",
        f"{', '.join(sorted(sources))}.",
        "",
        f"{'check':5} {'corner':6} {'paths':26} {'own':>7} {'OpenSTA':>8} {'flat':>7} {'own - flat':>11} {'views':>7} {'timers':>7}",
    ]
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        for scope, test in SCOPES:
            values = (worst(own[check], test), worst(timer[check], test), worst(flat[check], test))
            table[(check, scope)] = values
            lines.append(f"{check:5} {corner:6} {scope:26} {number(values[0]):>7} {number(values[1]):>8} "
                         f"{number(values[2]):>7} {number(difference(values[0], values[2]), '+'):>11} "
                         f"{number(difference(values[1], values[2]), '+'):>7} {number(difference(values[0], values[1]), '+'):>7}")
    lines += ["", "views: OpenSTA with the views less flat; timers: own less OpenSTA, both with the views.", ""]
    for check in ("setup", "hold"):
        for label, (start, end, slack, reference) in zip(("own", "flat"), paths[check]):
            note = f", input delay from {reference[0]}" if reference else ""
            lines.append(f"worst {check} {label:4} {slack:7.1f} ps  {start} -> {end}{note}")
    lines += ["", "Cause", ""] + parasitics_cause(caps, args.view_spef) + [""] \
        + clock_pin_cause(table, clock_cap, guard) + [""] + reference_cause(table, references)
    problems = []
    if args.bound is not None:
        problems = bound_check(table, args.bound)
        lines += [""] + [f"HANDOFF FAIL: timing comparison: {problem}" for problem in problems]
        if not problems:
            lines.append(f"HANDOFF PASS: every class of the views reads no more slack than flat and within {args.bound:g} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
