#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/ripple_lm
NETLIST=${NETLIST:-$BUILD/scan_shift/ripple_lm.v}
REPORT=$BUILD/place/scan_chains.rpt
OUT=$BUILD/scan_shift/sim_$(basename "$NETLIST" .v)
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
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Kit gates, fillers and taps, own flops and clock gate
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELLS=""
for group in AO INVBUF OA SIMPLE; do
  CELLS="$CELLS $(ls "$STDCELL"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)"
done
CELLS="$CELLS $STDCELL/empty.v $ROOT/tests/scan_shift/seq_cells.v"
[ "$(echo $CELLS | wc -w)" -eq 6 ] || fail "missing cell models in $STDCELL"
for cell_file in $CELLS; do
  [ -f "$cell_file" ] || fail "missing cell models $cell_file"
done
command -v verilator > /dev/null || fail "verilator not found"
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
[ -f "$REPORT" ] || fail "missing chain report $REPORT"
[ -f "$ROOT/macros/fakeregfile_64x64.v" ] || fail "missing macros/fakeregfile_64x64.v"

rm -rf "$OUT"
mkdir -p "$OUT"

# NETLIST
# The kit models its RVT cells only. The other flavours have the same
# functions, so the copy names them RVT.
sed -e 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' "$NETLIST" > "$OUT/ripple_lm.v"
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

# BUILD
# Unoptimised C++ builds fastest, and the shift itself takes seconds.
START=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$OUT/obj" -o scan_shift \
  "$ROOT/tests/scan_shift/scan_shift_tb.sv" "$OUT/ripple_lm.v" \
  "$ROOT/macros/fakeregfile_64x64.v" "$ROOT/tests/scan_shift/fakeram_256x64.v" \
  $CELLS > "$OUT/build.log" 2>&1 \
  || { grep "%Error" "$OUT/build.log" | head -n 20; fail "build failed"; }
BUILT=$(date +%s)

# SHIFT
timeout 1200 "$OUT/obj/scan_shift" $LENGTHS +seed=$SEED > "$LOG" 2>&1
END=$(date +%s)
grep -v "^- " "$LOG" | tail -n 40
echo "build $((BUILT - START)) s, shift $((END - BUILT)) s"

if grep -q "^SCAN SHIFT PASS$" "$LOG" && ! grep -q "SCAN SHIFT FAIL" "$LOG"; then
  exit 0
fi
grep -q "SCAN SHIFT FAIL" "$LOG" || echo "SCAN SHIFT FAIL"
exit 1
