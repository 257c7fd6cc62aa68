#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The layouts of releases 1.0, 1.1 and 2.0 are frozen. Their flow steps and
# early checks run in make signoff and make signoff-800, so that this run
# stays near 20 minutes. Their function checks stay here, since
# the bench script and the sign-off configurations that they read are shared
# with the grade. They run in two chains at three threads each beside the
# grade's steps at eight, the top's check alone in one, since it takes about
# as long as the other two.

# FUNCTION CHECKS OF RELEASES 1.0 AND 1.1: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
release_top_function_check() {
  step signoff-top-function signoff run signoff/btb_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_top_function
}
release_way_eco_function_checks() {
  step signoff-way-function signoff run signoff/btb_way.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_way_function
  step eco-sources make eco-src
  step signoff-eco-function signoff run signoff/btb_top_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_eco_function
}
chain release-top-function release_top_function_check
chain release-way-eco-function release_way_eco_function_checks

# RELEASE 2.1 PARTITION TO GLOBAL PLACEMENT
# Release 2.0's layouts are frozen, and make signoff rebuilds them byte for
# byte from the same scripts, so only release 2.1's flow runs here.
step grade-sources make grade-src
step lp-sources make lp-grade-src
step flow-waylp make lp-place-way1g
step equiv-waylp make lp-equiv-way1g
step targets-waylp make lp-check-way1g
step early-waylp signoff run signoff/btb_way_lp.toml --early build/btb_way_lp/3_2_global.def -j 8 --out build/signoff/ci_waylp_early

# FOUR-STATE CHECKS
step four-state make xcheck
step four-state-1g make grade-xcheck
step four-state-lp make lp-grade-xcheck
step idle-read make idle-read-check

# STATISTICS COUNTERS FROM PRESET COUNTS
step stats make stats-test

# SIGN-OFF OF RELEASE 2.1: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
# Release 2.0's function checks run in its sign-off runs in make signoff.
step signoff-toplp-function signoff run signoff/btb_top_lp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_toplp_function
step signoff-waylp-function signoff run signoff/btb_way_lp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_waylp_function

# RELEASE 2.4: FUNCTION CHECKS
step r24-sources make r24-grade-src
step signoff-topr24-function signoff run signoff/btb_top_r24.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_topr24_function
step four-state-r24 make r24-grade-xcheck

step vt-waylp python3 scripts/vt_report.py --level btb_way_lp --netlist build/btb_way_lp/1_synth.v --def build/btb_way_lp/3_place.def

# OWN CHECKS ON BAD INPUTS
# The bad constraint file of the hand-off stands on the released partition's
# synthesized netlist.
step synth-way make synth-way
step gates-bad-input must_fail "CHECK FAIL" make lp-check-way1g CHECK_SDC=tests/cases/btb_way_unmatched.sdc
step equiv-bad-input make lp-equiv-way1g-bad
step four-state-1g-bad-input make grade-xcheck-bad
step idle-read-bad-input make idle-read-check-bad
step stats-bad-input must_fail "COUNT allocs carry into bit 28: allocs is 0x00000000, expected 0x10000000" make stats-test-mutant
step targets-bad-input must_fail "FLOORPLAN FAIL" python3 scripts/check_floorplan.py --level btb_way --stage place \
  --def tests/cases/floorplan_bad.def --lef 'build/kit/asap7/lef/*.lef' --flow flow/btb_way/floorplan.tcl
step vt-bad-input must_fail "VT FAIL" python3 scripts/vt_report.py --level case --netlist tests/cases/vt_slvt_netlist.v
step handoff-reference bash tests/handoff_reference/run.sh
step flat-levels bash tests/flat_levels/run.sh
step four-state-r24-bad-input make r24-grade-xcheck-bad
step handoff-sdc-bad-input must_fail "HANDOFF FAIL: .*port 'no_such_port' not found" make handoff-check HANDOFF_DIR=build/handoff_bad/sdc
step handoff-lib-bad-input must_fail "HANDOFF FAIL: .*fakeram_256x128.lib.*syntax error" make handoff-check HANDOFF_DIR=build/handoff_bad/liberty

after_chains
summary
