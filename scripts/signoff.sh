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

# LAYOUT OF BOTH LEVELS
step layout-way make gds-way
step views-way make abstract-way
step layout-top make gds-top

# SIGN-OFF COMMAND
# SIGNOFF_FLAGS passes more flags to both runs, such as --record or --release.
step signoff-way signed_off signoff/btb_way.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_way
step signoff-top signed_off signoff/btb_top.toml -j 8 ${SIGNOFF_FLAGS:-} --out build/signoff/btb_top

# OWN CHECKS
step targets-way make check-way
step targets-top make check-top
step equiv-way make equiv-way
step vt-final make vt-final
step flat-timing make flat-timing
step scan-shift make scan-sim
step four-state make xcheck

# HAND-OFF VIEWS AND THEIR READ-BACK
step handoff make handoff
step handoff-check make handoff-check

# OWN CHECKS ON BAD INPUTS
step flat-timing-bad make flat-timing-bad
step scan-shift-bad make scan-sim-bad
step handoff-sdc-bad must_fail "HANDOFF FAIL: .*port 'no_such_port' not found" make handoff-check HANDOFF_DIR=build/handoff_bad/sdc
step handoff-lib-bad must_fail "HANDOFF FAIL: .*fakeram_256x128.lib.*syntax error" make handoff-check HANDOFF_DIR=build/handoff_bad/liberty

summary
