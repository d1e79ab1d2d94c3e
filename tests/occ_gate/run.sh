#!/bin/bash
# Usage: tests/occ_gate/run.sh [fault.sed]
# OCC_GATE_DIR holds the netlist and the SDF of each corner from make occ-check-final,
# and CORNERS names the corners to run (SS FF). A fault is applied to the netlist copy.
# RX_PERIOD_PS sets the clk_rx period (903 ps by default).
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
DIR=${OCC_GATE_DIR:-$ROOT/build/ripple_lm/occ_gate}
CORNERS=${CORNERS:-SS FF}
NETLIST=$DIR/ripple_lm.v

fail() {
  echo "$1"
  echo "OCC GATE CHECK FAIL"
  exit 1
}

if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ ! -f "$1" ]; }; then
  fail "usage: tests/occ_gate/run.sh [fault.sed]"
fi

# TOOLS AND INPUTS
RX_PERIOD_PS=${RX_PERIOD_PS:-903}
[[ $RX_PERIOD_PS =~ ^[1-9][0-9]*$ ]] || fail "RX_PERIOD_PS must be a whole number of ps, not $RX_PERIOD_PS"
echo "clk_rx period $RX_PERIOD_PS ps"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
MODELS=""
for group in AO INVBUF OA SIMPLE SEQ; do
  MODELS="$MODELS $(ls "$STDCELL"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)"
done
[ "$(echo $MODELS | wc -w)" -eq 5 ] || fail "missing cell models in $STDCELL"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST, from make occ-check-final"

TAG=""
[ $# -eq 1 ] && TAG=_$(basename "$1" .sed)
WORK=$DIR/work$TAG
rm -rf "$WORK"
mkdir -p "$WORK/cells"

# CELL MODELS
# Icarus rounds every delay to the precision of the module that holds it, which the kit
# gives as 10 ps, so the run-time copy takes 1 fs.
for model in $MODELS; do
  sed 's#^`timescale 1ns/10ps$#`timescale 1ns/1fs#' "$model" > "$WORK/cells/$(basename "$model")"
  grep -q '^`timescale' "$WORK/cells/$(basename "$model")" || fail "no timescale in $model"
  grep '^`timescale' "$WORK/cells/$(basename "$model")" | grep -qv '1ns/1fs' \
    && fail "$model has a timescale other than 1ns/10ps"
done

# NETLIST
# The kit models its RVT cells only. The other flavours have the same functions, so the
# copy names them RVT, and the SDF's cell types are read the same way.
sed -e 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' "$NETLIST" > "$WORK/ripple_lm.v"
if [ $# -eq 1 ]; then
  cp "$WORK/ripple_lm.v" "$WORK/ripple_lm.clean.v"
  sed -i -f "$1" "$WORK/ripple_lm.v" || fail "fault $1 does not apply"
  cmp -s "$WORK/ripple_lm.v" "$WORK/ripple_lm.clean.v" && fail "fault $1 changes nothing"
  diff "$WORK/ripple_lm.clean.v" "$WORK/ripple_lm.v"
  rm "$WORK/ripple_lm.clean.v"
fi

# CORNERS
# The slow corner takes the SDF's maximum values and the fast corner its minimum values.
run_corner() {
  local corner=$1
  local out=$WORK/$corner
  local sdf=$DIR/ripple_lm_$corner.sdf
  local select
  case $corner in
    SS) select=max ;;
    FF) select=min ;;
    *) echo "unknown corner $corner"; return 1 ;;
  esac
  [ -f "$sdf" ] || { echo "missing SDF $sdf"; return 1; }
  mkdir -p "$out"

  python3 "$ROOT/tests/occ_gate/cut_netlist.py" --netlist "$WORK/ripple_lm.v" --sdf "$sdf" \
    --models "$WORK"/cells/*.v --out "$out" > "$out/cut.log" 2>&1 \
    || { cat "$out/cut.log"; echo "cut failed"; return 1; }
  cat "$out/cut.log"

  iverilog -g2012 -gspecify -ginterconnect -T $select -DRX_PERIOD_PS=$RX_PERIOD_PS -I "$out" \
    -o "$out/occ_gate.vvp" \
    "$ROOT/tests/occ_gate/occ_gate_tb.sv" "$out/occ_cut.v" "$WORK"/cells/*.v > "$out/compile.log" 2>&1 \
    || { grep -v "warning: Timing checks" "$out/compile.log" | head -n 20; echo "compile failed"; return 1; }

  timeout 900 vvp -n "$out/occ_gate.vvp" -sdf-verbose +sdf="$out/occ_cut.sdf" > "$out/occ_gate.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "simulation timed out"

  # ANNOTATION
  # Icarus reports each INTERCONNECT that it places and each IOPATH that it can't place.
  local iopath interconnect placed unmatched errors skipped differs missing
  iopath=$(awk '$1 == "iopath" { print $2 }' "$out/sdf_counts.txt")
  interconnect=$(awk '$1 == "interconnect" { print $2 }' "$out/sdf_counts.txt")
  differs=$(awk '$1 == "cell_differs" { print $2 }' "$out/sdf_counts.txt")
  missing=$(awk '$1 == "missing" { print $2 }' "$out/sdf_counts.txt")
  placed=$(grep -c "Created a vpiInterModPath" "$out/occ_gate.log")
  unmatched=$(grep -c "Unable to match ModPath\|Unable to find\|is not a" "$out/occ_gate.log")
  errors=$(grep -c "SDF ERROR" "$out/occ_gate.log")
  skipped=$(grep -c "sorry: ifnone with an edge-sensitive path" "$out/compile.log")
  echo "SDF at $corner, $select values: $((iopath - unmatched)) of $iopath IOPATH and $placed of $interconnect" \
    "INTERCONNECT entries annotated, $errors SDF errors"
  echo "Icarus left out $skipped ifnone edge paths of the kit models (DFFASRHQNx1 reset and set arcs, whose" \
    "conditional paths stay) and runs no timing check"
  grep "SDF ERROR\|Unable to\|is not a" "$out/occ_gate.log" | head -n 10

  # RESULT
  grep -v -e "^SDF" -e $'^\t' -e "finish called" "$out/occ_gate.log" | tail -n 45
  local result=0
  [ $status -eq 0 ] || result=1
  [ "$errors" -eq 0 ] && [ "$unmatched" -eq 0 ] && [ "$placed" -eq "$interconnect" ] || result=1
  [ "$differs" -eq 0 ] && [ "$missing" -eq 0 ] || result=1
  [ "$iopath" -gt 0 ] && [ "$interconnect" -gt 0 ] || result=1
  grep -q "^OCC GATE CHECK PASS$" "$out/occ_gate.log" || result=1
  grep -q "OCC GATE CHECK FAIL" "$out/occ_gate.log" && result=1
  return $result
}

[ -n "$CORNERS" ] || fail "no corner given"
failed=0
for corner in $CORNERS; do
  echo "Corner $corner"
  if run_corner "$corner"; then
    echo "OCC GATE CHECK PASS ($corner)"
  else
    echo "OCC GATE CHECK FAIL ($corner)"
    failed=1
  fi
  echo
done
[ $failed -eq 0 ] && echo "OCC GATE CHECK PASS" || echo "OCC GATE CHECK FAIL"
exit $failed
