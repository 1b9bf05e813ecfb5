#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...]
# With SEEDS="1 2 ...", the bench is built to start every register and memory from random values
# and each run is repeated from each seed's start values, as from a power-up.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
seeds="${SEEDS:-}"
build="$root/build/tb"
random_start=()
if [ -n "$seeds" ]; then
  build="$root/build/tb_random"
  random_start=(--x-initial unique --x-assign unique)
fi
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
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN "${random_start[@]}" \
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
total=0
for run in "${runs[@]}"; do
for seed in ${seeds:-none}; do
  total=$((total + 1))
  start_args=()
  label="$run"
  log="$build/$run.log"
  if [ "$seed" != none ]; then
    start_args=("+verilator+rand+reset+2" "+verilator+seed+$seed")
    label="$run seed $seed"
    log="$build/$run.seed$seed.log"
  fi
  start=$(date +%s%N)
  "$build/obj/crx_tb" "+test=$run" "+period_ns=$period" "${start_args[@]}" > "$log" 2>&1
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
  printf '%-20s %s  %6s s  %s\n' "$label" "$verdict" "$seconds" "${figures:+replay_speed $figures}"
  [ "$verdict" = PASS ] || echo "    $(grep -m 1 '^ERROR' "$log" || echo "$last")"
done
done

echo "$(( total - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
