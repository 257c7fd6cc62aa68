#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff_800_logs
source scripts/steps.sh

# passes only on the verdict SIGNOFF PASS
signed_off() {
  local output
  output=$(signoff run "$@" 2>&1)
  echo "$output"
  tail -1 <<< "$output" | grep -q "^SIGNOFF PASS"
}

timed() {
  flock "$step_logs/timing.lock" make "$@"
}

# LAYOUTS OF RELEASES 1.0 AND 1.1
step kit make kit
step layout-way make gds-way
step views-way make abstract-way
step layout-top make gds-top
step eco-layout make eco-layout eco-gds

# OWN CHECKS THAT NEED ONLY THE LAYOUTS
layout_checks() {
  step targets-way make check-way
  step targets-top make check-top
  step equiv-way make equiv-way
  step vt-final make vt-final
  step scan-shift make scan-sim
  step four-state make xcheck
  step eco-check make eco-check
  step eco-frozen-check make eco-frozen-check
  step eco-targets make eco-targets
  step eco-vt make eco-vt
  step eco-scan-shift make scan-sim-eco
  step eco-four-state make eco-xcheck
  step eco-release-bench make gate-bench
  step eco-check-bad must_fail "eco_check: FAIL" make eco-check-bad
  step eco-release-bench-bad make gate-bench-bad
  step scan-shift-bad make scan-sim-bad
  step handoff-sdc-bad must_fail "HANDOFF FAIL: .*port 'no_such_port' not found" make handoff-check HANDOFF_DIR=build/handoff_bad/sdc
  step handoff-lib-bad must_fail "HANDOFF FAIL: .*fakeram_256x128.lib.*syntax error" make handoff-check HANDOFF_DIR=build/handoff_bad/liberty
}
chain layout layout_checks

# SIGN-OFF RUNS AND THE CHECKS THAT READ THEIR EXTRACTION
release_timing_checks() {
  step flat-timing timed flat-timing
  step handoff timed handoff
  step handoff-check timed handoff-check
  step flat-timing-bad timed flat-timing-bad
}

eco_timing_checks() {
  step eco-flat-timing timed eco-flat-timing
  step eco-handoff timed handoff HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work HANDOFF_TOP_DIR=build/eco FLAT_DIR=build/eco/flat
  step eco-handoff-check timed handoff-check HANDOFF_DIR=build/handoff_eco
}

step signoff-way signed_off signoff/btb_way.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way
step signoff-top signed_off signoff/btb_top.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top
chain release-timing release_timing_checks
step signoff-eco signed_off signoff/btb_top_eco.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top-eco
chain eco-timing eco_timing_checks

after_chains
summary
