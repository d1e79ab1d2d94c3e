#!/bin/bash
# Usage: tests/bench/run.sh OUT [--records N] [--patch FILE] [--wrapper FILE TOP] [--run PLUSARGS]...
# Builds the top-level bench with Verilator from a copy of the RTL in OUT/src and runs it once for each
# --run, or for every entry of design.json's bench plusargs. RX_PERIOD_PS sets the clk_rx period in ps
# in place of design.json's.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:?usage: tests/bench/run.sh OUT [options]}
shift
RECORDS=""
PATCH=""
WRAPPER=""
TOP=""
RUNS=()
while [ $# -gt 0 ]; do
  case "$1" in
    --records) RECORDS=$2; shift 2 ;;
    --patch)   PATCH=$2; shift 2 ;;
    --wrapper) WRAPPER=$2; TOP=$3; shift 3 ;;
    --run)     RUNS+=("$2"); shift 2 ;;
    *) echo "unknown option $1"; echo "BENCH RUNS FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "$1"
  echo "BENCH RUNS FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
case "$PATCH" in /*|"") ;; *) PATCH=$ROOT/$PATCH ;; esac
case "$WRAPPER" in /*|"") ;; *) WRAPPER=$ROOT/$WRAPPER ;; esac

# DESIGN.JSON
read_design() {
  python3 - "$ROOT/design.json" "$1" << 'EOF' || fail "design.json is unreadable"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
what = sys.argv[2]
if what == "rtl":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(bench["files"]))
elif what == "top":
    print(bench["top"])
elif what == "period":
    print(design["clocks"][0]["period_ns"])
elif what == "plusargs":
    print("\n".join(bench["plusargs"]))
EOF
}

mapfile -t RTL_FILES < <(read_design rtl)
mapfile -t BENCH_FILES < <(read_design bench)
PERIOD=$(read_design period)
[ -n "$TOP" ] || TOP=$(read_design top)
if [ ${#RUNS[@]} -eq 0 ]; then
  mapfile -t RUNS < <(read_design plusargs)
fi
[ ${#RTL_FILES[@]} -gt 0 ] && [ ${#BENCH_FILES[@]} -gt 0 ] && [ ${#RUNS[@]} -gt 0 ] && [ -n "$PERIOD" ] \
  || fail "design.json names no RTL, bench files, runs or clock"

# CLK_RX PERIOD
PERIOD_FROM=design.json
if [ -n "${RX_PERIOD_PS:-}" ]; then
  [[ $RX_PERIOD_PS =~ ^[1-9][0-9]*$ ]] || fail "RX_PERIOD_PS must be a whole number of ps, not $RX_PERIOD_PS"
  PERIOD=$(printf "%d.%03d" $((RX_PERIOD_PS / 1000)) $((RX_PERIOD_PS % 1000)))
  PERIOD_FROM=RX_PERIOD_PS
fi
in_ps() {
  awk -v ns="$1" 'BEGIN { if (ns !~ /^[0-9]*\.?[0-9]+$/) exit 1; printf "%d\n", ns * 1000 + 0.5 }'
}
PERIOD_PS=$(in_ps "$PERIOD") || fail "clk_rx period $PERIOD is not a number of ns"
echo "clk_rx period $PERIOD ns ($PERIOD_FROM)"

# The bench reads the first +period_ns it is given, so a run's own one is dropped when it agrees with
# the period above and stops the script when it does not.
for index in "${!RUNS[@]}"; do
  read -ra words <<< "${RUNS[$index]}"
  kept=()
  for word in "${words[@]}"; do
    case "$word" in
      +period_ns=*)
        [ "$(in_ps "${word#+period_ns=}")" = "$PERIOD_PS" ] \
          || fail "run '${RUNS[$index]}' sets $word, but clk_rx runs at $PERIOD ns" ;;
      *) kept+=("$word") ;;
    esac
  done
  [ ${#kept[@]} -eq ${#words[@]} ] || RUNS[$index]="${kept[*]}"
done

# RTL COPY
rm -rf "$OUT"
mkdir -p "$OUT/src"
SOURCES=()
for file in "${RTL_FILES[@]}"; do
  mkdir -p "$OUT/src/$(dirname "$file")"
  cp "$ROOT/$file" "$OUT/src/$file" || fail "missing $file"
  SOURCES+=("$OUT/src/$file")
done
if [ -n "$PATCH" ]; then
  patch -s -p1 -d "$OUT/src" < "$PATCH" || fail "patch $PATCH does not apply"
fi

# The top's parameter default is rewritten in the copy, because the bench instantiates the design
# without overrides.
if [ -n "$RECORDS" ]; then
  TOP_RTL=$OUT/src/rtl/ripple_lm.sv
  sed -i "s/^\(  parameter int RECORDS_PER_CYCLE = \)[0-9]*$/\1$RECORDS/" "$TOP_RTL"
  grep -q "^  parameter int RECORDS_PER_CYCLE = $RECORDS$" "$TOP_RTL" \
    || fail "RECORDS_PER_CYCLE of rtl/ripple_lm.sv could not be set to $RECORDS"
fi

# BUILD
BENCH_SOURCES=()
for file in "${BENCH_FILES[@]}"; do
  [ -f "$ROOT/$file" ] || fail "missing $file"
  BENCH_SOURCES+=("$ROOT/$file")
done
[ -z "$WRAPPER" ] || [ -f "$WRAPPER" ] || fail "missing $WRAPPER"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -j 4 --build-jobs 4 \
  --Mdir "$OUT/obj" -o bench --top-module "$TOP" \
  "$ROOT/tests/bench/models.v" "$ROOT/macros/fakeregfile_64x64.v" "${SOURCES[@]}" \
  "${BENCH_SOURCES[@]}" $WRAPPER > "$OUT/build.log" 2>&1 \
  || { tail -n 20 "$OUT/build.log"; fail "bench build failed"; }
[ -x "$OUT/obj/bench" ] || fail "bench build left no binary"
printf "build %.0f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
# A run passes as the sign-off bench judges one: BENCH PASS printed, no BENCH FAIL, no error or failed
# assertion, and a clean exit within the time limit.
failed=0
echo "clk_rx period $PERIOD ns" > "$OUT/summary.txt"
printf "%-28s %-6s %8s\n" "run" "result" "seconds" | tee -a "$OUT/summary.txt"
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$OUT/run.$name.log"
  start=$(date +%s.%N)
  (cd "$ROOT" && timeout 600 "$OUT/obj/bench" +verilator+seed+1 $plusargs +period_ns="$PERIOD") > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=pass
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log" \
     || grep -q '%Error\|Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-28s %-6s %8.1f\n" "$name" "$result" "$seconds" | tee -a "$OUT/summary.txt"
  if [ $result = FAIL ]; then
    grep -m 5 '^ERROR\|%Error\|Assertion' "$log" | sed 's/^/    /'
    [ $status -eq 124 ] && echo "    time-out after 600 s"
  fi
done

if [ $failed -gt 0 ]; then
  echo "$failed of ${#RUNS[@]} runs failed" | tee -a "$OUT/summary.txt"
  echo "BENCH RUNS FAIL"
  exit 1
fi
echo "BENCH RUNS PASS"
