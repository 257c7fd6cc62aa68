"""Break a layout's cells down by the step that put them in, from their instance names."""
import argparse
import collections
import re
import sys

# Instance-name prefixes of the flow's steps, in the order of the table.
# Cells of other names come from synthesis (scan flops keep the names of the
# flops that they replaced).
STEPS = [
    ("taps and end caps", ("TAP_", "PHY_EDGE_")),
    ("fill and decap", ("FILLER", "DECAP")),
    ("port buffers", ("input", "output")),
    ("clock tree", ("clkbuf", "clkload", "axi_clk_delay")),
    ("electrical repair", ("load_slew", "max_length", "max_cap", "fanout", "split", "wire")),
    ("setup repair", ("rebuffer", "remap")),
    ("hold repair", ("hold",)),
]
SYNTHESIS = "synthesis"
PHYSICAL = ("taps and end caps", "fill and decap")


def components(text):
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.MULTILINE)


def step_of(name, master):
    if master.startswith(("fakeram", "btb_way")):
        return None
    for step, prefixes in STEPS:
        for prefix in prefixes:
            rest = name[len(prefix):]
            if name.startswith(prefix) and (prefix.endswith("_") or re.match(r"(\d|_|$)", rest)):
                return step
    return SYNTHESIS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    cells = components(open(args.def_file).read())
    if not cells:
        sys.exit(f"no components in {args.def_file}")
    counts = collections.Counter()
    for name, master in cells:
        step = step_of(name, master)
        if step:
            counts[step] += 1

    order = [SYNTHESIS] + [step for step, _ in STEPS]
    standard = sum(counts[step] for step in order if step not in PHYSICAL)
    print(f"file                 {args.def_file}")
    for step in order:
        if step not in PHYSICAL:
            print(f"{step:20s} {counts[step]:7d}")
    print(f"{'placed logic':20s} {standard:7d}")
    for step in PHYSICAL:
        print(f"{step:20s} {counts[step]:7d}")


if __name__ == "__main__":
    main()
