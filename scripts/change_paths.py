"""Lists and tables of the paths that a metal-only change touches.

lists:  the released nets that the change cuts or joins, the released pins
        that it moves and its edited clock nets, from the connection
        stage's pin list.
table:  the slack before and after the change at SS (setup) and FF (hold),
        and the clock arrival at every sink of the edited clock nets.
"""

import argparse
import sys


def command_lists(args):
    nets, pins, clocks = [], [], []
    with open(args.pins) as stream:
        if not stream.readline().startswith("instance"):
            sys.exit("paths: no header in the pin list")
        for line in stream:
            inst, pin, old, new, *_ = line.rstrip("\n").split("\t")
            for net in (old, new):
                if net == "-" or net.startswith(("eco_", "spare_")):
                    continue
                target = clocks if "clknet" in net else nets
                if net not in target:
                    target.append(net)
            if not inst.startswith("spare_"):
                pins.append(f"{inst}/{pin}")
    print({"nets": " ".join(nets), "pins": " ".join(pins), "clocks": " ".join(clocks)}[args.kind])


def read(path):
    rows = {}
    with open(path) as stream:
        if not stream.readline().startswith("kind"):
            sys.exit(f"paths: {path} has no header")
        for line in stream:
            kind, name, point, late, early = line.rstrip("\n").split("\t")
            if late == "missing" and kind != "pin":
                sys.exit(f"paths: {path}: no {kind} {name}")
            rows[(kind, name, point if kind != "pin" else "")] = (late, early)
    return rows


def command_table(args):
    slow_before, fast_before = read(args.slow_before), read(args.fast_before)
    slow_after, fast_after = read(args.slow_after), read(args.fast_after)
    keys = list(dict.fromkeys(list(slow_before) + list(slow_after)))
    with open(args.out, "w") as handle:
        handle.write("kind\tobject\tpoint\tSS setup before\tSS setup after\tFF hold before\tFF hold after\n")
        for key in keys:
            if key[0] == "clock":
                continue
            values = [slow_before.get(key, ("-",))[0], slow_after.get(key, ("-",))[0],
                      fast_before.get(key, ("-", "-"))[1], fast_after.get(key, ("-", "-"))[1]]
            handle.write("\t".join(key + tuple(values)) + "\n")
        handle.write("kind\tnet\tsink\tSS late arrival before\tSS late arrival after\tFF early arrival before\tFF early arrival after\n")
        for key in keys:
            if key[0] != "clock":
                continue
            values = [slow_before.get(key, ("-",))[0], slow_after.get(key, ("-",))[0],
                      fast_before.get(key, ("-", "-"))[1], fast_after.get(key, ("-", "-"))[1]]
            handle.write("\t".join(key + tuple(values)) + "\n")
    print(f"paths: {len(keys)} rows in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    lists = sub.add_parser("lists")
    lists.add_argument("--pins", required=True)
    lists.add_argument("kind", choices=["nets", "pins", "clocks"])
    table = sub.add_parser("table")
    for name in ("slow-before", "fast-before", "slow-after", "fast-after", "out"):
        table.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    {"lists": command_lists, "table": command_table}[args.command](args)


if __name__ == "__main__":
    main()
