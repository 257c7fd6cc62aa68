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

# The flat timings read the sign-off runs' extraction and take turns, so that
# one runs at a time.
timed() {
  flock "$step_logs/timing.lock" make "$@"
}

# LAYOUTS
# The kit copy comes first, since the chains would each start one. Releases
# 1.0 and 1.1, and release 2.0, are rebuilt in chains of their own and
# compared with run 31's files. Release 2.1 is laid out meanwhile and
# compared with run 40's, and release 2.4's top is laid out on its
# partition. Release 2.2's metal-only change and release 2.3's top are not
# rebuilt here (README, Releases). Every layout runs at the pinned thread count, on which its
# result depends.
releases_1x_layouts() {
  step layout-way make gds-way
  step views-way make abstract-way
  step layout-top make gds-top
  step eco-layout make eco-layout eco-gds
  step rebuild-1x $PYTHON_EXE scripts/release_hashes.py --build build --record runs/release_hashes.tsv --releases 1.0 1.1
  step rebuild-bad must_fail "REBUILD FAIL 1.1 eco/final.gds: geometry hash" make rebuild-check-bad
}

release_20_layouts() {
  step grade-sources make grade-src
  step layout-way1g make gds-way1g
  step views-way1g make abstract-way1g
  step layout-top1g make gds-top1g
  step rebuild-2.0 $PYTHON_EXE scripts/release_hashes.py --build build --record runs/release_hashes.tsv --releases 2.0
}

step kit make kit
chain releases-1x releases_1x_layouts
chain release-2.0 release_20_layouts
step lp-sources make lp-grade-src
step layout-waylp make lp-gds-way1g
step views-waylp make lp-abstract-way1g
step layout-toplp make lp-gds-top1g
step rebuild-2.1 $PYTHON_EXE scripts/release_hashes.py --build build --record runs/release_hashes.tsv --releases 2.1
step r24-sources make r24-grade-src
step layout-topr24 make r24-gds-top1g
join_chain release-2.0

# OWN CHECKS THAT NEED ONLY THE LAYOUTS
# Release 2.0's layouts equal run 31's, whose own checks passed on them, so
# only the quick ones run again here. Releases 2.1 and 2.4 get every check.
layout_checks() {
  step targets-1g make grade-targets
  step vt-1g make grade-vt
  step equiv-way1g make equiv-way1g
  step targets-lp make lp-grade-targets
  step targets-lp-bad make lp-grade-targets-bad
  step equiv-waylp make lp-equiv-way1g
  step equiv-waylp-bad make lp-equiv-way1g-bad
  step vt-lp make lp-grade-vt
  step vt-lp-bad make lp-grade-vt-bad
  step spares-lp make lp-grade-spare-check
  step spares-lp-bad make lp-grade-spare-check-bad
  step scan-shift-lp make lp-grade-scan-sim
  step scan-shift-lp-bad make lp-grade-scan-sim-bad
  step four-state-lp make lp-grade-xcheck
  step four-state-lp-bad make lp-grade-xcheck-bad
  step idle-read make idle-read-check
  step idle-read-bad make idle-read-check-bad
  step rtl-equiv-lp make lp-equiv
  step rtl-equiv-lp-bad make lp-equiv-bad
  step targets-r24 make r24-grade-targets
  step vt-r24 make r24-grade-vt
  step spares-r24 make r24-grade-spare-check
  step scan-shift-r24 make r24-grade-scan-sim
  step scan-shift-r24-bad make r24-grade-scan-sim-bad
  step four-state-r24 make r24-grade-xcheck
  step four-state-r24-bad make r24-grade-xcheck-bad
}
chain layout layout_checks

# SIGN-OFF RUNS
# The two partitions side by side, then the three tops, since a top takes
# its partition's verdict. Release 2.4's top stands on release 2.1's
# partition. SIGNOFF_FLAGS passes more flags to every run, such as --record
# or --release.
chain signoff-way1g step signoff-way1g signed_off signoff/btb_way_1ghz.toml -j 6 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way_1ghz
step signoff-waylp signed_off signoff/btb_way_lp.toml -j 6 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way_lp
join_chain signoff-way1g
chain signoff-top1g step signoff-top1g signed_off signoff/btb_top_1ghz.toml -j 5 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top_1ghz
chain signoff-topr24 step signoff-topr24 signed_off signoff/btb_top_r24.toml -j 5 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top_r24
step signoff-toplp signed_off signoff/btb_top_lp.toml -j 5 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top_lp
join_chain signoff-top1g
join_chain signoff-topr24

# CHECKS THAT READ THE EXTRACTION OF RELEASE 2.1
lp_timing_checks() {
  step flat-timing-lp timed -j 2 lp-grade-flat-timing
  step flat-timing-lp-committed timed -j 2 lp-grade-flat-committed
  step handoff-lp timed lp-grade-handoff
  step handoff-check-lp timed lp-grade-handoff-check
  step handoff-bound-lp timed lp-grade-handoff-bound
  step flat-timing-lp-bad timed lp-grade-flat-timing-bad
  step handoff-check-lp-bad timed lp-grade-handoff-check-bad
  step handoff-bound-lp-bad timed lp-grade-handoff-bound-bad
}
lp_timing_checks

# CHECKS THAT READ THE EXTRACTION OF RELEASE 2.4
r24_timing_checks() {
  step flat-timing-r24 timed -j 2 r24-grade-flat-timing
  step flat-timing-r24-committed timed -j 2 r24-grade-flat-committed
  step handoff-r24 timed r24-grade-handoff
  step handoff-check-r24 timed r24-grade-handoff-check
  step handoff-bound-r24 timed r24-grade-handoff-bound
  step flat-timing-r24-bad timed r24-grade-flat-timing-bad
  step handoff-check-r24-bad timed r24-grade-handoff-check-bad
  step handoff-bound-r24-bad timed r24-grade-handoff-bound-bad
}
r24_timing_checks

after_chains
summary
