#!/bin/bash
# usage: tools/activity_sim.sh FILES.f TOP LOG SAIF SCOPE FROM_NS [PLUSARG...]
set -uo pipefail
files=$1
top=$2
log=$3
saif=$4
scope=$5
from_ns=$6
shift 6

if ! command -v poppy > /dev/null; then
  echo "poppy is not installed" > "$log"
  exit 2
fi

# the simulator counts its activity window in picoseconds
rm -f "$saif"
poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps --threads 1 \
  --activity "$saif" --activity-scope "$scope" --activity-from $((from_ns * 1000)) "$@" > "$log" 2>&1
status=$?
if [ ! -s "$saif" ]; then
  echo "no activity written to $saif" >> "$log"
  exit 1
fi
exit $status
