#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sizing
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv"

# The update-heavy workload sends every update of the branch unit this many
# times in a row. Ten brings the port close to its limit of one update a
# cycle.
copies=10

build_bench() {
  local depth=$1
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module btb_tb -Itb -DBTB_PUB_ENTRIES="$depth" \
    --Mdir "$out/obj$depth" -o bench $models $rtl $bench > "$out/build$depth.log" 2>&1 \
    || { tail -20 "$out/build$depth.log" >&2; exit 1; }
}

run_bench() {
  local log=$1
  shift
  "$out/obj$depth/bench" "$@" +period_ns=1.25 > "$log" 2>&1 || true
  if grep -q '%Error\|BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    echo "the bench failed at depth $depth, see $log" >&2
    exit 1
  fi
}

figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1")
  if [ -z "$value" ]; then
    echo "no FIGURE $2 in $1" >&2
    exit 1
  fi
  echo "$value"
}

format="%-6s %7s %12s %8s %8s %8s %10s %18s %14s %14s %13s %16s\n"
printf "$format" depth cells holdoff_pct latency updates allocs stall_pct \
  heavy_holdoff_pct heavy_latency heavy_updates heavy_allocs heavy_stall_pct
for depth in 8 9 10 11 12 13 14; do
  # Each depth synthesizes into a folder of its own here, so the partition's
  # builds and their stamps stay as they are.
  make -s synth-way PUB_ENTRIES="$depth" THREADS=4 btb_way_DIR="$out/pub$depth" > "$out/synth$depth.log" 2>&1 \
    || { tail -20 "$out/synth$depth.log" >&2; exit 1; }
  cells=$(awk '/^standard cells/ {print $3; exit}' "$out/pub$depth/reports/synth_cells.txt")
  if [ -z "$cells" ]; then
    echo "no cell count in $out/pub$depth/reports/synth_cells.txt" >&2
    exit 1
  fi

  build_bench "$depth"
  run_bench "$out/workload$depth.log" +test=workload
  run_bench "$out/heavy$depth.log" +test=workload +update_copies=$copies

  # figures of both runs
  row=("$depth" "$cells")
  for log in "$out/workload$depth.log" "$out/heavy$depth.log"; do
    for name in holdoff_pct lookup_latency_cycles updates_per_cycle allocations_per_cycle update_stall_pct; do
      value=$(figure "$log" "$name")
      row+=("$value")
    done
  done
  printf "$format" "${row[@]}"
done | tee "$out/sizing.txt"
