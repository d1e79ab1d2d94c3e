#!/bin/bash
# Usage: tests/occ_check/run.sh [fault.patch]
# With a patch, the RTL is copied to the build folder and patched there.
# RX_PERIOD_PS sets the clk_rx period (903 ps by default), and OCC_CHECK_OUT another build folder.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OCC_CHECK_OUT:-$ROOT/build/occ_check}
LOG=$OUT/occ_check.log

fail() {
  echo "$1"
  echo "OCC CHECK FAIL"
  exit 1
}

RX_PERIOD_PS=${RX_PERIOD_PS:-903}
[[ $RX_PERIOD_PS =~ ^[1-9][0-9]*$ ]] || fail "RX_PERIOD_PS must be a whole number of ps, not $RX_PERIOD_PS"
echo "clk_rx period $RX_PERIOD_PS ps"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELLS="$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v $STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cell_file in $CELLS; do
  [ -f "$cell_file" ] || fail "missing cell models $cell_file"
done
command -v iverilog > /dev/null || fail "iverilog not found"

rm -rf "$OUT"
mkdir -p "$OUT/src/rtl"
for unit in sync_cell clock_gate occ clock_mux; do
  cp "$ROOT/rtl/$unit.sv" "$OUT/src/rtl/" || fail "missing rtl/$unit.sv"
done

if [ $# -gt 0 ]; then
  patch -p1 -d "$OUT/src" < "$1" || fail "patch $1 does not apply"
fi

# The cell models draw warnings on their timing checks, which the check does not use.
iverilog -g2012 -DRX_PERIOD_PS=$RX_PERIOD_PS -o "$OUT/occ_check.vvp" \
  "$ROOT/tests/occ_check/occ_check_tb.sv" \
  "$OUT/src/rtl/sync_cell.sv" "$OUT/src/rtl/clock_gate.sv" \
  "$OUT/src/rtl/occ.sv" "$OUT/src/rtl/clock_mux.sv" \
  $CELLS > "$OUT/compile.log" 2>&1 || { cat "$OUT/compile.log"; fail "compile failed"; }

timeout 600 vvp -n "$OUT/occ_check.vvp" 2>&1 | grep -v "\$finish called" > "$LOG"
grep -v "^VCD" "$LOG" | tail -n 40

if [ "$(tail -n 2 "$LOG" | grep -c '^OCC CHECK PASS$')" -eq 1 ] && ! grep -q "OCC CHECK FAIL" "$LOG"; then
  exit 0
fi
tail -n 1 "$LOG" | grep -q "OCC CHECK FAIL" || echo "OCC CHECK FAIL"
exit 1
