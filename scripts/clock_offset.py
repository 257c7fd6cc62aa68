#!/usr/bin/env python3

import argparse
import os
import re
import sys

SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
CLOCKS = ("clk", "axi_clk")
RESETS = ("rst_n", "axi_rst_n")

TITLE = re.compile(r"^flat timing of \S+, mode (\w+), corner (\w+)$")
CHANGED = re.compile(r"^(periods|offset|crossing)\s")
APPLIED = re.compile(r"^offset\s+axi_clk (-?\d+(?:\.\d+)?) ps after clk at the pins$")
WORST = re.compile(r"^(setup|hold)\s+wns\s+(-?\d+\.\d) ps")
DOMAIN = re.compile(r"^  (setup|hold)\s+(\S+) > (\S+)\s+(-?\d+\.\d+) ps\s+(\d+) endpoints\s+(\S+) > (\S+)$")
PULSE = re.compile(r"^  (\S+)\s+(\S+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+\.\d)\s+(\d+\.\d)\s+(-?\d+\.\d)$")


class Failure(Exception):
    pass


def read_summary(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}", "summary.txt")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    title = TITLE.match(lines[0]) if lines else None
    if not title or title.groups() != (mode, corner):
        raise Failure(f"{path}: not the summary of mode {mode}, corner {corner}")

    domains = {}
    pulses = []
    section = None
    for line in lines[1:]:
        if CHANGED.match(line):
            raise Failure(f"{path}: made with {line.split()[0]} changed, not with the committed constraints")
        if line.startswith("domains "):
            section = "domains"
        elif line.startswith("pulse "):
            section = "pulse"
        elif line and not line.startswith(" "):
            section = None
        elif section == "domains" and line.strip():
            match = DOMAIN.match(line)
            if not match:
                raise Failure(f"{path}: unreadable path between the clocks: {line.strip()}")
            check, start, end, slack, _, start_pin, end_pin = match.groups()
            domains[(check, start, end)] = (float(slack), f"{start_pin} > {end_pin}")
        elif section == "pulse" and line.strip() and line.split()[0] != "port":
            match = PULSE.match(line)
            if not match:
                raise Failure(f"{path}: unreadable reset pulse line: {line.strip()}")
            port, pin, fall, rise, slew, width, least = match.groups()
            pulses.append((port, pin, float(fall), float(rise), float(width), float(least)))

    for check in ("setup", "hold"):
        for start, end in (CLOCKS, CLOCKS[::-1]):
            if (check, start, end) not in domains:
                raise Failure(f"{path}: no {check} slack from {start} to {end}")
    for port in RESETS:
        if not any(pulse[0] == port for pulse in pulses):
            raise Failure(f"{path}: no reset pulse line for {port}")
    return domains, pulses


# With axi_clk later than clk by d at the pins, paths from clk to axi_clk
# gain d of setup slack and lose d of hold slack, and paths from axi_clk to
# clk the reverse.
def limits(domains):
    core, register = CLOCKS
    late = [("hold", core, register), ("setup", register, core)]
    early = [("setup", core, register), ("hold", register, core)]
    return [min((domains[key][0], key, domains[key][1]) for key in keys) for keys in (early, late)]


# SESSIONS AT AN APPLIED OFFSET
# Each session is named MODE_CORNER_NAME and must have been run with its
# offset as source latency on axi_clk and the uncertainty between the clocks
# unset, as its summary says.
def read_applied(folder, mode, corner, name, offset):
    path = os.path.join(folder, f"{mode}_{corner}_{name}", "summary.txt")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    title = TITLE.match(lines[0]) if lines else None
    if not title or title.groups() != (mode, corner):
        raise Failure(f"{path}: not the summary of mode {mode}, corner {corner}")
    applied = [APPLIED.match(line) for line in lines if line.startswith("offset ")]
    if len(applied) != 1 or not applied[0] or abs(float(applied[0].group(1)) - offset) > 1e-6:
        raise Failure(f"{path}: not made with axi_clk {offset:+.1f} ps against clk")
    if not any(line.startswith("crossing ") for line in lines):
        raise Failure(f"{path}: made with the uncertainty between the clocks, which already holds the offset window")
    worst = {}
    domains = {}
    for line in lines:
        match = WORST.match(line)
        if match:
            worst[match.group(1)] = float(match.group(2))
        match = DOMAIN.match(line)
        if match:
            domains[(match.group(1), match.group(2), match.group(3))] = float(match.group(4))
    for check in ("setup", "hold"):
        if check not in worst:
            raise Failure(f"{path}: no {check} wns")
        for start, end in (CLOCKS, CLOCKS[::-1]):
            if (check, start, end) not in domains:
                raise Failure(f"{path}: no {check} slack from {start} to {end}")
    return worst, domains


