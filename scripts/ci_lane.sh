#!/usr/bin/env bash
# One lane of continuous integration

set -u
lane=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"

# Run every step, also after a failure, each with its own log. A step written
# TARGET@KEY is a check of the project's own whose miss may stand open in
# signoff/pending under KEY: it then counts as open, not failed.
passed=0
failed=0
opened=0
for item in "$@"; do
  step=${item%@*}
  key=
  [ "$item" != "$step" ] && key=${item#*@}
  echo "== $lane: $step"
  start=$SECONDS
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    echo "PASS $step ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif [ -n "$key" ] && grep -q "^$key " signoff/pending; then
    tail -n 20 "$log_dir/$step.log"
    echo "OPEN $step ($((SECONDS - start)) s), listed in signoff/pending: $(grep "^$key " signoff/pending | head -n 1)"
    opened=$((opened + 1))
  else
    tail -n 40 "$log_dir/$step.log"
    echo "FAIL $step ($((SECONDS - start)) s), log in $log_dir/$step.log"
    failed=$((failed + 1))
  fi
done
echo "$lane: $passed passed, $opened open, $failed failed"
echo "$passed $opened $failed" > "$log_dir/$lane.result"
test "$failed" -eq 0
