#!/usr/bin/env python3
import argparse
import json
import sys

STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr",
}
LATCH_CELLS = {"$dlatch", "$adlatch", "$dlatchsr"}


# FILE LIST

def write_files(args):
    design = json.load(open(args.design))
    for folder in design["bench"]["inc"]:
        print(f"-I{folder}")
    for path in args.models + design["files"] + design["bench"]["files"]:
        print(path)


# REGISTERS AND PINS OF THE NETLIST

def source_file(attributes):
    return attributes.get("src", "").split(":")[0]


def hdl_index(net, index):
    if net.get("upto"):
        return net.get("offset", 0) + len(net["bits"]) - 1 - index
    return net.get("offset", 0) + index


def depth(name):
    return name.count(".")


def write_signals(args):
    netlist = json.load(open(args.netlist))
    module = netlist["modules"][args.top]
    excluded = set(args.exclude_src)

    # public names of each bit, deepest scope first
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, hdl_index(net, index)))
    for aliases in names.values():
        aliases.sort(key=lambda alias: (-depth(alias[0]), -len(alias[0]), alias[0]))

    registers = {}
    latches = set()
    unnamed = 0
    for cell in module["cells"].values():
        if cell["type"] not in STATE_CELLS or source_file(cell["attributes"]) in excluded:
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            if bit not in names:
                unnamed += 1
                continue
            name, index = names[bit][0]
            registers.setdefault(name, set()).add(index)
            if cell["type"] in LATCH_CELLS:
                latches.add(name)

    signals = []
    for name in sorted(registers):
        net = module["netnames"][name]
        signals.append({
            "name": name,
            "kind": "latch" if name in latches else "register",
            "width": len(net["bits"]),
            "bits": sorted(registers[name]),
        })

    # arrays written by the RTL itself, word by word
    for name, memory in sorted(module.get("memories", {}).items()):
        if source_file(memory["attributes"]) in excluded:
            continue
        signals.append({
            "name": name,
            "kind": "memory",
            "width": memory["width"],
            "words": list(range(memory["start_offset"], memory["start_offset"] + memory["size"])),
        })

    for name, port in sorted(module["ports"].items()):
        if port["direction"] == "output":
            net = module["netnames"][name]
            signals.append({
                "name": name,
                "kind": "pin",
                "width": len(net["bits"]),
                "bits": [hdl_index(net, index) for index in range(len(net["bits"]))],
            })

    if unnamed:
        sys.exit(f"IDLE READ FAIL: {unnamed} register bits have no public name")
    json.dump(signals, open(args.out, "w"), indent=1)


# VALUE CHANGE DUMP

def read_vcd(path, wanted_prefix):
    """Header and the value changes of every variable under wanted_prefix."""
    variables = {}
    changes = {}
    scope = []
    timescale_ps = None
    end_time = 0
    time = 0
    with open(path) as dump:
        header = True
        timescale_text = ""
        in_timescale = False
        for line in dump:
            if header:
                words = line.split()
                if not words:
                    continue
                if in_timescale:
                    if words[0] == "$end":
                        in_timescale = False
                    else:
                        timescale_text += " ".join(words)
                    continue
                if words[0] == "$timescale":
                    rest = [word for word in words[1:] if word != "$end"]
                    timescale_text = "".join(rest)
                    in_timescale = "$end" not in words
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, reference = int(words[2]), words[3], words[4]
                    msb, lsb = width - 1, 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        msb = int(bounds[0])
                        lsb = int(bounds[-1])
                    full = ".".join(scope + [reference])
                    if full.startswith(wanted_prefix):
                        variables[full] = (code, width, msb, lsb)
                        changes.setdefault(code, [])
                elif words[0] == "$enddefinitions":
                    header = False
                    timescale_ps = parse_timescale(timescale_text)
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
                end_time = time
            elif first in "bB":
                value, code = line[1:].split()
                if code in changes:
                    changes[code].append((time, value.lower()))
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in changes:
                    changes[code].append((time, first.lower()))
    return variables, changes, timescale_ps, end_time


def parse_timescale(text):
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    number = "".join(ch for ch in text if ch.isdigit())
    unit = text[len(number):].strip()
    return int(number or 1) * units[unit]


