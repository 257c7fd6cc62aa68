#!/usr/bin/env python3

import argparse
import os
import re
import sys

START = re.compile(r"^Startpoint: (\S+) \(input port clocked by (\S+)\)")
OUTPUT_END = re.compile(r"^Endpoint: (\S+) \(output port clocked by (\S+)\)")
CLOCK_EDGE = re.compile(r"([-0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$")
TIMED_PIN = re.compile(r"^\s*(?:[-0-9.]+\s+)*([-0-9.]+)\s+[\^v] (\S+) \(")
INPUT_DELAY = re.compile(r"^(\s*)set_input_delay\s+\{\*\}\$(\w+)\s+(.*)$")
OUTPUT_DELAY = re.compile(r"^(\s*)set_output_delay\s+\{\*\}\$(\w+)\s+((?:-\w+\s+(?:[-0-9.]+\s+)?)*)([$\[].*)$")
MAX_DELAY = re.compile(r"^(\s*)set_max_delay\s+(\S+)\s+(.*)$")

# Two readings of one register's arrival in one report (an input's launch
# and an output's capture) must agree to the report's digit.
AGREE_PS = 0.1


class Failure(Exception):
    pass


# The register each port budget of a report counts from, by clock, and its
# arrival there after the clock's edge: for an input, the pin line just
# above "input external delay"; for an output, the last pin line of the
# capture clock's path above "output external delay". A path under a max
# delay has no capture clock and names no register.
def references(path):
    found = {}

    def note(clock, pin, arrival):
        if clock in found:
            if found[clock][0] != pin:
                raise Failure(f"{path}: delays on {clock} count from {found[clock][0]} and from {pin}")
            if abs(found[clock][1] - arrival) > AGREE_PS:
                raise Failure(f"{path}: {pin} arrives at {found[clock][1]:.1f} and at {arrival:.1f} ps on {clock}")
            return
        found[clock] = (pin, arrival)

    clock = None
    output_clock = None
    capture = None
    capture_pin = None
    edge = 0.0
    previous = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                match = START.match(line)
                clock = match.group(2) if match else None
                output_clock = None
                capture = None
                capture_pin = None
            elif line.startswith("Endpoint:"):
                match = OUTPUT_END.match(line)
                output_clock = match.group(2) if match else None
            match = CLOCK_EDGE.search(line)
            if match:
                edge = float(match.group(1))
            if "input external delay" in line and clock:
                match = TIMED_PIN.match(previous)
                if match:
                    note(clock, match.group(2), float(match.group(1)) - edge)
            if "data arrival time" in line and capture is None:
                capture = False
            elif capture is False and CLOCK_EDGE.search(line):
                capture = True
            elif capture:
                match = TIMED_PIN.match(line)
                if match:
                    capture_pin = (match.group(2), float(match.group(1)) - edge)
                elif "output external delay" in line and output_clock and capture_pin:
                    note(output_clock, *capture_pin)
            if line.strip():
                previous = line
    return found


# The committed constraints with each port budget counted as flat timing
# counts it, where flat timing's register and its arrival are known.
# Input delays become numbers from that register's arrival. Output delays
# keep the helper's register, since the capture of an output counts the
# arrival at the reference pin and numbers would not, and move by the
# difference between the two registers' arrivals (own minus flat) on their
# side. A max delay counts no clock, so each max delay that names no
# endpoint gets its bound to the moved outputs raised by the same amount,
# which leaves those paths' budgets as committed.
def rewrite(sdc, flat_arrivals, shifts, out):
    lines = []
    changed = 0
    moved = {}
    bounds = []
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
            match = OUTPUT_DELAY.match(line)
            if match:
                indent, name, rest, target = match.groups()
                words = rest.split()
                sides = [word for word in words if word in ("-max", "-min")]
                if len(sides) != 1:
                    raise Failure(f"{sdc}: an output delay needs exactly one of -max and -min: {line.strip()}")
                side = sides[0]
                shift = shifts.get((name, "late" if side == "-max" else "early"))
                if shift is not None:
                    at = words.index(side)
                    words[at + 1] = f"{float(words[at + 1]) + shift:.3f}"
                    line = f"{indent}set_output_delay {{*}}${name} {' '.join(words)} {target}"
                    changed += 1
                    if side == "-max":
                        moved.setdefault(name, []).append(target)
            match = MAX_DELAY.match(line)
            if match:
                words = match.group(3).split()
                if "-from" not in words or "-to" in words or "-through" in words:
                    raise Failure(f"{sdc}: a max delay is bounded here only with -from and no -to or -through: {line.strip()}")
                bounds.append((float(match.group(2)), match.group(3)))
            lines.append(line)
    for name, targets in moved.items():
        shift = shifts[(name, "late")]
        for value, rest in bounds:
            lines.append(f"set_max_delay {value + shift:.3f} {rest} -to [concat {' '.join(targets)}]")
            changed += 1
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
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
        shifts = {}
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
                for side, table, own in (("early", early, own_early), ("late", late, own_late)):
                    if clock in table:
                        flat_arrivals[(name, side)] = (clock, table[clock][1])
                        shifts[(name, side)] = float(own) - table[clock][1]
                kept = [side for side, table in (("early", early), ("late", late)) if clock not in table]
                source = "flat" + (f", {' and '.join(kept)} not in its reports" if kept else "")
                new_early = f"{early[clock][1]:.3f}" if clock in early else own_early
                new_late = f"{late[clock][1]:.3f}" if clock in late else own_late
                rows.append((name, clock, flat_pin, new_early, new_late, source))
        changed = rewrite(args.sdc, flat_arrivals, shifts, args.out)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"HANDOFF FAIL: reference registers: {error}")
        return 1

    with open(os.path.splitext(args.out)[0] + ".references.tsv", "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for name, clock, pin, new_early, new_late, source in rows:
        print(f"handoff reference: {name} on {clock} from {pin}, {float(new_early):.1f} to {float(new_late):.1f} ps ({source})")
    for (name, side), shift in sorted(shifts.items()):
        print(f"handoff reference: {name} output budgets ({side}) moved by {shift:+.1f} ps, own register's arrival minus flat's")
    print(f"handoff reference: wrote {args.out}, {changed} budgets and bounds from the flat run's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
