#!/usr/bin/env bash
# One lane of continuous integration

set -u
lane=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"

# run every step, also after a failure, each with its own log
passed=0
failed=0
for step in "$@"; do
  echo "== $lane: $step"
  start=$SECONDS
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    echo "PASS $step ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    tail -n 40 "$log_dir/$step.log"
    echo "FAIL $step ($((SECONDS - start)) s), log in $log_dir/$step.log"
    failed=$((failed + 1))
  fi
done
echo "$lane: $passed passed, $failed failed"
echo "$passed $failed" > "$log_dir/$lane.result"
test "$failed" -eq 0
