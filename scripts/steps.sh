# Step runner shared by the CI and sign-off scripts: each step runs even
# when an earlier one failed, and summary prints the count.

passed=0
failed=0
failures=()
step_logs=${STEP_LOGS:-build/ci}
mkdir -p "$step_logs"

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# passes when the command fails and prints the phrase
must_fail() {
  local phrase=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure"
    return 1
  fi
  echo "$output"
  grep -q "$phrase" <<< "$output"
}

summary() {
  echo
  if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
