#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff_logs
source scripts/steps.sh

# passes only on the verdict SIGNOFF PASS
signed_off() {
  local output
  output=$(signoff run "$@" 2>&1)
  echo "$output"
  tail -1 <<< "$output" | grep -q "^SIGNOFF PASS"
}

# CHAINS BESIDE THE SIGN-OFF RUNS
# The sign-off runs take eight threads and go one at a time. Each chain of
# own checks runs beside them, at four threads or fewer, once the layouts or
# the sign-off run that it reads exist. A chain runs its steps in order in a
# subshell, and after_chains adds their counts to the summary.
# Only the layout chain's targets reach the content stamps of the layouts,
# and its steps run in order. The timing chains read the sign-off runs'
# extraction and take turns, so that one flat timing runs at a time.
timed() {
  flock "$step_logs/timing.lock" make "$@"
}

# LAYOUTS
# Releases 1.0 and 1.1 as released, then the 1 GHz grade, whose top's
# [frozen] table compares its pins with the routed top of release 1.1.
step layout-way make gds-way
step views-way make abstract-way
step layout-top make gds-top
step eco-layout make eco-layout eco-gds
step grade-sources make grade-src
step layout-way1g make gds-way1g
step views-way1g make abstract-way1g
step layout-top1g make gds-top1g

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
  step targets-1g make grade-targets
  step equiv-way1g make equiv-way1g
  step vt-1g make grade-vt
  step scan-shift-1g make grade-scan-sim
  step four-state-1g make grade-xcheck
  step eco-check-bad must_fail "eco_check: FAIL" make eco-check-bad
  step eco-release-bench-bad make gate-bench-bad
  step scan-shift-bad make scan-sim-bad
  step targets-1g-bad make grade-targets-bad
  step vt-1g-bad make grade-vt-bad
  step four-state-1g-bad make grade-xcheck-bad
  step scan-shift-1g-bad make grade-scan-sim-bad
  step handoff-sdc-bad must_fail "HANDOFF FAIL: .*port 'no_such_port' not found" make handoff-check HANDOFF_DIR=build/handoff_bad/sdc
  step handoff-lib-bad must_fail "HANDOFF FAIL: .*fakeram_256x128.lib.*syntax error" make handoff-check HANDOFF_DIR=build/handoff_bad/liberty
}
chain layout layout_checks

# SIGN-OFF RUNS AND THE CHECKS THAT READ THEIR EXTRACTION
# SIGNOFF_FLAGS passes more flags to every run, such as --record or
# --release. The grade's top needs its partition's verdict, and each flat
# timing and hand-off reads the extraction of the sign-off runs before it.
grade_timing_checks() {
  step flat-timing-1g timed -j 2 grade-flat-timing
  step flat-timing-1g-committed timed -j 2 grade-flat-committed
  step handoff-1g timed grade-handoff
  step handoff-check-1g timed grade-handoff-check
  step flat-timing-1g-bad timed grade-flat-timing-bad
  step handoff-check-1g-bad timed grade-handoff-check-bad
}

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

step signoff-way1g signed_off signoff/btb_way_1ghz.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way_1ghz
step signoff-top1g signed_off signoff/btb_top_1ghz.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top_1ghz
chain grade-timing grade_timing_checks
step signoff-way signed_off signoff/btb_way.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way
step signoff-top signed_off signoff/btb_top.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top
chain release-timing release_timing_checks
step signoff-eco signed_off signoff/btb_top_eco.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top-eco
chain eco-timing eco_timing_checks

after_chains
summary
