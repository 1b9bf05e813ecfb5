#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/chip/unit}
rtl=$root/rtl

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  exit 1
fi

# kit cell models straight from the kit's Verilog; its pads declare the pad pin inout, which
# Verilator reports as ASSIGNIN against the wrappers' input ports
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$pads/sg13g2_io.v")
mkdir -p "$build"

common=(crx_pkg.sv crx_sync.sv crx_rst_mux.sv crx_rst_sync.sv crx_clk_gate.sv crx_clk_mux.sv crx_clk_inv.sv)

declare -A sources
sources[clk_rst]="crx_clk_rst.sv"
sources[spi]="crx_spi.sv"
sources[host_tx]="crx_clk_rst.sv crx_ddr_out.sv crx_host_tx.sv"
sources[lane_rx]="crx_clk_rst.sv crx_async_fifo.sv crx_lane_capture.sv crx_lane_rx.sv"
sources[chip]="crx_pad_in.sv crx_pad_out.sv crx_pad_supply.sv crx_async_fifo.sv crx_lane_capture.sv crx_lane_rx.sv crx_clk_rst.sv crx_spi.sv crx_ddr_out.sv crx_host_tx.sv crx_chip.sv"

# the chip test replaces crx_core by a loopback model
declare -A stubs
stubs[chip]="$here/core_stub.sv"

# test name, bench, plusargs
# the _ones and _random runs start every register at one or at random, as gate-level runs do
runs=(
  "clk_rst clk_rst"
  "spi spi"
  "host_tx host_tx +late=0"
  "host_tx_late host_tx +late=1"
  "lane_rx_duty45 lane_rx +duty=45"
  "lane_rx_duty55 lane_rx +duty=55 +adc_period=30.37"
  "chip chip"
  "clk_rst_ones clk_rst +verilator+rand+reset+1"
  "clk_rst_random1 clk_rst +verilator+rand+reset+2 +verilator+seed+1"
  "clk_rst_random2 clk_rst +verilator+rand+reset+2 +verilator+seed+2"
  "clk_rst_random3 clk_rst +verilator+rand+reset+2 +verilator+seed+3"
  "spi_ones spi +verilator+rand+reset+1"
  "spi_random1 spi +verilator+rand+reset+2 +verilator+seed+1"
  "spi_random2 spi +verilator+rand+reset+2 +verilator+seed+2"
  "spi_random3 spi +verilator+rand+reset+2 +verilator+seed+3"
  "host_tx_ones host_tx +late=1 +verilator+rand+reset+1"
  "host_tx_random1 host_tx +late=1 +verilator+rand+reset+2 +verilator+seed+1"
  "host_tx_random2 host_tx +late=1 +verilator+rand+reset+2 +verilator+seed+2"
  "host_tx_random3 host_tx +late=1 +verilator+rand+reset+2 +verilator+seed+3"
  "lane_rx_ones lane_rx +duty=50 +verilator+rand+reset+1"
  "lane_rx_random1 lane_rx +duty=50 +verilator+rand+reset+2 +verilator+seed+1"
  "lane_rx_random2 lane_rx +duty=50 +verilator+rand+reset+2 +verilator+seed+2"
  "lane_rx_random3 lane_rx +duty=50 +verilator+rand+reset+2 +verilator+seed+3"
  "chip_ones chip +verilator+rand+reset+1"
  "chip_random1 chip +verilator+rand+reset+2 +verilator+seed+1"
  "chip_random2 chip +verilator+rand+reset+2 +verilator+seed+2"
  "chip_random3 chip +verilator+rand+reset+2 +verilator+seed+3"
)

if [ $# -gt 0 ]; then
  selected=("$@")
else
  selected=()
fi

build_bench() {
  local bench=$1
  local files=()
  for f in "${common[@]}" ${sources[$bench]}; do
    files+=("$rtl/$f")
  done
  verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
    --timescale 1ns/1ps --top-module "${bench}_tb" -Mdir "$build/$bench" \
    "${models[@]}" "${files[@]}" ${stubs[$bench]:-} "$here/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1
}

passed=0
failed=0
declare -A built
for entry in "${runs[@]}"; do
  read -r name bench args <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  if [ -z "${built[$bench]:-}" ]; then
    if build_bench "$bench"; then
      built[$bench]=ok
    else
      built[$bench]=failed
    fi
  fi
  log=$build/$name.log
  if [ "${built[$bench]}" != ok ]; then
    echo "FAIL $name (build, see $build/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 120 "$build/$bench/V${bench}_tb" $args > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "PASS" ] && ! grep -q "ERROR\|FAIL" "$log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep "ERROR\|FAIL" "$log" | head -n 5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
