#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
config=signoff/ripple_lm.toml
grade_config=signoff/ripple_lm_56g.toml
logs=build/ci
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

# A sign-off run passes here only with its exit status 0 and a verdict line.
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

# The same test on a run started in the background.
signoff_wait() {
  local pid=$1
  local log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

# FUNCTION
# Lock, design and bench of both configurations run side by side, the
# 1.107 GHz block's with coverage and mutants, on the 15 cores between them.
step grade_src make 56g-grade-design
signoff run "$grade_config" --only lock,design,bench -j 4 --out build/signoff/ci-56g \
  > "$logs/grade_bench.signoff" 2>&1 &
grade_bench=$!
step bench signoff_step "$config" "$logs/bench.signoff" \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
step grade_bench signoff_wait "$grade_bench" "$logs/grade_bench.signoff"

# OWN CHECKS
step rx_capture tests/unit/run.sh
step occ_check tests/occ_check/run.sh
step reset_x tests/reset_x/run.sh
step shift_proof tests/proofs/shift_d.sh
step phy_window_cases make phy-window-cases
step grade_occ_check make 56g-occ-check
step grade_reset_x make 56g-rtl-reset-x
step grade_bench_carry make 56g-bench-carry
step grade_bench_records make 56g-bench-records

# SYNTHESIS AND PLACEMENT
# Both configurations are placed side by side, at 8 and 7 threads.
make synth place > "$logs/place_build.log" 2>&1 &
release_place=$!
step grade_synth make 56g-synth
step grade_size signoff_step "$grade_config" "$logs/grade_size.signoff" --only size --out build/signoff/ci-56g-size
step grade_place make 56g-place
step place wait "$release_place"
step size signoff_step "$config" "$logs/size.signoff" --only size --out build/signoff/ci-size
step floorplan make check-floorplan
step grade_floorplan make 56g-check-floorplan
step early signoff_step "$config" "$logs/early.signoff" \
  --early build/ripple_lm/place/ripple_lm.odb -j 8 --out build/signoff/ci-early
step grade_early signoff_step "$grade_config" "$logs/grade_early.signoff" \
  --early build/ripple_lm_56g/place/ripple_lm.odb -j 7 --out build/signoff/ci-56g-early
step scan_shift make scan-shift
step grade_scan_shift make 56g-scan-shift

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
