#!/usr/bin/env bash
# The PHY window check on written timing tables: a good set passes, and each
# spoiled copy must fail with its own message.
# Usage: tests/cases/phy_window_bad_inputs.sh [OUT_DIR]
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/phy_window_cases}
rm -rf "$out"
mkdir -p "$out"
missed=0

# A set of tables in sign-off's layout, every flop at 8 ps on each side.
write_good() {
  python3 - "$1" <<'PY'
import sys
from pathlib import Path
root = Path(sys.argv[1])
for mode in ("func", "capture"):
    for corner in ("SS", "FF"):
        folder = root / mode / corner
        folder.mkdir(parents=True)
        with (folder / "sta.tsv").open("w") as handle:
            handle.write("worst\tmax\t0.008000\n")
            for lane in range(8):
                for half in "ab":
                    for bit in range(24):
                        pin = f"u_lane[{lane}].u_capture/half_{half}[{bit}]_reg/D"
                        handle.write(f"slack\tmax\tsetup\t0\t0.008000\t{pin}\trx_data_{lane}[{bit}]\n")
                        handle.write(f"slack\tmin\thold\t0\t0.008000\t{pin}\trx_data_{lane}[{bit}]\n")
            handle.write("slack\tmax\tsetup\t0\t0.001000\tu_fifo[0]/entry[1]_reg/D\tu_fifo[0]/entry[0]_reg/CLK\n")
PY
}

check() {
  python3 scripts/check_phy_window.py --timing "$1" > "$1.log" 2>&1
}

expect_fail() {
  local name=$1
  local pattern=$2
  check "$out/$name"
  local status=$?
  local line
  line=$(grep -m1 -- "$pattern" "$out/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "caught  $name: $line"
  else
    echo "MISSED  $name (status $status, no line matching '$pattern' in $out/$name.log)"
    missed=$((missed + 1))
  fi
}

write_good "$out/good"
if check "$out/good" && grep -q "PHY WINDOW CHECK PASS" "$out/good.log"; then
  echo "passed  good"
else
  echo "MISSED  good (the good set failed, see $out/good.log)"
  missed=$((missed + 1))
fi

# One flop 4.9 ps short of hold at FF in capture
cp -r "$out/good" "$out/hold_short"
sed -i 's/^\(slack\tmin\thold\t0\t\)0.008000\(\tu_lane\[0\]\.u_capture\/half_a\[2\]_reg\/D\)/\10.004900\2/' \
  "$out/hold_short/capture/FF/sta.tsv"
expect_fail hold_short "under the margin: 4.90 ps u_lane\[0\].u_capture/half_a\[2\]_reg/D"

# One flop 4.9 ps short of setup at SS in func
cp -r "$out/good" "$out/setup_short"
sed -i 's/^\(slack\tmax\tsetup\t0\t\)0.008000\(\tu_lane\[4\]\.u_capture\/half_a\[7\]_reg\/D\)/\10.004900\2/' \
  "$out/setup_short/func/SS/sta.tsv"
expect_fail setup_short "under the margin: 4.90 ps u_lane\[4\].u_capture/half_a\[7\]_reg/D"

# A flop without its hold line
cp -r "$out/good" "$out/flop_missing"
sed -i '/^slack\tmin\thold\t0\t[0-9.]*\tu_lane\[7\]\.u_capture\/half_b\[23\]_reg\/D/d' "$out/flop_missing/func/FF/sta.tsv"
expect_fail flop_missing "slacks missing, first u_lane\[7\].u_capture/half_b\[23\]_reg/D hold"

# A table missing
cp -r "$out/good" "$out/table_missing"
rm "$out/table_missing/capture/SS/sta.tsv"
expect_fail table_missing "capture/SS/sta.tsv is missing"

# A slack line that does not parse
cp -r "$out/good" "$out/unparsed"
sed -i '0,/^slack\tmax\tsetup\t0\t0.008000/s//slack\tmax\tsetup\t0\tnan?/' "$out/unparsed/func/FF/sta.tsv"
expect_fail unparsed "unparsed slack 'nan?'"

if [ $missed -ne 0 ]; then
  echo "PHY WINDOW CASES: $missed missed"
  exit 1
fi
echo "PHY WINDOW CASES: all caught"
