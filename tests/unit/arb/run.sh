#!/bin/sh
# usage: run.sh [case ...]   (all cases without arguments)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/arb/unit
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python=${PYTHON:-python3}

mkdir -p "$out"
rm -rf "$out/obj"
cases=${*:-$($python "$here/cases.py" list)}

if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique \
    --top-module tb_arb -Mdir "$out/obj" -o tb_arb \
    "$root/rtl/crx_pkg.sv" "$root/rtl/crx_ring_ram.sv" "$root/rtl/crx_ring.sv" \
    "$root/rtl/crx_arbiter.sv" "$root/rtl/crx_replay.sv" "$root/rtl/crx_framer.sv" \
    "$root/rtl/crx_playback.sv" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/tb_arb.sv" >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: testbench does not build"
  exit 1
fi

failed=0
for name in $cases; do
  folder=$out/$name
  if ! $python "$here/cases.py" generate "$name" "$folder"; then
    echo "FAIL $name: model expectations"
    failed=1
    continue
  fi
  # registers without reset and the macros start from random values
  "$out/obj/tb_arb" +verilator+rand+reset+2 +verilator+seed+7 +stimulus="$folder/stimulus.hex" \
    +cycles="$(cat "$folder/cycles")" >"$folder/sim.log" 2>&1
  if $python "$here/cases.py" compare "$folder/expected.txt" "$folder/sim.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: RTL differs from the model"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "unit tests FAILED"
  exit 1
fi
echo "unit tests PASSED"
