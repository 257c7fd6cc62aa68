#!/usr/bin/env bash
# Build the testbench with Verilator and run the named tests (all runs of design.json when none are named).
# Set BENCH_SIM=other to run it in the simulator named by SIM_RUN in tools/tools.mk instead, and DESIGN_JSON to
# take the sources and runs from another design file (eco/design.json for release 1.1).
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${BENCH_OUT:-build/tb}
failed=0
mkdir -p "$out"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
include=$(python3 -c 'import json, sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv"

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
else
  runs=("$@")
fi

if [ "${BENCH_SIM:-verilator}" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module btb_tb $include --Mdir "$out/obj" -o bench \
    $models $rtl $bench > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr -c 'a-zA-Z0-9=\n' '_')
    # shellcheck disable=SC2086
    "$out/obj/bench" $run +period_ns=$period > "$out/$name.log" 2>&1 || true
    if ! grep -q '%Error\|BENCH FAIL' "$out/$name.log" && [ "$(grep -v '^- \|^FIGURE ' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
      echo "PASS $run"
    else
      echo "FAIL $run"
      failed=$((failed + 1))
    fi
  done
else
  sim_run=$(sed -n 's/^SIM_RUN = //p' tools/tools.mk | sed "s/\$(SIM)/$(sed -n 's/^SIM := //p' tools/tools.mk)/")
  printf '%s\n' $models $rtl $bench > "$out/files.f"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr -c 'a-zA-Z0-9=\n' '_')
    # shellcheck disable=SC2086
    if $sim_run -f "$out/files.f" $include --top btb_tb $run +period_ns=$period > "$out/sim_$name.log" 2>&1 \
        && grep -qx "BENCH PASS" "$out/sim_$name.log"; then
      echo "PASS $run"
    else
      echo "FAIL $run"
      failed=$((failed + 1))
    fi
  done
fi
[ "$failed" -eq 0 ]
