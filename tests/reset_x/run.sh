#!/bin/bash
# Usage: tests/reset_x/run.sh [fault.patch]
# With a patch, the RTL is copied to the build folder and patched there.
# RESET_X_SRC names another source tree with its own design.json, such as a
# patched copy, and RESET_X_OUT another build folder. RX_PERIOD_PS sets the
# clk_rx period (903 ps by default).
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SRC=${RESET_X_SRC:-$ROOT}
OUT=${RESET_X_OUT:-$ROOT/build/reset_x}
LOG=$OUT/reset_x.log

fail() {
  echo "$1"
  echo "RESET X CHECK FAIL"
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
command -v yosys > /dev/null || fail "yosys not found"
[ -f "$ROOT/macros/fakeregfile_64x64.v" ] || fail "missing macros/fakeregfile_64x64.v"
[ -f "$SRC/design.json" ] || fail "missing $SRC/design.json"

rm -rf "$OUT"
mkdir -p "$OUT/src"
FILES=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$SRC/design.json") || fail "design.json is unreadable"
SOURCES=""
for file in $FILES; do
  mkdir -p "$OUT/src/$(dirname "$file")"
  cp "$SRC/$file" "$OUT/src/$file" || fail "missing $file"
  SOURCES="$SOURCES $OUT/src/$file"
done

if [ $# -gt 0 ]; then
  patch -p1 -d "$OUT/src" < "$1" || fail "patch $1 does not apply"
fi

# ELABORATION
# Icarus does not take all of the RTL's SystemVerilog, so yosys elaborates it to plain Verilog
# first. Its muxes pass unknowns as gates do, which is no more optimistic than the RTL.
cp "$ROOT/tests/reset_x/blackboxes.v" "$OUT/blackboxes.v"
{
  echo "read_verilog $OUT/blackboxes.v"
  echo "read_slang --top ripple_lm $SOURCES"
  echo "hierarchy -top ripple_lm"
  echo "proc"
  echo "chformal -remove"
  echo "simplemap t:\$bwmux t:\$bweqx"
  echo "opt_clean"
  echo "write_verilog -noattr $OUT/ripple_lm_elab.v"
} > "$OUT/elaborate.ys"
yosys -q -s "$OUT/elaborate.ys" > "$OUT/elaborate.log" 2>&1 \
  || { tail -n 20 "$OUT/elaborate.log"; fail "elaboration failed"; }

# SIMULATION
iverilog -g2012 -DRX_PERIOD_PS=$RX_PERIOD_PS -o "$OUT/reset_x.vvp" -s reset_x_tb \
  "$ROOT/tests/reset_x/reset_x_tb.sv" "$OUT/ripple_lm_elab.v" \
  "$ROOT/macros/fakeregfile_64x64.v" "$ROOT/tests/reset_x/fakeram_256x64.v" \
  $CELLS > "$OUT/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$OUT/compile.log"; fail "compile failed"; }

timeout 1200 vvp -n "$OUT/reset_x.vvp" 2>&1 | grep -v "\$finish called" > "$LOG"
tail -n 30 "$LOG"

if [ "$(tail -n 1 "$LOG")" = "RESET X CHECK PASS" ] && ! grep -q "RESET X CHECK FAIL" "$LOG"; then
  exit 0
fi
tail -n 1 "$LOG" | grep -q "RESET X CHECK FAIL" || echo "RESET X CHECK FAIL"
exit 1
