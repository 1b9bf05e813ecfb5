#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/chan/unit}
jobs=${JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root"
python3 tests/unit/chan/gen_vectors.py

status=0
passed=0
failed=0
for taps in 3 4; do
  mkdir -p "$build/t$taps"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$jobs" \
    -DFUNCTIONAL -GTAPS="$taps" --top-module crx_chan_tb -Mdir "$build/t$taps" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl/crx_pkg.sv" "$rtl/crx_coef_rom.sv" "$rtl/crx_win_ram.sv" "$rtl/crx_pfb.sv" "$rtl/crx_fft16.sv" "$rtl/crx_chan.sv" \
    tests/unit/chan/crx_chan_tb.sv > "$build/t$taps/build.log" 2>&1 || {
      tail -20 "$build/t$taps/build.log"
      echo "TAPS $taps: build failed"
      status=1
      failed=$((failed + 2))
      continue
    }
  for rate in nominal fast; do
    log="$build/t$taps/run_$rate.log"
    if "$build/t$taps/Vcrx_chan_tb" +verilator+seed+"$taps" +"$rate" > "$log" 2>&1 \
        && grep -q "^BENCH PASS" "$log"; then
      grep -E "^(lane|TAPS)" "$log"
      passed=$((passed + 1))
    else
      grep -v "^-" "$log" | tail -20
      echo "TAPS $taps, $rate rate: FAIL"
      status=1
      failed=$((failed + 1))
    fi
  done
done

echo "chan: $passed passed, $failed failed"
exit "$status"
