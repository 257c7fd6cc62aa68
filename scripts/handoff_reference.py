#!/usr/bin/env python3

import argparse
import os
import re
import sys

START = re.compile(r"^Startpoint: (\S+) \(input port clocked by (\S+)\)")
TIMED_PIN = re.compile(r"^\s*(?:[-0-9.]+\s+)*([-0-9.]+)\s+[\^v] (\S+) \(")
INPUT_DELAY = re.compile(r"^(\s*)set_input_delay\s+\{\*\}\$(\w+)\s+(.*)$")


class Failure(Exception):
    pass


# The register each input delay of a report counts from, by clock: the pin
# line just above "input external delay" and its arrival there.
def references(path):
    found = {}
    clock = None
    previous = ""
    with open(path) as handle:
        for line in handle:
            match = START.match(line)
            if match:
                clock = match.group(2)
            elif line.startswith("Startpoint:"):
                clock = None
            if "input external delay" in line and clock:
                match = TIMED_PIN.match(previous)
                if match:
                    pin, arrival = match.group(2), float(match.group(1))
                    if clock in found and found[clock][0] != pin:
                        raise Failure(f"{path}: delays on {clock} count from {found[clock][0]} and from {pin}")
                    found[clock] = (pin, arrival)
            if line.strip():
                previous = line
    return found


# The committed constraints with each input delay counted from the flat
# run's register where that register and its arrival are known. Output
# delays keep the helper: as plain numbers they would lose the reconvergence
# credit that flat gives a way's path to an output, which is tens of ps.
def rewrite(sdc, flat_arrivals, out):
    lines = []
    changed = 0
    with open(sdc) as handle:
        for line in handle.read().split("\n"):
            match = INPUT_DELAY.match(line)
            if match:
                indent, name, rest = match.groups()
                words = rest.split()
                sides = [word for word in words if word in ("-max", "-min")]
                if len(sides) != 1:
                    raise Failure(f"{sdc}: an input delay needs exactly one of -max and -min: {line.strip()}")
                side = sides[0]
                arrival = flat_arrivals.get((name, "late" if side == "-max" else "early"))
                if arrival:
                    clock, value = arrival
                    at = words.index(side)
                    words[at + 1] = f"{float(words[at + 1]) + value:.3f}"
                    line = f"{indent}set_input_delay -clock {clock} {' '.join(words)}"
                    changed += 1
            lines.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="the views' own arrivals.tsv")
    parser.add_argument("--flat", required=True, help="the flat run's report folder of the same corner")
    parser.add_argument("--sdc", required=True, help="the committed constraints")
    parser.add_argument("--out", required=True, help="the constraints of the comparison")
    args = parser.parse_args()

    try:
        early = references(os.path.join(args.flat, "hold.rpt"))
        late = references(os.path.join(args.flat, "setup.rpt"))
        rows = []
        flat_arrivals = {}
        with open(args.arrivals) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise Failure(f"{args.arrivals}: unreadable line {line.strip()!r}")
                name, clock, pin, own_early, own_late = fields
                flat_pins = {found[clock][0] for found in (early, late) if clock in found}
                if len(flat_pins) > 1:
                    raise Failure(f"{args.flat}: {clock} counts from {' and '.join(sorted(flat_pins))}")
                if not flat_pins or flat_pins == {pin}:
                    source = "own" if flat_pins else "own, not in the flat reports"
                    rows.append((name, clock, pin, own_early, own_late, source))
                    continue
                flat_pin = flat_pins.pop()
                for side, table in (("early", early), ("late", late)):
                    if clock in table:
                        flat_arrivals[(name, side)] = (clock, table[clock][1])
                kept = [side for side, table in (("early", early), ("late", late)) if clock not in table]
                source = "flat" + (f", {' and '.join(kept)} not in its reports" if kept else "")
                new_early = f"{early[clock][1]:.3f}" if clock in early else own_early
                new_late = f"{late[clock][1]:.3f}" if clock in late else own_late
                rows.append((name, clock, flat_pin, new_early, new_late, source))
        changed = rewrite(args.sdc, flat_arrivals, args.out)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"HANDOFF FAIL: reference registers: {error}")
        return 1

    with open(os.path.splitext(args.out)[0] + ".references.tsv", "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for name, clock, pin, new_early, new_late, source in rows:
        print(f"handoff reference: {name} on {clock} from {pin}, {float(new_early):.1f} to {float(new_late):.1f} ps ({source})")
    print(f"handoff reference: wrote {args.out}, {changed} input delays from the flat run's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
