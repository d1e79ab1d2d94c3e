#!/usr/bin/env bash
# Usage: tests/cases/slip_patch_cases.sh (needs FLOW_HOME, python3 and z3)
set -u

cd "$(dirname "$0")/../.."
netlists=tests/cases/slip_patch
missed=0

# TOOLS AND LIBRARIES
liberty=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM
sequential=$liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
for tool in python3 z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not on the path"
    echo "SLIP PATCH CASES FAIL"
    exit 1
  fi
done
if [ ! -f "$sequential" ]; then
  echo "no ASAP7 Liberty at $liberty (is FLOW_HOME set?)"
  echo "SLIP PATCH CASES FAIL"
  exit 1
fi

mkdir -p build/slip_patch_cases
work=$(mktemp -d build/slip_patch_cases/run.XXXXXX) || { echo "SLIP PATCH CASES FAIL"; exit 1; }

run() {
  python3 scripts/slip_patch.py --old "$netlists/$2" --new "$netlists/$3" \
    --liberty "$liberty/asap7sc7p5t_*_RVT_SS_nldm_2*" "$sequential" \
    --out "$work/$1.tcl" --report "$work/$1.rpt" > "$work/$1.log" 2>&1
  status=$?
}

miss() {
  echo "MISSED  $1 ($2, see $work/$1.log)"
  missed=$((missed + 1))
}

# The patch must be written, and every further argument must be an exact
# line of the report or the plan.
expect_patch() {
  local name=$1 old=$2 new=$3 line
  shift 3
  run "$name" "$old" "$new"
  line=$(grep -m1 '^SLIP PATCH:' "$work/$name.log")
  if [ $status -ne 0 ] || [ -z "$line" ]; then
    miss "$name" "status $status, no PASS line"
    return
  fi
  for wanted in "$@"; do
    if ! cat "$work/$name.rpt" "$work/$name.tcl" | grep -Fqx -- "$wanted"; then
      miss "$name" "no line '$wanted' in $work/$name.rpt or $work/$name.tcl"
      return
    fi
  done
  echo "patched $name: $line"
}

# The script must stop with a FAIL line that contains the pattern.
expect_fail() {
  local name=$1 old=$2 new=$3 pattern=$4 line
  run "$name" "$old" "$new"
  line=$(grep -m1 '^SLIP PATCH FAIL:' "$work/$name.log")
  if [ $status -ne 0 ] && [[ $line == *"$pattern"* ]]; then
    echo "caught  $name: $line"
  else
    miss "$name" "status $status, no FAIL line with '$pattern'"
  fi
}

# ONE GATE CHANGED
# A NAND2 in front of state[0] becomes a NOR2 of the same inputs.
expect_patch gate_change base.v gate_change.v \
  'changed register and macro inputs: 1 (0 of them found only by the proof)' \
  '  state[0]$_DFF_P_/D: _0_ -> slip_eco_net_1' \
  'cells added: 1' \
  '  {slip_eco_1 NOR2xp33_ASAP7_75t_R {_5_}}' \
  '  {slip_eco_1 A {a}}' \
  '  {slip_eco_1 B {b}}'

# CHANGE HIDDEN FROM SIMULATION
# hold_q is now cleared when all 25 bits of x are 1. With d also 1 that is
# one pattern in 2^26, so 2^16 random patterns show it with a probability
# near 0.001 and the pin must come from the proof.
expect_patch hidden_change hidden_old.v hidden_new.v \
  'changed register and macro inputs: 1 (1 of them found only by the proof)' \
  '  hold_q$_DFF_P_/D: d -> slip_eco_net_1' \
  'cells added: 2' \
  '  {slip_eco_1 AND2x2_ASAP7_75t_R {_17_}}' \
  '  {slip_eco_2 INVx1_ASAP7_75t_R {_16_}}' \
  '  {slip_eco_2 A {_05_}}'

# NETLISTS THAT MUST BE REFUSED
expect_fail identical base.v base.v 'no register or macro input differs'
expect_fail new_register base.v new_register.v 'state[2]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) is new'
expect_fail output_change base.v output_change.v 'output port y changes'
expect_fail hidden_output_change hidden_old_port.v hidden_new_port.v 'output port z changes'
expect_fail no_liberty base.v no_liberty.v 'NAND2xp99_ASAP7_75t_R of _1_ has no Liberty view'

echo
if [ $missed -ne 0 ]; then
  echo "SLIP PATCH CASES FAIL ($missed missed, outputs kept in $work)"
  exit 1
fi
rm -rf "${work:?}"
echo "SLIP PATCH CASES PASS"
