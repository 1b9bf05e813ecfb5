#!/bin/sh
# unit tests of the detection pipes and the register file
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/det/unit}
cases=${CASES_DIR:-$root/tests/cases}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

mkdir -p "$build"
cd "$root" || exit 1

# vectors must match the model
rm -rf "$build/cases"
python3 -m model.gen_det_cases "$build/cases" > "$build/gen.log" || status=1
for file in "$build"/cases/det_*.hex; do
  if ! cmp -s "$file" "$root/tests/cases/$(basename "$file")"; then
    echo "FAIL stale vectors: $(basename "$file")"
    status=1
  fi
done

verilator --binary --timing -j 1 -Wno-fatal +define+FUNCTIONAL \
  --x-initial unique --x-assign unique \
  -Mdir "$build/obj_det" --top-module det_tb -o det_tb \
  tests/unit/det/det_tb.sv rtl/crx_state_ram.sv rtl/crx_detect.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/build_det.log" 2>&1 || {
  echo "FAIL building det_tb (see $build/build_det.log)"
  exit 1
}

verilator --binary --timing -j 1 -Wno-fatal \
  -Mdir "$build/obj_regs" --top-module regs_tb -o regs_tb \
  rtl/crx_pkg.sv rtl/crx_regs.sv tests/unit/det/regs_tb.sv > "$build/build_regs.log" 2>&1 || {
  echo "FAIL building regs_tb (see $build/build_regs.log)"
  exit 1
}

# state memories start random, so the clear after reset is exercised
for name in basic count reset lane random1 random2 random3; do
  for seed in 1 2; do
    log="$build/det_${name}_${seed}.log"
    "$build/obj_det/det_tb" +case="$name" +cases="$cases" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    if [ $? -eq 0 ] && tail -n 5 "$log" | grep -q "BENCH PASS"; then
      echo "pass det $name seed $seed: $(grep '^case' "$log")"
    else
      echo "FAIL det $name seed $seed (see $log)"
      status=1
    fi
  done
done

log="$build/regs.log"
"$build/obj_regs/regs_tb" > "$log" 2>&1
if [ $? -eq 0 ] && tail -n 5 "$log" | grep -q "BENCH PASS"; then
  echo "pass regs"
else
  echo "FAIL regs (see $log)"
  status=1
fi

exit $status
