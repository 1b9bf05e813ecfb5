#!/bin/bash
# usage: verify/expect.sh pass|fail LOG PATTERN COMMAND...
# runs COMMAND, which must end as told and print a line matching PATTERN
set -uo pipefail
want=$1
log=$2
pattern=$3
shift 3

"$@" > "$log" 2>&1
status=$?
if [ "$want" = fail ] && [ $status -eq 0 ]; then
  echo "FAIL $(basename "$log" .txt): passed where it must fail"
  exit 1
fi
if [ "$want" = pass ] && [ $status -ne 0 ]; then
  echo "FAIL $(basename "$log" .txt): failed where it must pass (exit $status)"
  tail -5 "$log"
  exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
  echo "FAIL $(basename "$log" .txt): no line matches '$pattern'"
  tail -5 "$log"
  exit 1
fi
echo "ok $(basename "$log" .txt): $(grep -m 1 -- "$pattern" "$log")"
