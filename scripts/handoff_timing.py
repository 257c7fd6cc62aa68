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


def read_flat(path, wanted):
    rows = {}
    sources = []
    check = None
    with open(path) as handle:
        for line in handle:
            match = SOURCES.match(line)
            if match:
                sources += [match.group(2), match.group(3)]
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
    return rows, sources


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


def setup_cause(table, clock_cap, flat_path):
    own, timer, flat = table[("setup", "ways into the top")]
    if None in (own, timer, flat):
        return ["Setup at SS: no path from a way into the top in one of the runs."]
    into = difference(*table[("setup", "top into the ways")][1:])
    text = [
        f"Setup at SS: the paths from the ways into the top have {flat - timer:.1f} ps less slack",
        "with the views than flat, in the same timer. A way's view holds its clock",
        f"net and first tree buffer as one capacitance of {clock_cap} fF on its clk pin,",
        "and its clock-to-output arcs as tables over the slew there. Flat, the",
        "top's leaf buffer drives that net as an RC network and the launch runs",
        "through the way's own tree, so both the buffer and the launch come out a",
        "little earlier.",
    ]
    if into is not None:
        side = "pessimistic" if into < 0 else "optimistic"
        text += [
            f"On the paths from the top into the ways the views are {side} by {abs(into):.1f} ps;",
            "this table does not tell why.",
        ]
    whole = table[("setup", "whole design")]
    if None not in whole:
        start, end = flat_path[0], flat_path[1]
        inside = not (WAY.match(start) or WAY.match(end))
        where = "lies inside the top" if inside else f"runs from {start} to {end}"
        text += [
            f"Over the whole design the views give {whole[1]:.1f} ps and flat timing {whole[2]:.1f} ps;",
            f"the worst flat path {where}.",
        ]
    return text


def hold_cause(table, references, ports, flat_path):
    start, end, slack, reference = flat_path
    text = []
    if reference and WAY.match(reference[0]) and start in ports:
        pin, early = references["clk"]
        text += [
            "Hold at FF: the port budgets count from the register nearest the mean clock",
            "arrival over the registers that the sign-off helper sees. With the views",
            "those are the top's own, and the inputs on clk count from",
            f"{pin} at {early:.1f} ps early.",
            "Flat, the ways' registers count too, and the helper picks",
            f"{reference[0]} at {reference[1]:.1f} ps.",
            f"The minimum input delays come {early - reference[1]:.1f} ps earlier, so {start}, which has",
            f"{ports[start]:.1f} ps with the views, gives the worst flat hold path at {slack:.1f} ps.",
        ]
    else:
        text.append(f"Hold at FF: the worst flat path ({start} -> {end}) is no input counted from a way.")
    own, timer, flat = table[("hold", "ways into the top")]
    if None not in (own, timer, flat):
        views = timer - flat
        timers = own - timer
        share = "the two timers' cell delays, not in the views" if abs(timers) > abs(views) \
            else "the views, not between the two timers"
        text += [
            f"On the paths from the ways into the top the views give {own:.1f} ps in the",
            f"place-and-route tool, {timer:.1f} ps in OpenSTA and {flat:.1f} ps flat, so most of the",
            f"difference there lies in {share}.",
        ]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--way-view", required=True)
    parser.add_argument("--routed", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {"setup": ("slow", "func_slow", "setup.rpt"), "hold": ("fast", "func_fast", "hold.rpt")}
    try:
        own = {}
        timer = {}
        flat = {}
        paths = {}
        sources = set()
        for check, (corner, run, report) in runs.items():
            base = os.path.join(args.sessions, f"btb_top.func.{corner}")
            own[check] = read_levels(f"{base}.arcs/levels.tsv", check)
            timer[check] = read_levels(f"{base}.timer/levels.tsv", check)
            summary = os.path.join(args.flat, run, "summary.txt")
            if not os.path.isfile(summary):
                raise Failure(f"no {summary}: run make flat-timing first")
            flat[check], named = read_flat(summary, check)
            sources.update(named)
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
        fast = os.path.join(args.sessions, "btb_top.func.fast.arcs")
        references = {clock: (pin, float(early)) for clock, (pin, early, late) in
                      read_table(os.path.join(fast, "arrivals.tsv"), 1, 2).items()}
        if "clk" not in references:
            raise Failure(f"{fast}/arrivals.tsv: no reference register of clk")
        ports = {port: float(fields[2]) for port, fields in read_table(os.path.join(fast, "ports.tsv"), 0, 1).items()
                 if fields[2] != "none"}
        with open(args.way_view) as handle:
            found = CLOCK_PIN.search(handle.read())
        clock_cap = f"{float(found.group(1)):.1f}" if found else "?"
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF FAIL: timing comparison: {error}")
        return 1

    table = {}
    lines = [
        "Functional mode: worst slack in ps of btb_top with the ways' Liberty views",
        "against the flat timing of the same layout, setup at the slow corner and",
        "hold at the fast corner. The views are timed on the routed database by the",
        "place-and-route tool (own) and on the hand-off netlist by OpenSTA, the flat",
        f"timing's timer. Flat timing from {args.flat}:",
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
    lines += ["", "Cause", ""] + setup_cause(table, clock_cap, paths["setup"][1]) + [""] \
        + hold_cause(table, references, ports, paths["hold"][1])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
