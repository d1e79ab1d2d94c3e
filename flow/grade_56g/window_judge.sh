#!/usr/bin/env bash
# Usage: window_judge.sh DATABASE SPEF OUT_DIR THREADS
# Times every PHY capture flop as sign-off does, one session per corner and
# mode (func and capture at SS and FF), side by side, and writes
# OUT_DIR/MODE_CORNER.tsv. Fails if any session fails.
set -u
db=$1
spef=$2
out=$3
threads=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
pids=()
names=()
for mode in func capture; do
  for corner in SS FF; do
    rm -f "$out/${mode}_$corner.tsv"
    WINDOW_DB=$db WINDOW_SPEF=$spef WINDOW_CORNER=$corner WINDOW_MODE=$mode \
      WINDOW_OUT=$out/${mode}_$corner.tsv THREADS=$threads \
      openroad -no_init -threads "$threads" -exit "$here/window_slacks.tcl" \
      > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    names+=("${mode}_$corner")
  done
done
status=0
for i in "${!pids[@]}"; do
  if ! wait "${pids[$i]}" || [ ! -s "$out/${names[$i]}.tsv" ]; then
    echo "window_judge: ${names[$i]} failed, see $out/${names[$i]}.log"
    tail -n 5 "$out/${names[$i]}.log"
    status=1
  fi
done
exit $status