def applied(args):
    offsets = []
    for entry in args.applied:
        name, _, value = entry.partition("=")
        offsets.append((name, float(value)))
    lines = [f"Flat timing at applied offsets of axi_clk against clk at the pins, from {args.flat}.",
             "Positive is axi_clk later. Worst slack in ps, with the clocks' own uncertainty.",
             "",
             f"{'mode':6} {'corner':6} {'offset':>8} {'setup':>8} {'hold':>8} {'setup c>a':>10} {'hold c>a':>10}"
             f" {'setup a>c':>10} {'hold a>c':>10}"]
    failures = []
    worst = {}
    for mode, corner in SESSIONS:
        for name, offset in offsets:
            try:
                slack, domains = read_applied(args.flat, mode, corner, name, offset)
            except Failure as error:
                failures.append(str(error))
                lines.append(f"{mode:6} {corner:6} {offset:+8.1f} {'none':>8}")
                continue
            crossing = [domains[(check, *pair)] for pair in (CLOCKS, CLOCKS[::-1]) for check in ("setup", "hold")]
            lines.append(f"{mode:6} {corner:6} {offset:+8.1f} {slack['setup']:8.1f} {slack['hold']:8.1f} "
                         + " ".join(f"{value:10.1f}" for value in crossing))
            for check in ("setup", "hold"):
                where = f"{mode} {corner} axi_clk {offset:+.1f} ps"
                if slack[check] < 0:
                    failures.append(f"{check} wns {slack[check]:.1f} ps at {where}")
                if check not in worst or slack[check] < worst[check][0]:
                    worst[check] = (slack[check], where)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    for failure in failures:
        print(f"OFFSET FAIL: {failure}")
    if failures:
        return 1
    print(f"OFFSET PASS: setup wns {worst['setup'][0]:.1f} ps ({worst['setup'][1]}),"
          f" hold wns {worst['hold'][0]:.1f} ps ({worst['hold'][1]})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--out", help="file for the result, besides standard output")
    parser.add_argument("--applied", nargs="+", metavar="NAME=PS",
                        help="sessions MODE_CORNER_NAME run at these offsets, in place of deriving one")
    args = parser.parse_args()
    if args.applied:
        return applied(args)

    lines = []
    try:
        reports = {session: read_summary(args.flat, *session) for session in SESSIONS}
        lines.append(f"Offset of axi_clk against clk at the pins of the block, from {args.flat}.")
        lines.append("Positive is axi_clk later. Slack in ps, worst path of each direction.")
        lines.append("")
        lines.append(f"{'mode':6} {'corner':6} {'setup c>a':>10} {'hold c>a':>10} {'setup a>c':>10} {'hold a>c':>10}"
                     f" {'early':>8} {'late':>8}")
        tolerated = {}
        for (mode, corner), (domains, _) in reports.items():
            early, late = limits(domains)
            slack = [domains[(check, *pair)][0] for pair in (CLOCKS, CLOCKS[::-1]) for check in ("setup", "hold")]
            lines.append(f"{mode:6} {corner:6} " + " ".join(f"{value:10.1f}" for value in slack)
                         + f" {-early[0]:8.1f} {late[0]:+8.1f}")
            for side, bound in (("early", early), ("late", late)):
                entry = (bound[0], corner, bound[1], bound[2])
                tolerated[(mode, side)] = min(tolerated.get((mode, side), entry), entry)
        lines.append("")
        for mode in ("func", "shift"):
            for side, word in (("early", "before"), ("late", "after")):
                slack, corner, (check, start, end), path = tolerated[(mode, side)]
                if slack < 0:
                    raise Failure(f"{mode}: {check} from {start} to {end} fails at the {corner} corner with aligned clocks")
                lines.append(f"{mode}: axi_clk up to {slack:.1f} ps {word} clk, bound by {check} from {start} to {end}"
                             f" at the {corner} corner ({path})")

        lines.append("")
        lines.append("Least low pulse on each reset pin, in ps, from the synchronizers' asynchronous pins:")
        lines.append(f"{'port':10} {'mode':6} {'corner':6} {'fall':>7} {'rise':>7} {'width':>7} {'least':>7}  pin")
        worst = {}
        for (mode, corner), (_, pulses) in reports.items():
            for port, pin, fall, rise, width, least in pulses:
                lines.append(f"{port:10} {mode:6} {corner:6} {fall:7.1f} {rise:7.1f} {width:7.1f} {least:7.1f}  {pin}")
                if port not in worst or least > worst[port][0]:
                    worst[port] = (least, mode, corner, pin)
        lines.append("")
        for port in RESETS:
            least, mode, corner, pin = worst[port]
            lines.append(f"{port}: at least {least:.1f} ps low at the pin, bound by {pin} ({mode}, {corner} corner)")
    except Failure as error:
        print("\n".join(lines))
        print(f"OFFSET FAIL: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    func_early, func_late = tolerated[("func", "early")][0], tolerated[("func", "late")][0]
    print(f"OFFSET PASS: func axi_clk from {func_early:.1f} ps before to {func_late:.1f} ps after clk;"
          f" rst_n {worst['rst_n'][0]:.1f} ps, axi_rst_n {worst['axi_rst_n'][0]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
