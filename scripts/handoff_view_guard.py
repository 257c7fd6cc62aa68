#!/usr/bin/env python3

import argparse
import re
import sys

TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"[^"]*"(\s*;.*)$')

# Setup and recovery checks grow by the guard. The early clock-to-output
# tables, the groups with an sdf_cond, shrink by it, and the late ones stay,
# because a timer takes the early group for hold and the late one for setup.
# Hold checks stay too: the late clock at the view's pin already makes hold
# into the way pessimistic, and a guard there would only widen the gap.
LATER = {("setup_rising", "rise_constraint"), ("setup_rising", "fall_constraint"),
         ("recovery_rising", "rise_constraint"), ("recovery_rising", "fall_constraint")}
EARLIER = {("rising_edge", "cell_rise"), ("rising_edge", "cell_fall")}


class Failure(Exception):
    pass


def shift_values(text, offset):
    return NUMBER.sub(lambda found: f"{float(found.group(0)) + offset:.2f}".rstrip("0").rstrip("."), text)


def guard(lines, guard_ps):
    out = []
    counts = {"later": 0, "earlier": 0}
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.strip() != "timing() {":
            out.append(line)
            at += 1
            continue

        # one timing group, up to its closing brace
        depth = 0
        group = []
        while at < len(lines):
            group.append(lines[at])
            depth += lines[at].count("{") - lines[at].count("}")
            at += 1
            if depth == 0:
                break
        if depth:
            raise Failure("a timing group does not end")
        kinds = [found.group(1) for found in map(TIMING_TYPE.match, group) if found]
        kind = kinds[0] if kinds else "combinational"
        early = any(text.strip().startswith("sdf_cond") for text in group)

        table = None
        for text in group:
            found = TABLE.match(text)
            if found:
                table = found.group(1)
            elif text.strip().startswith("}"):
                table = None
            offset = 0.0
            if (kind, table) in LATER:
                offset = guard_ps
            elif (kind, table) in EARLIER and early:
                offset = -guard_ps
            if offset and text.lstrip().startswith(("values", '"')):
                head, _, rest = text.partition("(") if "values" in text else ("", "", text)
                text = f"{head}({shift_values(rest, offset)}" if head else shift_values(rest, offset)
                counts["later" if offset > 0 else "earlier"] += 1
            out.append(text)
    if not counts["later"] or not counts["earlier"]:
        raise Failure(f"no setup tables ({counts['later']} rows) or no early clock-to-output tables "
                      f"({counts['earlier']} rows) to guard")
    return out, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard", type=float, required=True, help="ps")
    parser.add_argument("liberty")
    args = parser.parse_args()
    try:
        if args.guard <= 0:
            raise Failure(f"the guard must be above 0 ps, not {args.guard}")
        with open(args.liberty) as handle:
            lines = handle.read().split("\n")
        if not any(line.strip() == 'time_unit : "1ps";' for line in lines):
            raise Failure("the view is not in ps")
        lines, counts = guard(lines, args.guard)
        note = f"setup checks {args.guard:g} ps longer, early clock-to-output {args.guard:g} ps shorter than extracted"
        for number, line in enumerate(lines):
            found = COMMENT.match(line)
            if found:
                lines[number] = f'{found.group(1)}"guard: {note}"{found.group(2)}'
                break
        else:
            raise Failure("no library comment to note the guard in")
    except (Failure, OSError) as error:
        print(f"view guard: {args.liberty}: {error}")
        return 1
    with open(args.liberty, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view guard: {args.liberty}: {note} ({counts['later']} and {counts['earlier']} table rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