def extend(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


class Trace:
    """One signal of one run as a list of (time, bit string, most significant first)."""

    def __init__(self, parts, changes):
        self.parts = parts
        self.width = sum(part[1] for part in parts)
        self.points = self.merge([changes[code] for code, _, _, _ in parts])

    def merge(self, lists):
        times = sorted({time for changes in lists for time, _ in changes})
        current = ["x" * width for _, width, _, _ in self.parts]
        positions = [0] * len(lists)
        points = []
        for time in times:
            for part, changes in enumerate(lists):
                while positions[part] < len(changes) and changes[positions[part]][0] == time:
                    current[part] = extend(changes[positions[part]][1], self.parts[part][1])
                    positions[part] += 1
            points.append((time, "".join(current)))
        return points


def locate(signal, variables, prefix):
    """The dump's variables that hold a netlist signal, as parts of one bit string."""
    name = prefix + signal["name"]
    if signal["kind"] != "memory" and name in variables:
        return [variables[name]]
    if signal["kind"] == "memory":
        words = signal["words"]
    else:
        words = []
        while f"{name}[{len(words)}]" in variables:
            words.append(len(words))
    if not words or any(f"{name}[{word}]" not in variables for word in words):
        return None
    parts = [variables[f"{name}[{word}]"] for word in words]
    if sum(part[1] for part in parts) != signal["width"] * (len(words) if signal["kind"] == "memory" else 1):
        return None
    return parts


def string_positions(signal, parts):
    """Positions in the bit string of the signal's state bits."""
    total = sum(part[1] for part in parts)
    if len(parts) > 1 or signal["kind"] == "memory":
        if signal["kind"] != "memory" and len(signal["bits"]) != signal["width"]:
            return None
        return list(range(total))
    _, width, msb, lsb = parts[0]
    positions = [abs(bit - msb) for bit in signal["bits"]]
    if abs(msb - lsb) + 1 != width or any(position >= width or not min(msb, lsb) <= bit <= max(msb, lsb)
                                          for position, bit in zip(positions, signal["bits"])):
        return None
    return sorted(positions)


def value_at(points, time, start):
    """Value at time, and the index to start the next search from."""
    index = start
    while index + 1 < len(points) and points[index + 1][0] <= time:
        index += 1
    if not points or points[index][0] > time:
        return None, index
    return points[index][1], index


def first_rise_of_all(traces, after=0):
    """First time at which every one of the traces is 1, after each has been 0."""
    seen_low = [False] * len(traces)
    times = sorted({time for trace in traces for time, _ in trace.points})
    cursors = [0] * len(traces)
    for time in times:
        values = []
        for number, trace in enumerate(traces):
            value, cursors[number] = value_at(trace.points, time, cursors[number])
            values.append(value)
            if value == "0":
                seen_low[number] = True
        if all(seen_low) and all(value == "1" for value in values) and time >= after:
            return time
    return None


def compare(args):
    signals = json.load(open(args.signals))
    prefix = args.scope + "."
    kit_variables, kit_changes, timescale_ps, kit_end = read_vcd(args.kit_vcd, args.bench + ".")
    held_variables, held_changes, _, held_end = read_vcd(args.held_vcd, args.bench + ".")
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    def ns(time):
        return f"{time * timescale_ps / 1000:.3f} ns"

    problems = []

    # BENCH RESULTS
    for label, log in (("kit", args.kit_log), ("held", args.held_log)):
        lines = [line.strip() for line in open(log)]
        if "BENCH PASS" not in lines:
            problems.append(f"the {label} run of the bench did not pass ({log})")

    # RESET AND CYCLES
    reset_traces = []
    for name in args.reset:
        parts = locate({"name": name, "kind": "pin"}, kit_variables, prefix)
        if parts is None:
            sys.exit(f"IDLE READ FAIL: {prefix}{name} is not in {args.kit_vcd}")
        reset_traces.append(Trace(parts, kit_changes))
    start = first_rise_of_all(reset_traces)
    if start is None:
        sys.exit("IDLE READ FAIL: the resets are never released")
    end = min(kit_end, held_end)
    if kit_end != held_end:
        problems.append(f"the kit run ends at {ns(kit_end)}, the held run at {ns(held_end)}")
    clock_parts = locate({"name": args.clock, "kind": "pin"}, kit_variables, prefix)
    if clock_parts is None:
        sys.exit(f"IDLE READ FAIL: {prefix}{args.clock} is not in {args.kit_vcd}")
    clock = Trace(clock_parts, kit_changes)
    cycles = sum(1 for (time, value), (_, before) in zip(clock.points[1:], clock.points)
                 if value == "1" and before == "0" and start < time <= end)

    # SIGNAL BY SIGNAL
    counts = {"register": [0, 0], "latch": [0, 0], "memory": [0, 0], "pin": [0, 0]}
    both_unknown = {}
    unknown_at_end = 0
    failures = []
    for signal in signals:
        kit_parts = locate(signal, kit_variables, prefix)
        held_parts = locate(signal, held_variables, prefix)
        if kit_parts is None or held_parts is None:
            sys.exit(f"IDLE READ FAIL: {prefix}{signal['name']} is not in the dumps")
        positions = string_positions(signal, kit_parts)
        if positions is None:
            sys.exit(f"IDLE READ FAIL: the state bits of {prefix}{signal['name']} do not map onto the dump")
        counts[signal["kind"]][0] += 1
        counts[signal["kind"]][1] += len(positions)
        kit = Trace(kit_parts, kit_changes)
        held = Trace(held_parts, held_changes)
        full = len(positions) == kit.width

        times = sorted({time for time, _ in kit.points + held.points if start <= time <= end} | {start})
        kit_cursor = held_cursor = 0
        both = set()
        failure = None
        last_equal = None
        for time in times:
            kit_value, kit_cursor = value_at(kit.points, time, kit_cursor)
            held_value, held_cursor = value_at(held.points, time, held_cursor)
            kit_value = kit_value or "x" * kit.width
            held_value = held_value or "x" * held.width
            if kit_value == held_value:
                if kit_value == last_equal:
                    continue
                last_equal = kit_value
                if "x" not in kit_value and "z" not in kit_value:
                    continue
            selected = range(kit.width) if full else positions
            unknown = [p for p in selected if kit_value[p] in "xz" and held_value[p] in "01"]
            differ = [p for p in selected if kit_value[p] != held_value[p] and p not in unknown]
            both.update(p for p in selected if kit_value[p] in "xz" and held_value[p] in "xz")
            if (unknown or differ) and failure is None:
                failure = (time, "unknown in the kit run" if unknown else "different",
                           unknown or differ, kit_value, held_value)
        if both:
            both_unknown[signal["name"]] = len(both)
            final = kit.points[-1][1] if kit.points else "x" * kit.width
            unknown_at_end += sum(1 for p in (range(kit.width) if full else positions) if final[p] in "xz")
        if failure:
            failures.append((failure[0], signal, failure))

    # REPORT
    say(f"IDLE READ compared {counts['register'][0]} registers ({counts['register'][1]} bits), "
        f"{counts['latch'][0]} latches ({counts['latch'][1]} bits), "
        f"{counts['memory'][0]} register arrays ({counts['memory'][1]} bits) "
        f"and {counts['pin'][0]} output pins ({counts['pin'][1]} bits)")
    say(f"IDLE READ from the release of {' and '.join(args.reset)} at {ns(start)} to {ns(end)}, "
        f"{cycles} cycles of {args.clock}")
    say(f"IDLE READ unknown in both runs: {len(both_unknown)} signals ({sum(both_unknown.values())} bits) "
        f"at some time, {unknown_at_end} bits still unknown at the end")
    for name in sorted(both_unknown)[:args.list]:
        say(f"  both unknown: {name} ({both_unknown[name]} bits)")
    if len(both_unknown) > args.list:
        say(f"  both unknown: {len(both_unknown) - args.list} more")

    failures.sort(key=lambda failure: (failure[0], failure[1]["name"]))
    for time, signal, (_, reason, bad, kit_value, held_value) in failures[:args.list]:
        kind = "pin" if signal["kind"] == "pin" else "register"
        say(f"IDLE READ FAIL {ns(time)}: {kind} {prefix}{signal['name']} is {reason} "
            f"({len(bad)} of {len(kit_value)} bits), kit {shorten(kit_value)} held {shorten(held_value)}")
    if len(failures) > args.list:
        say(f"IDLE READ FAIL and {len(failures) - args.list} more signals")
    if not counts["register"][0] or not counts["pin"][0] or not cycles:
        problems.append("nothing was compared")
    for problem in problems:
        say(f"IDLE READ FAIL: {problem}")
    if failures or problems:
        say(f"IDLE READ FAIL: {len(failures)} registers or pins see an idle SRAM read")
        sys.exit(1)
    say("IDLE READ PASS: no unknown from an SRAM read reaches a register or an output pin")


def shorten(value):
    return value if len(value) <= 24 else f"{value[:24]}...({len(value)} bits)"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("design")
    files.add_argument("models", nargs="+")
    files.set_defaults(run=write_files)

    signals = commands.add_parser("signals")
    signals.add_argument("netlist")
    signals.add_argument("out")
    signals.add_argument("--top", required=True)
    signals.add_argument("--exclude-src", action="append", default=[])
    signals.set_defaults(run=write_signals)

    check = commands.add_parser("compare")
    check.add_argument("signals")
    check.add_argument("kit_vcd")
    check.add_argument("held_vcd")
    check.add_argument("--kit-log", required=True)
    check.add_argument("--held-log", required=True)
    check.add_argument("--bench", default="btb_tb")
    check.add_argument("--scope", default="btb_tb.dut")
    check.add_argument("--clock", default="clk")
    check.add_argument("--reset", action="append", default=[])
    check.add_argument("--report", required=True)
    check.add_argument("--list", type=int, default=10)
    check.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
