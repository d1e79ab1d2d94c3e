#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
logs=build/signoff_steps
threads=${THREADS:-4}
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Each step runs to the end, so one failure doesn't hide the others.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/        /'
  fi
}

# Only SIGNOFF PASS passes here. OPEN, with every miss pending, still fails
# the target, since the block is then not signed off.
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

# The same test on a run started in the background.
signoff_wait() {
  local pid=$1
  local log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

# SIGN-OFF
# SIGNOFF_ARGS passes options such as --record or --release to the runs. The
# grade's run starts first, in the background, and the checks of the 1.107 GHz
# block run beside it.
signoff run signoff/ripple_lm_56g.toml ${SIGNOFF_ARGS:-} --out build/signoff/ripple_lm_56g \
  > "$logs/g56_signoff.signoff" 2>&1 &
grade_signoff=$!

step signoff signoff_step signoff/ripple_lm.toml "$logs/signoff.signoff" ${SIGNOFF_ARGS:-} \
  --out build/signoff/ripple_lm
grep '^SIGNOFF ' "$logs/signoff.signoff" | sed 's/^/        /'

# OWN CHECKS
step rx_capture tests/unit/run.sh
step occ_check tests/occ_check/run.sh
step reset_x tests/reset_x/run.sh
step shift_proof tests/proofs/shift_d.sh
step bench_carry make bench-carry
step bench_records make bench-records
step scan_shift make scan-shift-final
step occ_gate make occ-check-final
step floorplan make check-floorplan
step clocks openroad -no_init -threads "$threads" -exit scripts/check_clocks.tcl
step cells openroad -no_init -exit scripts/check_cells.tcl
step power_sources make check-power-sources
step views make check-views
step routed_floorplan make stage-check-floorplan THREADS="$threads"
step notch_table make stage-notch-table
step phy_window make check-phy-window

# 56G GRADE
# The grade's own build, judged by its configuration. The RTL checks run
# again at its clk_rx period, and the layout checks on its trim database.
grade="make --no-print-directory GRADE=56g"
step g56_signoff signoff_wait "$grade_signoff" "$logs/g56_signoff.signoff"
grep '^SIGNOFF ' "$logs/g56_signoff.signoff" | sed 's/^/        /'

step g56_rx_capture $grade rtl-unit
step g56_occ_check $grade occ-check
step g56_reset_x $grade rtl-reset-x
step g56_bench_carry $grade bench-carry
step g56_bench_records $grade bench-records
step g56_scan_shift $grade stage-scan-shift
step g56_occ_gate $grade stage-occ-gate
step g56_floorplan $grade check-floorplan THREADS="$threads"
step g56_routed_floorplan $grade stage-check-floorplan THREADS="$threads"
step g56_clocks $grade stage-check-clocks THREADS="$threads"
step g56_cells $grade stage-check-cells
step g56_power_sources $grade stage-check-power-sources
step g56_views $grade stage-check-views
step g56_pins $grade check-pin-table
step g56_notch_table $grade stage-notch-table
step g56_phy_window $grade check-phy-window

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
