#!/usr/bin/env bash
# Usage: pin_compare_bad_inputs.sh RELEASE_DEF RELEASE_PINS CASES_DIR
set -u

cd "$(dirname "$0")/../.."
def=$1
pins=$2
cases=$3
missed=0
rm -rf "$cases"
mkdir -p "$cases"

# Each case is a copy of the 1.107 GHz block's DEF, changed in one way by spoil().
spoil() {
  python3 - "$def" "$cases/$1.def" "$1" <<'PYTHON'
import re
import sys

source, target, case = sys.argv[1:]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS")
pins = text[start:end]
if case == "reordered":
    # Boxes listed backwards and counted from another origin, as another
    # writer may give them: the same shapes in die coordinates.
    entry = re.search(r"- VDD .*?;\n", pins, re.S).group(0)
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    x, y = int(place.group(2)), int(place.group(3))
    boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    moved = [f"+ LAYER {layer} ( {int(x0) + 540} {int(y0) - 270} ) ( {int(x1) + 540} {int(y1) - 270} )"
             for layer, x0, y0, x1, y1 in reversed(boxes)]
    head = entry[:entry.index("+ LAYER")]
    tail = entry[entry.index(place.group(0)):].replace(place.group(0), f"{place.group(1)} ( {x - 540} {y + 270} )")
    changed = head + " ".join(moved) + " + " + tail
elif case == "short_supply_strap":
    entry = re.search(r"- VSS .*?;\n", pins, re.S).group(0)
    box = re.search(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    changed = entry.replace(box.group(0), box.group(0).replace(f"{box.group(4)} )", f"{int(box.group(4)) - 1000} )"), 1)
elif case == "moved_signal_pin":
    entry = re.search(r"- rx_data_0\[0\] .*?;\n", pins, re.S).group(0)
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    changed = entry.replace(place.group(0), f"{place.group(1)} ( {place.group(2)} {int(place.group(3)) + 1080} )")
if changed == entry:
    sys.exit(f"{case}: nothing changed")
open(target, "w").write(text[:start] + pins.replace(entry, changed) + text[end:])
PYTHON
}

compare() {
  python3 scripts/compare_pins.py --release-def "$def" --grade-def "$cases/$1.def" \
    --release-pins "$pins" --grade-pins "$pins" > "$cases/$1.log" 2>&1
}

# The same shapes in another order must pass.
if spoil reordered && compare reordered; then
  echo "PASSED  reordered (VDD's boxes listed backwards from another origin)"
else
  echo "WRONG   reordered: $(tail -1 "$cases/reordered.log")"
  missed=$((missed + 1))
fi

# A change of place must fail and name the pin.
for case in short_supply_strap:VSS moved_signal_pin:rx_data_0; do
  name=${case%%:*}
  pin=${case##*:}
  if ! spoil "$name"; then
    echo "MISSED  $name (the spoil failed)"
    missed=$((missed + 1))
  elif compare "$name"; then
    echo "MISSED  $name (the comparison passed)"
    missed=$((missed + 1))
  elif grep -q "^pin $pin" "$cases/$name.log"; then
    echo "CAUGHT  $name: $(grep -m1 "^pin $pin" "$cases/$name.log" | cut -c1-100)"
  else
    echo "MISSED  $name (failed without naming $pin): $(tail -1 "$cases/$name.log")"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "PIN COMPARE CASES FAIL: $missed wrong"
  exit 1
fi
echo "PIN COMPARE CASES PASS"
