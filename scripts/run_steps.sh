#!/bin/bash
# runs each named make target, keeps going past a failure, and prints one line per step and a total
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
    tail -25 "build/ci/$step.log"
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
