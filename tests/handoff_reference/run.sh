#!/usr/bin/env bash
# The hand-off comparison's constraints from flat timing's reference
# register, on hand-written reports in the timer's format: flat's register
# in a way arrives at 412.4 ps early and 481.4 ps late, the top's own at
# 449.427 and 519.283. Input delays become numbers from flat's arrival,
# output delays on clk move by +37.027 (min) and +37.883 ps (max), the
# reset bound to the moved outputs by +37.883 ps, and axi_clk, whose
# register flat does not name, keeps its budgets. Two bad inputs must fail:
# a max delay that already names an endpoint, and two readings of the
# register's arrival that disagree.
set -uo pipefail
cd "$(dirname "$0")/../.."
case_dir=tests/handoff_reference
out=${HANDOFF_REFERENCE_OUT:-build/handoff_reference_test}
rm -rf "$out" && mkdir -p "$out"
failed=0

run() {
  python3 scripts/handoff_reference.py --arrivals $case_dir/arrivals.tsv --flat "$1" --sdc "$2" --out "$3"
}

if ! run $case_dir/flat $case_dir/constraints.sdc "$out/good.sdc" > "$out/good.log" 2>&1; then
  cat "$out/good.log"; echo "REFERENCE FAIL: the good case was refused"; failed=1
else
  cat "$out/good.log"
  while IFS= read -r line; do
    grep -qxF -- "$line" "$out/good.sdc" || { echo "REFERENCE FAIL: missing line: $line"; failed=1; }
  done <<'LINES'
set_input_delay -clock clk -max 881.400 $inputs
set_input_delay -clock clk -min 412.400 $inputs
set_output_delay {*}$core -max 485.883 [get_ports out_a]
set_output_delay {*}$core -min 37.027 [get_ports out_a]
set_output_delay {*}$core -max 537.883 [get_ports out_b]
set_output_delay {*}$core -min 37.027 [get_ports out_b]
set_output_delay {*}$register -max 1000 [get_ports out_c]
set_output_delay {*}$register -min 0 [get_ports out_c]
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 997.883 -ignore_clock_latency -from [get_ports rst_n] -to [concat [get_ports out_a] [get_ports out_b]]
LINES
  [ "$(grep -c . "$out/good.sdc")" -eq 13 ] || { echo "REFERENCE FAIL: $out/good.sdc has $(grep -c . "$out/good.sdc") lines, not 13"; failed=1; }
fi

bad() {
  local label=$1 pattern=$2; shift 2
  if run "$@" > "$out/$label.log" 2>&1; then
    echo "REFERENCE FAIL: the bad case $label passed"; failed=1
  elif ! grep -q -- "$pattern" "$out/$label.log"; then
    cat "$out/$label.log"; echo "REFERENCE FAIL: the bad case $label failed without '$pattern'"; failed=1
  else
    grep "HANDOFF FAIL" "$out/$label.log"; echo "REFERENCE PASS: the bad case $label fails"
  fi
}
bad bound "a max delay is bounded here only with -from" $case_dir/flat $case_dir/bad_bound.sdc "$out/bad_bound.sdc"
bad disagree "arrives at 481.4 and at 481.9 ps\|arrives at 481.9 and at 481.4 ps" $case_dir/flat_disagree $case_dir/constraints.sdc "$out/bad_disagree.sdc"

if [ $failed -ne 0 ]; then
  echo "REFERENCE FAIL"
  exit 1
fi
echo "REFERENCE PASS: the comparison's budgets count from flat's register, and both bad cases fail"
