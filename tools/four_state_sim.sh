#!/bin/bash
# usage: tools/four_state_sim.sh FILES.f TOP SEED LOG
set -uo pipefail
if ! command -v poppy > /dev/null; then
  echo "poppy is not installed" > "$4"
  exit 2
fi
poppy sim -f "$1" --top "$2" --seed "$3" --timescale 1ns/1ps --threads 1 > "$4" 2>&1
