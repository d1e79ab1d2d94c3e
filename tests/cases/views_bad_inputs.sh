#!/usr/bin/env bash
# Usage: views_bad_inputs.sh VIEWS_DIR DATABASE_FACTS GDS
set -u

cd "$(dirname "$0")/../.."
views=$1
facts=$2
gds=$3
cases=$views/cases
missed=0

# Every case starts from links to the good views and spoils one copy.
setup() {
  rm -rf "${cases:?}/$1"
  mkdir -p "$cases/$1"
  for file in "$views"/*.lef "$views"/*.def "$views"/*.lib "$views"/*.sdc "$views"/*.csv; do
    ln -s "$(realpath "$file")" "$cases/$1/"
  done
  cp "$facts" "$cases/$1/database.txt"
}

spoil() {
  rm "$cases/$1/$2"
  cp "$views/$2" "$cases/$1/$2"
}

# The check must fail and name the fault.
expect() {
  local name=$1
  local pattern=$2
  python3 scripts/check_views.py --rtl rtl/ripple_lm.sv --views "$cases/$name" \
    --database "$cases/$name/database.txt" --gds "$gds" --pin-order flow/pin_order.cfg > "$cases/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -- "$pattern" "$cases/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "caught  $name: $line"
  else
    echo "MISSED  $name (status $status, no line matching '$pattern' in $cases/$name.log)"
    missed=$((missed + 1))
  fi
}

# LIBERTY WITH A PORT MISSING
setup liberty_port
spoil liberty_port ripple_lm_shift_SS.lib
python3 - "$cases/liberty_port/ripple_lm_shift_SS.lib" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("scan_in[3]")')
depth, position = 0, text.index("{", start)
while True:
    depth += {"{": 1, "}": -1}.get(text[position], 0)
    position += 1
    if depth == 0:
        break
open(path, "w").write(text[:start] + text[position:])
EOF
expect liberty_port 'ripple_lm_shift_SS.lib: port scan_in\[3\] has no pin'

# SCAN OUTPUT WITHOUT ARCS, as behind a held clock gate
setup liberty_arcs
spoil liberty_arcs ripple_lm_shift_TT.lib
python3 - "$cases/liberty_arcs/ripple_lm_shift_TT.lib" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("scan_out[10]")')
end = text.index("pin(", start + 4)
body = text[start:end]
while "timing()" in body:
    first = body.index("timing()")
    depth, position = 0, body.index("{", first)
    while True:
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        position += 1
        if depth == 0:
            break
    body = body[:first] + body[position:]
open(path, "w").write(text[:start] + body + text[end:])
EOF
expect liberty_arcs 'ripple_lm_shift_TT.lib: pin scan_out\[10\] lacks edge arcs'

# MISSING VIEW
setup missing
rm "$cases/missing/ripple_lm_capture_FF.lib"
expect missing 'ripple_lm_capture_FF.lib: FileNotFoundError'

# RECTANGULAR DIEAREA
setup def_rectangle
rm "$cases/def_rectangle/ripple_lm.def"
sed -E 's/^DIEAREA .*\( ([0-9]+) 0 \) ;$/DIEAREA ( 0 0 ) ( \1 162540 ) ;/' "$views/ripple_lm.def" \
  > "$cases/def_rectangle/ripple_lm.def"
grep -m1 '^DIEAREA' "$cases/def_rectangle/ripple_lm.def"
expect def_rectangle 'ripple_lm.def DIEAREA is not an L'

# PIN ON THE WRONG LAYER
setup pins_layer
spoil pins_layer ripple_lm_pins.csv
sed -i -E 's/^(clk_sys,input,east,)M4,/\1M6,/' "$cases/pins_layer/ripple_lm_pins.csv"
expect pins_layer 'ripple_lm_pins.csv: clk_sys is on the east side on M6, the database'

# CELL IN THE NOTCH KEEP-OUT
# The cell nearest the notch is moved 1 um north-east.
setup notch_cell
python3 - "$cases/notch_cell/database.txt" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
notch = [int(value) for value in lines[1].split()[1:]][6:8]
best = None
for index, line in enumerate(lines):
    words = line.split()
    if words[0] == "inst":
        distance = max(notch[0] - int(words[5]), notch[1] - int(words[6]))
        if best is None or distance < best[0]:
            best = (distance, index)
words = lines[best[1]].split()
words[3:7] = [str(int(value) + 1000) for value in words[3:7]]
lines[best[1]] = " ".join(words)
print("moved", words[1])
open(path, "w").write("\n".join(lines) + "\n")
EOF
expect notch_cell 'notch: 1 cell shapes lie within 4 um of the notch'

echo
if [ $missed -ne 0 ]; then
  echo "VIEWS CASES FAIL ($missed missed)"
  exit 1
fi
echo "VIEWS CASES PASS"
