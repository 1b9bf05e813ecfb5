#!/bin/bash
set -uo pipefail
rtl=$1
work=$2

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"

# the CONTROL register loses its reset
target="$work/rtl/crx_regs.sv"
if ! grep -q "control_q <= '0;" "$target"; then
  echo "XCHECK TEST FAIL: crx_regs.sv has no reset of control_q to take out"
  exit 1
fi
sed -i "/control_q <= '0;/d" "$target"

{
  echo "-D FUNCTIONAL"
  for model in $MODELS; do echo "-v $model"; done
  echo "$work/rtl/crx_pkg.sv"
  ls "$work"/rtl/*.sv | grep -v "/crx_pkg.sv$\|/crx_chip.sv$"
  echo "$work/rtl/crx_chip.sv"
  echo "$BENCH"
} > "$work/files.f"

if "$XCHECK_RUN" "$work/files.f" xcheck_tb 1 "$work/xcheck.log"; then
  echo "XCHECK TEST FAIL: the copy without the reset passed"
  exit 1
fi
if ! grep -q "ctl_lane_rst\|ctl_capture" "$work/xcheck.log"; then
  echo "XCHECK TEST FAIL: the copy failed, but not on the control outputs"
  exit 1
fi
echo "XCHECK TEST PASS: the copy without the reset of control_q fails"
