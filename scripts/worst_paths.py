"""Summarize the worst paths of timing reports: start, end, the stage that bounds each path, and slack."""
import argparse
import re
import sys

# Pipeline stage of a path, from the names at its ends, first match wins.
# Each entry: (stage, start pattern, end pattern). Paths inside one way are
# named as in the partition.
STAGES = [
    ("reset pin to the ready outputs", r"^(rst_n|axi_rst_n)$", r"_ready$"),
    ("reset pin to a register", r"^(rst_n|axi_rst_n)$", r""),
    ("scan shift", r"scan_in|scan_en", r""),
    ("way return into L5", r"^u_way\d($|/ret_)", r""),
    ("top into the way", r"", r"^u_way\d"),
    ("lookup pins to L3", r"^lkp_", r""),
    ("update pins to the buffer", r"^(wu_|inv_req)", r""),
    ("tied way number", r"^way_id", r""),
    ("L4 tag compare and result", r"u_macro|l4_|lookup_", r"ret_"),
    ("L3 bank read into L4", r"lookup_addr_q|u_macro", r"l4_|lookup_row"),
    ("update buffer forwarding", r"u_pub\.", r"l4_|ret_"),
    ("update buffer", r"u_pub\.|update_", r"u_pub\.|u_macro"),
    ("fetch pins to L1", r"^fetch_", r""),
    ("L5 to the prediction pins", r"", r"^pred_"),
    ("update pins to the queue", r"^upd_", r""),
    ("statistics counters", r"", r"u_stats"),
    ("L1 into the direction table", r"u_fetch", r"u_dir_table"),
    ("fetch and prediction registers", r"u_predict|u_fetch", r""),
    ("update queue", r"u_update_queue", r""),
    ("direction table", r"u_dir_table", r""),
    ("control registers", r"u_csr|u_control|u_stats|^s_axi|axi_", r""),
]


def stage_of(start, end):
    inside = re.match(r"(u_way\d)/", start)
    if inside and end.startswith(inside.group(1) + "/"):
        start = start[len(inside.group(0)):]
        end = end[len(inside.group(0)):]
    for stage, start_pattern, end_pattern in STAGES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return stage
    return "other"


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if start and end and slack:
            yield start.group(1), end.group(1), float(slack.group(1))
        elif start:
            sys.exit(f"a path from {start.group(1)} has no endpoint or slack")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="LABEL=FILE, a timing report in ns, or LABEL=FILE@ps")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    print("Worst paths, written by scripts/worst_paths.py. Slack in ps.")
    for item in args.report:
        label, _, file = item.partition("=")
        file, _, unit = file.partition("@")
        scale = 1.0 if unit == "ps" else 1000.0
        found = sorted(paths(open(file).read()), key=lambda path: path[2])
        if not found:
            sys.exit(f"no path in {file}")
        print()
        print(f"{label} ({file})")
        for start, end, slack in found[: args.count]:
            print(f"  {slack * scale:+8.1f}  {stage_of(start, end):32s}  {start} -> {end}")


if __name__ == "__main__":
    main()
