#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
config=signoff/ripple_lm.toml
slip_config=signoff/ripple_lm_slip.toml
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
# The slip ECO's bench and mutants run beside release 1.1's, each on about
# half the cores, to keep CI near its 20 minutes.
step slip_src make slip-src
signoff run "$slip_config" --only lock,design,bench,mutants -j 7 --out build/signoff/ci-slip \
  > "$logs/slip_bench.signoff" 2>&1 &
slip_bench=$!
step bench signoff_step "$config" "$logs/bench.signoff" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
step rx_capture tests/unit/run.sh
step occ_check tests/occ_check/run.sh
step reset_x tests/reset_x/run.sh
step shift_proof tests/proofs/shift_d.sh
step bench_carry make bench-carry
step bench_records make bench-records

# SLIP ECO FUNCTION
step slip_bench signoff_wait "$slip_bench" "$logs/slip_bench.signoff"
step slip_rx_capture make slip-unit
step slip_reset_x make slip-reset-x
step slip_patch_cases tests/cases/slip_patch_cases.sh

# SYNTHESIS AND PLACEMENT
step synth make synth
step size signoff_step "$config" "$logs/size.signoff" --only size --out build/signoff/ci-size
step place make place THREADS=8
step floorplan make check-floorplan THREADS=8
step early signoff_step "$config" "$logs/early.signoff" --early build/ripple_lm/place/ripple_lm.odb -j 8
step scan_shift make scan-shift THREADS=8

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
