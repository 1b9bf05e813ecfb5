#!/bin/bash
# usage: tools/xcheck.sh FILES.f TOP SEED LOG
set -uo pipefail
log=$4

"$(dirname "$0")/four_state_sim.sh" "$@"
status=$?
grep -v "^XCHECK" "$log" | grep -m 20 -i "error\|unknown at\|not installed" || true
grep "^XCHECK" "$log" || echo "XCHECK FAIL: the run ended without a verdict"
[ "$status" -eq 0 ] && [ "$(grep '^XCHECK' "$log" | tail -n 1)" = "XCHECK PASS" ]
