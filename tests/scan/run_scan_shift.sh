#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${SCAN_OUT:-build/scan}
kit=${KIT:-build/kit/asap7}
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
cut_chain=${SCAN_CUT_CHAIN:-3}
mkdir -p "$out"

# newest layout of a level
netlist_of() {
  local level=$1
  if [ -f "build/$level/final.v" ]; then
    echo "build/$level/final.v"
  else
    echo "build/$level/3_place.v"
  fi
}

way_netlist=${WAY_NETLIST:-$(netlist_of btb_way)}
top_netlist=${TOP_NETLIST:-$(netlist_of btb_top)}

# CELL MODELS
# Written from the typical Liberty of both Vt flavours. The clock gate has no
# function there, so its model is in scan_models.sv with the SRAMs'.
cell_models() {
  local libs=() script="" lib
  for flavour in RVT LVT; do
    libs+=("$kit"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_nldm_*.lib.gz)
    libs+=("$kit"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_*.lib)
  done
  for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "scan: FAIL no Liberty $lib (make kit)"; return 1; }
    script+="read_liberty -ignore_miss_func $lib; "
  done
  TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
    || { echo "scan: FAIL the cell models were not written, see $out/cells.log"; return 1; }
}

# ONE LEVEL
# run_level NAME TOP CHAINS "CLOCKS" "TIES" NETLIST...
# The simulator reads the copies that the trace wrote, since the layout runs
# may rewrite the netlists meanwhile.
run_level() {
  local name=$1 top=$2 chains=$3 clocks=$4 ties=$5
  shift 5
  local dir=$out/$name start=$SECONDS copies=() netlist args=() verdict=PASS
  rm -rf "$dir"
  mkdir -p "$dir/netlist"
  for netlist in "$@"; do
    [ -f "$netlist" ] || { echo "SCAN FAIL $name: no netlist $netlist"; return 1; }
    copies+=("$dir/netlist/$(basename "$(dirname "$netlist")")_$(basename "$netlist")")
  done
  echo "scan: $name from $*"

  for clock in $clocks; do args+=(--clock "$clock"); done
  for tie in $ties; do args+=(--tie "$tie"); done
  python3 tests/scan/scan_chains.py trace --netlist "$@" --copy "${copies[@]}" \
    --models "$out/cells.v" tests/scan/scan_models.sv --top "$top" --chains "$chains" "${args[@]}" --out "$dir" \
    | tee "$dir/trace.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || verdict=FAIL
  if [ ! -f "$dir/chains.svh" ] || [ ! -f "${copies[-1]}" ]; then
    echo "SCAN FAIL $name: no chains traced"
    return 1
  fi

  # Unoptimised C++ halves the build, and the run takes under a second anyway.
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module scan_shift_tb -I"$dir" --Mdir "$dir/obj" -o scan_shift \
    -MAKEFLAGS "OPT_FAST=-O0" \
    "$out/cells.v" "$dir/stubs.v" tests/scan/scan_models.sv "${copies[@]}" tests/scan/scan_shift_tb.sv \
    > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "SCAN FAIL $name: the testbench did not build, see $dir/build.log"; return 1; }
  "$dir/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" > "$dir/sim.log" 2>&1
  local status=$?
  grep -v '^- ' "$dir/sim.log"
  if [ $status -ne 0 ] || ! grep -q "^SCAN PASS $top:" "$dir/sim.log" || grep -q '%Error' "$dir/sim.log"; then
    verdict=FAIL
  fi
  echo "SCAN $verdict $name ($(basename "$(dirname "$1")")/$(basename "$1")): $chains chains, $((SECONDS - start)) s"
  [ $verdict = PASS ]
}

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(way top)

cell_models || exit 1
failed=0
for level in "${levels[@]}"; do
  case $level in
    way)
      run_level btb_way btb_way 8 clk "rst_n=1'b1" "$way_netlist" || failed=$((failed + 1))
      ;;
    top)
      # The partition is a netlist of its own under the top.
      run_level btb_top btb_top 9 "clk axi_clk" "test_mode=1'b1 rst_n=1'b1 axi_rst_n=1'b1" \
        "$top_netlist" "$way_netlist" || failed=$((failed + 1))
      ;;
    bad)
      # One SI pin of chain $cut_chain tied low in a copy of the partition.
      mkdir -p "$out/cut"
      python3 tests/scan/scan_chains.py cut --netlist "$way_netlist" --models "$out/cells.v" tests/scan/scan_models.sv \
        --chain "$cut_chain" --out "$out/cut/final.v" || exit 2
      run_level btb_way_cut btb_way 8 clk "rst_n=1'b1" "$out/cut/final.v" || failed=$((failed + 1))
      ;;
    bad-top)
      # The same cut copy of the partition under all four ways of the top.
      mkdir -p "$out/cut"
      python3 tests/scan/scan_chains.py cut --netlist "$way_netlist" --models "$out/cells.v" tests/scan/scan_models.sv \
        --chain "$cut_chain" --out "$out/cut/final.v" || exit 2
      run_level btb_top_cut btb_top 9 "clk axi_clk" "test_mode=1'b1 rst_n=1'b1 axi_rst_n=1'b1" \
        "$top_netlist" "$out/cut/final.v" || failed=$((failed + 1))
      ;;
    *)
      echo "scan: unknown level $level (way, top, bad or bad-top)"
      exit 2
      ;;
  esac
done
[ $failed -eq 0 ]
