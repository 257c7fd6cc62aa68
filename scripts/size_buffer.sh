#!/usr/bin/env bash
# Sizing of the pending-update buffer: synthesized cells of the partition and
# the workload's hold-off rate for every depth from 8 to 14.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sizing
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv"

build_bench() {
  local depth=$1
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module btb_tb -Itb -DBTB_PUB_ENTRIES="$depth" \
    --Mdir "$out/obj$depth" -o bench $models $rtl $bench > "$out/build$depth.log" 2>&1
}

printf "%-8s %10s %12s %12s\n" depth cells holdoff_pct latency
for depth in 8 9 10 11 12 13 14; do
  make -s synth-way PUB_ENTRIES="$depth" > "$out/synth$depth.log" 2>&1
  cells=$(awk '/^standard cells/ {print $3; exit}' "build/btb_way/pub$depth/reports/synth_cells.txt")
  build_bench "$depth"
  "$out/obj$depth/bench" +test=workload +period_ns=1.25 > "$out/workload$depth.log" 2>&1 || true
  # STATUS reports the depth, which the bench holds to the specified 12, so
  # only those reads may fail at other depths
  if grep "BENCH ERROR" "$out/workload$depth.log" | grep -qv "STATUS reads"; then
    echo "workload failed at depth $depth"
    exit 1
  fi
  holdoff=$(awk '/^FIGURE holdoff_pct/ {print $3}' "$out/workload$depth.log")
  latency=$(awk '/^FIGURE lookup_latency_cycles/ {print $3}' "$out/workload$depth.log")
  printf "%-8s %10s %12s %12s\n" "$depth" "$cells" "$holdoff" "$latency"
done | tee "$out/sizing.txt"
