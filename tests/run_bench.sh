#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...]
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/build/tb"
threads="${THREADS:-2}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
runs=(workload idle channelizer merge ring resets spi adc_margin host test_mode lane_clear lane_stops)
if [ "$#" -gt 0 ]; then
  runs=("$@")
fi

# kit models: the cells and memories that the RTL instantiates
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# design files in dependency order: package first, chip top last
design=(rtl/crx_pkg.sv)
for file in "$root"/rtl/*.sv; do
  name="rtl/$(basename "$file")"
  case "$name" in
    rtl/crx_pkg.sv|rtl/crx_chip.sv) ;;
    *) design+=("$name") ;;
  esac
done
design+=(rtl/crx_chip.sv)
bench=(tb/crx_tb_adc.sv tb/crx_tb_spi.sv tb/crx_tb.sv)

mkdir -p "$build"
cd "$root" || exit 2
printf '%s\n' "${models[@]}" "${design[@]}" "${bench[@]}" > "$build/files.f"

build_bench() {
  verilator --binary --timing -j "$threads" --top-module crx_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
    -f "$build/files.f" --Mdir "$build/obj" -o crx_tb > "$build/build.log" 2>&1
}

# an incremental build can trip over objects of an older RTL, so a failure is retried from scratch
echo "building the testbench in $build"
if ! build_bench; then
  rm -rf "$build/obj"
  if ! build_bench; then
    grep -m 20 "%Error" "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
  fi
fi

period="${PERIOD_NS:-7.352}"
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  "$build/obj/crx_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  last=$(tail -n 1 "$log")
  verdict=FAIL
  if [ "$status" -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && grep -q "^BENCH PASS$" "$log" \
      && [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  figures=$(grep "^FIGURE replay_speed" "$log" | cut -d' ' -f3-)
  printf '%-12s %s  %6s s  %s\n' "$run" "$verdict" "$seconds" "${figures:+replay_speed $figures}"
  [ "$verdict" = PASS ] || echo "    $(grep -m 1 '^ERROR' "$log" || echo "$last")"
done

echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
