"""Count the cells of a netlist (.v) or layout (.def) by kind and threshold flavour."""
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(text):
    section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.MULTILINE)


def masters_of_verilog(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.DOTALL)
    if not module:
        sys.exit(f"module {top} not found")
    statements = module.group(1).split(";")
    masters = []
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement, re.DOTALL)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "logic", "module"):
            masters.append(match.group(1))
    return masters


def kind_of(master):
    if master.startswith(PHYSICAL):
        return "physical"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("--top", help="module to count in a netlist")
    args = parser.parse_args()

    text = open(args.file).read()
    masters = masters_of_def(text) if args.file.endswith(".def") else masters_of_verilog(text, args.top)

    by_kind = collections.Counter()
    by_flavour = collections.Counter()
    for master in masters:
        kind = kind_of(master)
        by_kind[kind] += 1
        if kind in ("logic", "flop", "clock gate"):
            match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            by_flavour[FLAVOURS[match.group(1)] if match else "other"] += 1

    standard = sum(by_kind[kind] for kind in ("logic", "flop", "clock gate"))
    print(f"file            {args.file}")
    print(f"standard cells  {standard}")
    for kind in ("logic", "flop", "clock gate", "macro", "physical"):
        print(f"  {kind:14}{by_kind[kind]}")
    print("standard cells by flavour")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM", "other"):
        share = 100.0 * by_flavour[flavour] / standard if standard else 0.0
        print(f"  {flavour:14}{by_flavour[flavour]:8} {share:6.1f}%")
    if by_flavour["SLVT"]:
        sys.exit("SLVT cells found")


if __name__ == "__main__":
    main()
