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

# A chain runs its steps in order in a subshell beside the main sequence,
# with its output in its own log, and after_chains waits for every chain
# and adds its counts to the summary. A chain that leaves no count fails.
chains=()
chain() {
  local name=$1
  shift
  rm -f "$step_logs/chain_$name.count"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "$passed $failed ${failures[*]:-}" > "$step_logs/chain_$name.count"
  ) > "$step_logs/chain_$name.out" 2>&1 &
  chains+=("$name:$!")
}

# join_chain waits for one chain, so that later steps can use what it built.
join_chain() {
  local wanted=$1 entry name pid chain_passed chain_failed chain_failures
  local remaining=()
  for entry in "${chains[@]}"; do
    name=${entry%%:*}
    pid=${entry#*:}
    if [ -n "$wanted" ] && [ "$name" != "$wanted" ]; then
      remaining+=("$entry")
      continue
    fi
    wait "$pid"
    cat "$step_logs/chain_$name.out"
    if read -r chain_passed chain_failed chain_failures < "$step_logs/chain_$name.count"; then
      passed=$((passed + chain_passed))
      failed=$((failed + chain_failed))
      [ -n "$chain_failures" ] && failures+=($chain_failures)
    else
      failed=$((failed + 1))
      failures+=("chain-$name")
    fi
  done
  chains=("${remaining[@]}")
}

after_chains() {
  join_chain ""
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
