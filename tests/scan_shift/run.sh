#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/ripple_lm
SCAN_SHIFT_DIR=${SCAN_SHIFT_DIR:-$BUILD/scan_shift}
NETLIST=${NETLIST:-$SCAN_SHIFT_DIR/ripple_lm.v}
REPORT=${SCAN_CHAIN_REPORT:-$BUILD/place/scan_chains.rpt}
OUT=$SCAN_SHIFT_DIR/sim_$(basename "$NETLIST" .v)
LOG=$OUT/scan_shift.log
SEED=${SEED:-1}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ ! -f "$1" ]; }; then
  fail "usage: tests/scan_shift/run.sh [fault.sed], with the netlist from make scan-shift"
fi

# TOOLS AND INPUTS
RX_PERIOD_PS=${RX_PERIOD_PS:-903}
[[ $RX_PERIOD_PS =~ ^[1-9][0-9]*$ ]] || fail "RX_PERIOD_PS must be a whole number of ps, not $RX_PERIOD_PS"
echo "clk_rx period $RX_PERIOD_PS ps"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELLS=""
for group in AO INVBUF OA SIMPLE SEQ; do
  CELLS="$CELLS $(ls "$STDCELL"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)"
done
CELLS="$CELLS $STDCELL/empty.v"
[ "$(echo $CELLS | wc -w)" -eq 6 ] || fail "missing cell models in $STDCELL"
for cell_file in $CELLS; do
  [ -f "$cell_file" ] || fail "missing cell models $cell_file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
[ -f "$REPORT" ] || fail "missing chain report $REPORT"
[ -f "$ROOT/macros/fakeregfile_64x64.v" ] || fail "missing macros/fakeregfile_64x64.v"

rm -rf "$OUT"
mkdir -p "$OUT"

# NETLIST
# The kit models its RVT cells only. The other flavours have the same
# functions, so the copy names them RVT. Fillers, decaps and taps have no
# pins and are left out.
sed -e 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' \
  -e '/^ *\(FILLER\|FILLERxp5\|TAPCELL\|DECAPx[0-9]*\)_ASAP7_75t_R [^ ]* ();$/d' \
  "$NETLIST" > "$OUT/ripple_lm.v"
if [ $# -eq 1 ]; then
  cp "$OUT/ripple_lm.v" "$OUT/ripple_lm.clean.v"
  sed -i -f "$1" "$OUT/ripple_lm.v" || fail "fault $1 does not apply"
  cmp -s "$OUT/ripple_lm.v" "$OUT/ripple_lm.clean.v" && fail "fault $1 changes nothing"
  diff "$OUT/ripple_lm.clean.v" "$OUT/ripple_lm.v"
  rm "$OUT/ripple_lm.clean.v"
fi

# CHAIN LENGTHS
LENGTHS=$(awk '$1 ~ /^[0-9]+$/ { printf " +length%s=%s", $1, $3 }' "$REPORT")
[ "$(echo $LENGTHS | wc -w)" -eq 16 ] || fail "$REPORT does not list 16 chains"

# COMPILE
# The flop models' specify blocks draw a warning on an ifnone edge path.
# Timing is not simulated, so only errors count.
START=$(date +%s)
iverilog -g2012 -DRX_PERIOD_PS=$RX_PERIOD_PS -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
  "$ROOT/tests/scan_shift/scan_shift_tb.sv" "$OUT/ripple_lm.v" \
  "$ROOT/macros/fakeregfile_64x64.v" "$ROOT/tests/scan_shift/fakeram_256x64.v" \
  $CELLS > "$OUT/compile.log" 2>&1 \
  || { grep -i "error" "$OUT/compile.log" | head -n 20; fail "compile failed"; }
BUILT=$(date +%s)

# The flop models clock their tables from the delayed signals of their timing
# checks. Icarus Verilog 13 drives them as copies of clock and data, but
# release 12 leaves them undriven and every flop stays at x.
if grep -q "delayed signal .* will not be driven" "$OUT/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) leaves the flops' delayed clock and data undriven"
fi

# SHIFT
# The models have no delays. A flop whose clock passes through more cells than
# its scan neighbour's clock and scan path together (with a margin of about
# four cells) takes the neighbour's new value, and its chain fails.
timeout 1200 vvp -n "$OUT/scan_shift.vvp" $LENGTHS +seed=$SEED > "$LOG" 2>&1
STATUS=$?
END=$(date +%s)
grep -v "\$finish called" "$LOG" | tail -n 40
echo "compile $((BUILT - START)) s, shift $((END - BUILT)) s"
[ $STATUS -eq 124 ] && fail "shift timed out after 1200 s"
[ $STATUS -eq 0 ] || fail "vvp exited with status $STATUS"

if grep -q "^SCAN SHIFT PASS$" "$LOG" && ! grep -q "SCAN SHIFT FAIL" "$LOG"; then
  exit 0
fi
grep -q "SCAN SHIFT FAIL" "$LOG" || echo "SCAN SHIFT FAIL"
exit 1
