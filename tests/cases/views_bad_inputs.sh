#!/usr/bin/env bash
# Usage: views_bad_inputs.sh VIEWS_DIR DATABASE_FACTS GDS [CASES_DIR]
set -u

cd "$(dirname "$0")/../.."
views=$1
facts=$2
gds=$3
cases=${4:-$views/cases}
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

# The check must fail and name the fault. An empty pattern means that the
# spoil itself failed.
expect() {
  local name=$1
  local pattern=$2
  if [ -z "$pattern" ]; then
    echo "MISSED  $name (the spoil failed)"
    missed=$((missed + 1))
    return
  fi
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
sys.path.insert(0, "scripts")
from check_views import notch_gap, read_database
path = sys.argv[1]
notch = read_database(path)["notch"]
lines = open(path).read().splitlines()
best = None
for index, line in enumerate(lines):
    words = line.split()
    if words[0] == "inst":
        gap = notch_gap([int(value) for value in words[3:7]], notch)
        if best is None or gap < best[0]:
            best = (gap, index)
words = lines[best[1]].split()
words[3:7] = [str(int(value) + 1000) for value in words[3:7]]
lines[best[1]] = " ".join(words)
print("moved", words[1])
open(path, "w").write("\n".join(lines) + "\n")
EOF
expect notch_cell 'notch: 1 cell shapes lie within 4 um of the notch'

# SUPPLY SHAPES IN THE NOTCH KEEP-OUT
# Each case draws one shape beside the notch's west edge out to half the
# distance of the nearest shape of its class, or to 2 um if that class keeps
# the 4 um. The check must then name that shape as the nearest, which tells
# its failure apart from one that the layout already has.
cat > "$cases/spoil.py" <<'EOF'
import math
import re
import sys
sys.path.insert(0, "scripts")
import check_views as views


def target(gap, units):
    return min(math.isqrt(gap), round(views.KEEP_OUT_UM * units)) // 2


def beside(box, notch):
    return box[1] >= notch[1] and box[2] <= notch[0]


def facts(path, kind, group, layer, shape_type):
    # A supply strap or pin shape of the dump
    database = views.read_database(path)
    units, notch = database["units"], database["notch"]
    classes = views.notch_classes(views.database_shapes(database), notch, units)
    east = notch[0] - target(classes[(group, None if kind == "pin" else layer)][1], units)
    lines = open(path).read().splitlines()
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if kind == "supply" and (words[0] != "supply" or words[2:4] != [shape_type, layer]):
            continue
        if kind == "pin" and (words[0] != "pin" or f"{words[1]} pin" != group or words[4] != layer):
            continue
        box = tuple(int(value) for value in words[-4:])
        if beside(box, notch):
            found.append((notch[0] - box[2], index))
    _, index = min(found)
    words = lines[index].split()
    words[-2] = str(east)
    lines[index] = " ".join(words)
    open(path, "w").write("\n".join(lines) + "\n")
    box = tuple(int(value) for value in words[-4:])
    name = f"{words[1]} {shape_type}" if kind == "supply" else f"{words[1]} on {layer}"
    return name, views.box_um(box, units)


def def_strap(path, layer):
    # A special wire of the DEF, drawn east
    units, _, statements = views.read_def(path)
    notch = views.read_database(sys.argv[3])["notch"]
    vias = {words[1]: views.def_via(words) for words in statements.get("VIAS", [])}
    shapes = [(("SPECIALNETS", name), description, box)
              for net, description, name, box in views.def_special_wiring(statements["SPECIALNETS"], vias)]
    east = notch[0] - target(views.notch_classes(shapes, notch, units)[("SPECIALNETS", layer)][1], units)
    wire = re.compile(rf"^(\s*(?:NEW|\+ ROUTED) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( )(\d+)( (?:\*|\4) \).*)$")
    lines = open(path).read().split("\n")
    found = []
    net = None
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        match = wire.match(line) if inside else None
        if match:
            width, x0, y, x1 = (int(match.group(number)) for number in (2, 3, 4, 5))
            box = (x0, y - width // 2, x1, y - width // 2 + width)
            if x0 < x1 and beside(box, notch):
                found.append((notch[0] - x1, index, net, box))
    _, index, net, box = min(found)
    match = wire.match(lines[index])
    lines[index] = f"{match.group(1)}{east}{match.group(6)}"
    open(path, "w").write("\n".join(lines))
    return f"{net} STRIPE", views.box_um((box[0], box[1], east, box[3]), units)


def lef_pin(path, pin, layer):
    # A pin shape of the abstract, drawn east
    database = views.read_database(sys.argv[3])
    units, notch = database["units"], database["notch"]
    _, pins, _ = views.read_lef(path, "ripple_lm")
    boxes = [tuple(round(value * units) for value in rect) for name, rect in pins[pin]["shapes"]]
    east = notch[0] - target(min(views.notch_gap(box, notch) for box in boxes), units)
    lines = open(path).read().split("\n")
    found = []
    current = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            current = [words[1], None]
        elif words[:1] == ["LAYER"] and current:
            current[1] = words[1]
        elif words[:1] == ["RECT"] and current == [pin, layer]:
            box = tuple(round(float(value) * units) for value in words[1:5])
            if beside(box, notch):
                found.append((notch[0] - box[2], index, box))
    _, index, box = min(found)
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    corners = [value / units for value in (box[0], box[1], east, box[3])]
    lines[index] = indent + "RECT  " + " ".join(f"{value:g}" for value in corners) + " ;"
    open(path, "w").write("\n".join(lines))
    return f"{pin} on {layer}", views.box_um((box[0], box[1], east, box[3]), units)


case, path = sys.argv[1:3]
if case == "facts_strap":
    name, box = facts(path, "supply", "supply", "M8", "STRIPE")
    print(f"notch: [0-9]* supply shapes on M8 lie within 4 um of the notch, nearest {name} {box}")
elif case == "facts_pin":
    name, box = facts(path, "pin", "VSS pin", "M8", None)
    print(f"notch: [0-9]* VSS pin shapes lie within 4 um of the notch, nearest {name} {box}")
elif case == "def_strap":
    name, box = def_strap(path, "M8")
    print(f"ripple_lm.def: [0-9]* SPECIALNETS shapes on M8 lie within 4 um of the notch, nearest {name} {box}")
elif case == "lef_pin":
    name, box = lef_pin(path, "VSS", "M8")
    print(f"lef: [0-9]* VSS pin shapes lie within 4 um of the notch, nearest {name} {box}")
EOF

# Strap end in the facts
setup facts_strap
pattern=$(python3 "$cases/spoil.py" facts_strap "$cases/facts_strap/database.txt" "$facts")
expect facts_strap "$pattern"

# Strap end in the DEF
setup def_strap
spoil def_strap ripple_lm.def
pattern=$(python3 "$cases/spoil.py" def_strap "$cases/def_strap/ripple_lm.def" "$facts")
expect def_strap "$pattern"

# Supply pin shape in the facts
setup facts_pin
pattern=$(python3 "$cases/spoil.py" facts_pin "$cases/facts_pin/database.txt" "$facts")
expect facts_pin "$pattern"

# Supply pin shape in the LEF
setup lef_pin
spoil lef_pin ripple_lm.lef
pattern=$(python3 "$cases/spoil.py" lef_pin "$cases/lef_pin/ripple_lm.lef" "$facts")
expect lef_pin "$pattern"

echo
if [ $missed -ne 0 ]; then
  echo "VIEWS CASES FAIL ($missed missed)"
  exit 1
fi
echo "VIEWS CASES PASS"
