#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

CORNERS = {  # name: (voltage, temperature)
    "SS": (0.63, 100.0),
    "TT": (0.70, 25.0),
    "FF": (0.77, 0.0),
}
MODE_CLOCKS = {
    "func": {"clk_rx", "clk_sys", "clk_ring"},
    "shift": {"clk_scan"},
    "capture": {"clk_rx", "clk_sys", "clk_scan"},
}
CLOCK_PORTS = {"clk_rx", "clk_sys", "clk_ring", "clk_scan"}
COMPARED_ARC = {  # mode: (output, clock) compared across corners
    "func": ("ring_out_data[0]", "clk_ring"),
    "shift": ("scan_out[0]", "clk_scan"),
    "capture": ("axis_tdata[0]", "clk_sys"),
}
SIGNAL_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = ("POWER", "GROUND")
NOTCH_FRACTION = (104.0 / 160.0, 92.4 / 154.0)  # first cut
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
PORT_LOAD_FF = 4.0
KEEP_OUT_UM = 4.0
OUTLINE_LAYER = (235, 0)  # DIEAREA in the platform's KLayout layer map
POSITION_TOLERANCE_UM = 0.001

failures = []


def fail(message):
    failures.append(message)
    print(f"fail: {message}")


# RTL PORTS
def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"module\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"no ports in module {top}")
    return ports


def base_name(port):
    return port.split("[")[0]


# LEF
def read_lef(path, top):
    size = None
    pins = {}
    obstructions = []
    inside = None
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1]
        elif inside != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "OBS":
            pin = "obs"
        elif words[0] == "END" and len(words) > 1 and pin not in (None, "obs") and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and pin == "obs":
            pin = None
        elif words[0] == "DIRECTION" and isinstance(pin, dict):
            pin["direction"] = words[1]
        elif words[0] == "USE" and isinstance(pin, dict):
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if pin == "obs":
                obstructions.append((layer, rect))
            elif isinstance(pin, dict):
                pin["shapes"].append((layer, rect))
    if size is None:
        raise ValueError(f"no MACRO {top} with a SIZE in {path}")
    return size, pins, obstructions


def covers(rects, box):
    bx0, by0, bx1, by1 = box
    clipped = [(max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({bx0, bx1} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in clipped if x0 <= left and x1 >= right)
        reach = by0
        for y0, y1 in spans:
            if y0 > reach:
                break
            reach = max(reach, y1)
        if reach < by1:
            return False
    return True


def check_lef(path, top, ports, database):
    size, pins, obstructions = read_lef(path, top)
    width, height = size
    print(f"lef: {path.name}, {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstruction shapes")
    _, _, die_width, die_height = database["box"]
    if abs(width - die_width) > POSITION_TOLERANCE_UM or abs(height - die_height) > POSITION_TOLERANCE_UM:
        fail(f"lef: SIZE {width} x {height} um is not the database's {die_width} x {die_height} um")

    # Notch
    # The writer cuts the notch's obstruction into rectangles that differ by
    # layer, so each layer's cover of the notch is measured.
    corners = [(x0, y0) for layer, (x0, y0, x1, y1) in obstructions
               if layer in ROUTING_LAYERS and x1 == width and y1 == height and x0 > 0 and y0 > 0]
    notch_box = None
    if not corners:
        fail("lef: no obstruction at the north-east corner states the notch")
    else:
        notch_box = (min(x for x, _ in corners), min(y for _, y in corners), width, height)
        # A layout that blocks every layer in the keep-out strip along the
        # notch edges gets one obstruction for notch and strip together.
        strip_x, strip_y = database["notch"][0] - KEEP_OUT_UM, database["notch"][1] - KEEP_OUT_UM
        if abs(notch_box[0] - strip_x) <= POSITION_TOLERANCE_UM and abs(notch_box[1] - strip_y) <= POSITION_TOLERANCE_UM:
            print(f"lef: obstruction from x {notch_box[0]}, y {notch_box[1]} covers the notch and its "
                  f"{KEEP_OUT_UM} um strip")
            notch_box = (database["notch"][0], database["notch"][1], width, height)
        print(f"lef: notch x {notch_box[0]} to {width}, y {notch_box[1]} to {height}")
        expected = (width * NOTCH_FRACTION[0], height * NOTCH_FRACTION[1])
        if abs(notch_box[0] - expected[0]) > 1.0 or abs(notch_box[1] - expected[1]) > 1.0:
            fail(f"lef: notch corner ({notch_box[0]}, {notch_box[1]}) is not at the scaled first cut "
                 f"({expected[0]:.2f}, {expected[1]:.2f})")
        notch_x, notch_y = database["notch"][:2]
        if abs(notch_box[0] - notch_x) > POSITION_TOLERANCE_UM or abs(notch_box[1] - notch_y) > POSITION_TOLERANCE_UM:
            fail(f"lef: notch corner ({notch_box[0]}, {notch_box[1]}) is not the database's ({notch_x}, {notch_y})")
        for layer in ROUTING_LAYERS:
            rects = [rect for name, rect in obstructions if name == layer]
            if not covers(rects, notch_box):
                fail(f"lef: the notch is not obstructed on {layer}")

    # Signal pins
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            fail(f"lef: port {port} has no pin")
            continue
        if (pin["direction"] or "").lower() != direction:
            fail(f"lef: pin {port} is {pin['direction']}, the RTL has {direction}")
        if not pin["shapes"]:
            fail(f"lef: pin {port} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 <= 0:
                edge = "west"
            elif x1 >= width:
                edge = "east"
            elif y0 <= 0:
                edge = "south"
            else:
                edge = "inside or north"
            if layer not in SIGNAL_LAYERS.get(edge, set()):
                fail(f"lef: pin {port} has a {layer} shape on the {edge} edge")
            if notch_box and x1 > notch_box[0] and y1 > notch_box[1]:
                fail(f"lef: pin {port} lies in the notch")
    for name in sorted(set(pins) - set(ports)):
        if pins[name]["use"] not in ("POWER", "GROUND"):
            fail(f"lef: pin {name} is not a port of the RTL")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            fail(f"lef: no {use} pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not SUPPLY_LAYERS <= layers:
            fail(f"lef: {name} has shapes on {sorted(layers)}, not on both of {sorted(SUPPLY_LAYERS)}")

    # Notch keep-out
    units = database["units"]
    notch = tuple(round(value * units) for value in (notch_box or database["notch"]))
    shapes = [((pin_group(name, pin["use"]), None), f"{name} on {layer}", tuple(round(value * units) for value in rect))
              for name, pin in pins.items() for layer, rect in pin["shapes"]]
    report_notch("lef", notch_classes(shapes, notch, units), units)


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # A simple attribute may end at the line without its semicolon.
    text = re.sub(r"(?m)^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text)
    return TOKEN.findall(text)


def parse_group(tokens, position):
    # Returns the statements of one group body and the position after its '}'.
    body = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            body.append(("attr", name, " ".join(value).strip('"')))
            position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner, position = parse_group(tokens, position + 1)
                body.append(("group", name, arguments, inner))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body.append(("complex", name, arguments))
        else:
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
    return body, position


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def attribute(body, name):
    for item in body:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return None


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    body, _ = parse_group(tokens, 0)
    return groups(body, "library")[0]


def numbers(arguments):
    return [float(value) for value in ",".join(arguments).replace(" ", "").split(",") if value]


def table(timing, name):
    for item in timing:
        if item[0] == "group" and item[1] == name:
            found = {inner[1]: numbers(inner[2]) for inner in item[3] if inner[0] == "complex"}
            return found.get("index_1"), found.get("values")
    return None, None


def at_load(index, values, load):
    if index is None or len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


def expected_arcs(port, mode, budgets):
    # (clocks allowed, timing types that must all be present)
    name = base_name(port)
    test_clock = "clk_scan" if mode == "shift" else None
    if name.startswith("rx_data_"):
        if mode == "shift":
            # Bounded as asynchronous inputs in shift, so setup only
            return {"clk_scan"}, {"setup_rising", "setup_falling"}
        return {"clk_rx"}, {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
    if name in ("axis_tdata", "axis_tvalid", "axis_tlast"):
        return {test_clock or "clk_sys"}, {"rising_edge"}
    if name == "axis_tready":
        return {test_clock or "clk_sys"}, {"setup_rising", "hold_rising"}
    if name in ("ring_in_data", "ring_in_valid"):
        return {"clk_ring" if mode == "func" else "clk_scan"}, {"setup_rising", "hold_rising"}
    if name in ("ring_out_data", "ring_out_valid"):
        return {"clk_ring" if mode == "func" else "clk_scan"}, {"rising_edge"}
    if name in ("scan_in", "scan_out"):
        # Each chain is timed on the clock of its own end register.
        clocks = budgets.get(port)
        if not clocks:
            raise ValueError(f"{port} has no budget in the {mode} SDC")
        return clocks, {"setup", "hold"} if name == "scan_in" else {"edge"}
    return None


def check_liberty(path, mode, corner, top, ports, budgets):
    library = read_liberty(path)
    body = library[3]
    voltage, temperature = CORNERS[corner]

    # Operating conditions
    conditions = groups(body, "operating_conditions")
    default = attribute(body, "default_operating_conditions")
    if len(conditions) != 1 or default != conditions[0][2][0]:
        fail(f"{path.name}: no single operating_conditions group named as the default")
    else:
        group = conditions[0][3]
        seen = (float(attribute(group, "voltage")), float(attribute(group, "temperature")))
        if seen != (voltage, temperature):
            fail(f"{path.name}: operating conditions {default} are {seen}, {corner} is {(voltage, temperature)}")
    nominal = (float(attribute(body, "nom_voltage") or "nan"), float(attribute(body, "nom_temperature") or "nan"))
    if nominal != (voltage, temperature):
        fail(f"{path.name}: nominal {nominal} is not {corner} {(voltage, temperature)}")
    if library[2][0] != f"{top}_{mode}_{corner}":
        fail(f"{path.name}: library {library[2][0]} is not {top}_{mode}_{corner}")

    cells = [group for group in groups(body, "cell") if group[2][0] == top]
    if len(cells) != 1:
        fail(f"{path.name}: no cell {top}")
        return {}
    cell = cells[0][3]

    # Pins, bus members included
    pins = {}
    for group in groups(cell, "pin"):
        pins[group[2][0]] = group[3]
    for bus in groups(cell, "bus"):
        for group in groups(bus[3], "pin"):
            pins[group[2][0]] = group[3]
    for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
        fail(f"{path.name}: pin {name} is not a port of the RTL")

    clock_out = {}
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            fail(f"{path.name}: port {port} has no pin")
            continue
        if attribute(pin, "direction") != direction:
            fail(f"{path.name}: pin {port} is {attribute(pin, 'direction')}, the RTL has {direction}")
        if port in CLOCK_PORTS and (attribute(pin, "clock") == "true") != (port in MODE_CLOCKS[mode]):
            state = "runs" if port in MODE_CLOCKS[mode] else "is stopped"
            fail(f"{path.name}: clock port {port} {state} in {mode} but has clock : {attribute(pin, 'clock')}")
        try:
            wanted = expected_arcs(port, mode, budgets)
        except ValueError as error:
            fail(f"{path.name}: {error}")
            continue
        if wanted is None:
            continue
        clocks, types = wanted
        found = set()
        for timing in groups(pin, "timing"):
            timing_body = timing[3]
            related = attribute(timing_body, "related_pin")
            kind = attribute(timing_body, "timing_type") or ""
            if related not in clocks:
                fail(f"{path.name}: pin {port} has a {kind} arc from {related}, expected only {'/'.join(sorted(clocks))}")
                continue
            found.add(kind)
            found.add(kind.split("_")[0])
            if kind.endswith("_edge"):
                found.add("edge")
            if kind == "rising_edge":
                delays = []
                for name in ("cell_rise", "cell_fall"):
                    index, values = table(timing_body, name)
                    if values:
                        delays.append(at_load(index, values, PORT_LOAD_FF))
                if delays:
                    clock_out[(port, related)] = max(delays)
        missing = types - found
        if missing:
            fail(f"{path.name}: pin {port} lacks {', '.join(sorted(missing))} arcs from {'/'.join(sorted(clocks))}")
    return clock_out


# SDC BUDGETS
def sdc_budgets(path):
    # port: clocks of its set_input_delay and set_output_delay lines
    budgets = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith(("set_input_delay ", "set_output_delay ")):
            continue
        match = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", line)
        if not match:
            raise ValueError(f"{path}: unparsed port delay: {line}")
        for port in match.group(2).split():
            budgets.setdefault(port, set()).add(match.group(1))
    if not budgets:
        raise ValueError(f"{path}: no port budgets")
    return budgets


# DATABASE
def database_record(words):
    # One shape of the dump as (kind, fields, box)
    kind = words[0] if words else None
    width = {"pin": 5, "inst": 3, "supply": 4, "via": 7, "wire": 4}.get(kind)
    if width is None or len(words) != width + 4:
        return None
    return kind, tuple(words[1:width]), tuple(int(value) for value in words[width:])


def read_database(path):
    source = None
    units = None
    outline = None
    records = {"pin": [], "inst": [], "supply": [], "via": [], "wire": []}
    nearest = []
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if ended or not words:
            raise ValueError(f"{path}: unparsed line: {line}")
        record = database_record(words[1:] if words[0] == "nearest" else words)
        if words[0] == "database" and len(words) == 2:
            source = words[1]
        elif words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            outline = [int(value) for value in words[1:]]
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif record and words[0] == "nearest":
            nearest.append(record)
        elif record:
            kind, fields, box = record
            records[kind].append((fields, box))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if source is None or units is None or outline is None or not records["pin"] or not records["inst"]:
        raise ValueError(f"{path} lacks the database, the units, the outline, the pins or the instances")
    if not ended:
        raise ValueError(f"{path} ends early")
    pins = [(name, direction.lower(), use, layer, box) for (name, direction, use, layer), box in records["pin"]]
    instances = [(name, master, box) for (name, master), box in records["inst"]]
    points = list(zip(outline[0::2], outline[1::2]))
    return {
        "source": source,
        "units": units,
        "points": points,
        "notch": l_notch(points, "database outline"),
        "box": bounding_box(points),
        "pins": pins,
        "instances": instances,
        "records": records,
        "nearest": nearest,
    }


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def l_notch(points, what):
    # The notch box of an L whose north-east corner is cut away
    corners = list(dict.fromkeys(points))
    x0, y0, x1, y1 = bounding_box(corners)
    inner = [(x, y) for x, y in corners if x0 < x < x1 and y0 < y < y1]
    if len(corners) != 6 or len(inner) != 1:
        raise ValueError(f"{what} is not an L: {corners}")
    notch_x, notch_y = inner[0]
    if set(corners) != {(x0, y0), (x0, y1), (notch_x, y1), (notch_x, notch_y), (x1, notch_y), (x1, y0)}:
        raise ValueError(f"{what} is not an L with its notch at the north-east corner: {corners}")
    return notch_x, notch_y, x1, y1


def in_microns(database):
    # Outline, notch and box in um
    units = database["units"]
    scaled = {key: tuple(value / units for value in database[key]) for key in ("notch", "box")}
    scaled["points"] = [(x / units, y / units) for x, y in database["points"]]
    scaled["units"] = units
    return scaled


# NOTCH DISTANCE
# The distance of a shape to the notch is the Euclidean distance between the
# two rectangles. It is kept squared, in database units, so that the keep-out
# compares exactly.
def notch_gap(box, notch):
    dx = max(notch[0] - box[2], box[0] - notch[2], 0)
    dy = max(notch[1] - box[3], box[1] - notch[3], 0)
    return dx * dx + dy * dy


def gap_um(gap, units):
    return math.sqrt(gap) / units


def box_um(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def layer_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer or "")
    return (int(match.group(2)), match.group(1)) if match else (99, layer or "")


def notch_classes(shapes, notch, units):
    # shapes: (class, description, box). Returns class: [count within the
    # keep-out, nearest gap, its description, its box].
    keep_out = round(KEEP_OUT_UM * units) ** 2
    classes = {}
    for name, description, box in shapes:
        gap = notch_gap(box, notch)
        found = classes.setdefault(name, [0, None, None, None])
        if gap < keep_out:
            found[0] += 1
        if found[1] is None or (gap, description, box) < tuple(found[1:]):
            found[1:] = [gap, description, box]
    return classes


def report_notch(prefix, classes, units):
    # Classes are (group, layer). Signal wiring may run in the keep-out, so its
    # figures are printed only.
    for group, layer in sorted(classes, key=lambda item: (item[0], layer_order(item[1]))):
        count, gap, description, box = classes[(group, layer)]
        label = f"{group} shapes" + (f" on {layer}" if layer else "")
        nearest = f"{description} {box_um(box, units)} at {gap_um(gap, units):.3f} um"
        print(f"{prefix}: {label}, nearest {nearest}, {count} within {KEEP_OUT_UM:g} um")
        if count and group != "signal wire":
            fail(f"{prefix}: {count} {label} lie within {KEEP_OUT_UM:g} um of the notch, nearest {nearest}")


def pin_group(name, use):
    return f"{name} pin" if use in SUPPLY_USES else "signal pin"


def pin_side(box, die_box):
    if box[0] <= die_box[0]:
        return "west"
    if box[2] >= die_box[2]:
        return "east"
    if box[1] <= die_box[1]:
        return "south"
    return "none"


# PIN ORDER
def pin_order(path):
    # port: (side, layer) as the floorplan places it
    placed = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        side, _, _, layers = words[:4]
        layers = layers.split(",")
        names = []
        for word in words[4:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(word)
        for index, name in enumerate(names):
            placed[name] = (side, layers[index % len(layers)])
    return placed


def check_pins(path, ports, database, order, budgets):
    lines = Path(path).read_text().splitlines()
    if not lines or not re.match(r"# Generated by \S+", lines[0]):
        fail(f"{path.name}: the first line does not say by what the table is generated")
    rows = list(csv.DictReader(lines[1:]))
    columns = ["port", "direction", "side", "layer", "x_um", "y_um", "budget_clock", "budget_edge", "note"]
    if not lines[1:] or lines[1].split(",") != columns:
        fail(f"{path.name}: the header is not {','.join(columns)}")
        return

    units = database["units"]
    die_box = database["box"]
    shapes = {}
    for name, direction, use, layer, box in database["pins"]:
        if use not in ("POWER", "GROUND"):
            shapes.setdefault(name, []).append((direction, layer, box))
    print(f"pins: {path.name}, {len(rows)} rows, {len(shapes)} signal pins in the database")
    if len(rows) != len(shapes):
        fail(f"{path.name}: {len(rows)} rows for {len(shapes)} pins of the database")
    seen = set()
    sides = {}
    for row in rows:
        port = row["port"]
        if port in seen:
            fail(f"{path.name}: {port} is listed twice")
        seen.add(port)
        if port not in ports:
            fail(f"{path.name}: {port} is not a port of the RTL")
            continue
        if row["direction"] != ports[port]:
            fail(f"{path.name}: {port} is {row['direction']}, the RTL has {ports[port]}")

        # Against the database
        if len(shapes.get(port, [])) != 1:
            fail(f"{path.name}: {port} has {len(shapes.get(port, []))} shapes in the database, not one")
            continue
        direction, layer, box = shapes[port][0]
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        side = pin_side(box, die_box)
        sides[side] = sides.get(side, 0) + 1
        if row["direction"] != direction:
            fail(f"{path.name}: {port} is {row['direction']}, the database has {direction}")
        if row["side"] != side or row["layer"] != layer:
            fail(f"{path.name}: {port} is on the {row['side']} side on {row['layer']}, "
                 f"the database has it on the {side} side on {layer}")
        position = (float(row["x_um"]), float(row["y_um"]))
        if max(abs(position[0] - centre[0]), abs(position[1] - centre[1])) > POSITION_TOLERANCE_UM:
            fail(f"{path.name}: {port} is at {position}, the database has it at ({centre[0]:.4f}, {centre[1]:.4f})")

        # Against the pin order
        if port not in order:
            fail(f"{path.name}: {port} is not in the pin order")
        elif order[port] != (row["side"], row["layer"]):
            fail(f"{path.name}: {port} is on the {row['side']} side on {row['layer']}, "
                 f"the pin order puts it on the {order[port][0]} side on {order[port][1]}")

        # Budget clock
        clocks = budgets.get(port, set())
        if clocks:
            if {row["budget_clock"]} != clocks:
                fail(f"{path.name}: {port} has budget clock {row['budget_clock']}, "
                     f"the func SDC has {'/'.join(sorted(clocks))}")
        elif row["budget_clock"] != "none" or not row["note"]:
            fail(f"{path.name}: {port} has no budget in the func SDC but is listed with clock "
                 f"{row['budget_clock']} and note '{row['note']}'")
    for port in sorted(set(ports) - seen):
        fail(f"{path.name}: port {port} is missing")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


# DEF
# Pin shapes are placed by the port's orientation, as (x, y) of a shape's
# corner relative to the port's origin.
DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
DEF_NET_VALUES = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
VIA_RULE_VALUES = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                   "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}


def read_def(path):
    # Header, and the VIAS, PINS and SPECIALNETS sections as statements of
    # tokens. The file is read no further than the end of SPECIALNETS.
    units = None
    outline = None
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    current = None
                    if "SPECIALNETS" in sections:
                        break
                else:
                    sections[current].append(line)
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                outline = [tuple(int(value) for value in point.split())
                           for point in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
            elif words[0] in ("VIAS", "PINS", "SPECIALNETS"):
                current = words[0]
                sections[current] = []
    statements = {}
    for name, lines in sections.items():
        text = " ".join(lines).replace("(", " ( ").replace(")", " ) ")
        statements[name] = [words for words in (part.split() for part in text.split(";")) if words]
        for words in statements[name]:
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"{path.name}: unparsed {name} statement: {' '.join(words[:12])}")
    return units, outline, statements


def def_point(words, position, previous):
    # ( x y [extension] ), where * repeats the previous coordinate
    if words[position] != "(":
        raise ValueError(f"expected a point at {' '.join(words[position:position + 6])}")
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"unparsed point {' '.join(words[position:end + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y, extension), end + 1


def box_of(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def def_via(words):
    # name: (bottom, cut, top, box about the via's origin)
    rects = []
    rule = {}
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise ValueError(f"unparsed via {words[1]} at {' '.join(words[position:position + 6])}")
        keyword = words[position + 1]
        position += 2
        if keyword == "RECT":
            layer = words[position]
            position += 1
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            first, position = def_point(words, position, (0, 0))
            second, position = def_point(words, position, (0, 0))
            rects.append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                  max(first[0], second[0]), max(first[1], second[1]))))
        elif keyword in VIA_RULE_VALUES:
            rule[keyword] = words[position:position + VIA_RULE_VALUES[keyword]]
            position += VIA_RULE_VALUES[keyword]
        else:
            raise ValueError(f"unparsed via {words[1]} at + {keyword}")
    if rule:
        cut_width, cut_height = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        rows, columns = (int(value) for value in rule["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", (0, 0)))
        offsets = [int(value) for value in rule.get("OFFSET", (0, 0, 0, 0))]
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        bottom, cut, top = rule["LAYERS"]
        rects = [(cut, (-half_x, -half_y, half_x, half_y)),
                 (bottom, (offsets[0] - half_x - bottom_x, offsets[1] - half_y - bottom_y,
                           offsets[0] + half_x + bottom_x, offsets[1] + half_y + bottom_y)),
                 (top, (offsets[2] - half_x - top_x, offsets[3] - half_y - top_y,
                        offsets[2] + half_x + top_x, offsets[3] + half_y + top_y))]
        box = box_of([rect for _, rect in rects])
        box = (math.floor(box[0] + origin_x), math.floor(box[1] + origin_y),
               math.ceil(box[2] + origin_x), math.ceil(box[3] + origin_y))
        return bottom, cut, top, box
    metals = sorted({layer for layer, _ in rects if layer in ROUTING_LAYERS}, key=layer_order)
    cuts = {layer for layer, _ in rects if layer not in ROUTING_LAYERS}
    if len(metals) != 2 or len(cuts) != 1:
        raise ValueError(f"via {words[1]} has layers {sorted({layer for layer, _ in rects})}")
    return metals[0], cuts.pop(), metals[1], box_of([rect for _, rect in rects])


def placed_via(via, x, y, columns=1, rows=1, step=(0, 0)):
    bottom, cut, top, box = via
    return (x + box[0], y + box[1], x + box[2] + (columns - 1) * step[0], y + box[3] + (rows - 1) * step[1])


def def_pins(statements, vias):
    # (name, use, layer, box) of every pin shape, placed
    shapes = []
    for words in statements:
        name = words[1]
        use = "SIGNAL"
        ports = [[[], None]]
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise ValueError(f"unparsed pin {name} at {' '.join(words[position:position + 6])}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("NET", "DIRECTION"):
                position += 1
            elif keyword == "USE":
                use = words[position]
                position += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                first, position = def_point(words, position, (0, 0))
                second, position = def_point(words, position, (0, 0))
                ports[-1][0].append((layer, (first[0], first[1], second[0], second[1])))
            elif keyword == "VIA":
                via = vias.get(words[position])
                if via is None:
                    raise ValueError(f"pin {name} has via {words[position]}, which the VIAS section lacks")
                point, position = def_point(words, position + 1, (0, 0))
                ports[-1][0].append((via[1], placed_via(via, point[0], point[1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, position = def_point(words, position, (0, 0))
                if words[position] not in DEF_ORIENTATIONS:
                    raise ValueError(f"pin {name} has orientation {words[position]}")
                ports[-1][1] = (point[0], point[1], words[position])
                position += 1
            else:
                raise ValueError(f"unparsed pin {name} at + {keyword}")
        for port_shapes, placement in ports:
            if port_shapes and placement is None:
                raise ValueError(f"pin {name} has shapes but no placement")
            for layer, (x0, y0, x1, y1) in port_shapes:
                x, y, orientation = placement
                turn = DEF_ORIENTATIONS[orientation]
                corners = [turn(x0, y0), turn(x1, y1)]
                shapes.append((name, use, layer, (x + min(cx for cx, _ in corners), y + min(cy for _, cy in corners),
                                                  x + max(cx for cx, _ in corners), y + max(cy for _, cy in corners))))
    return shapes


def def_special_wiring(statements, vias):
    # (net, description, layer, box) of every special wire and via. A wire
    # ends flush with its last point unless the point gives an extension.
    shapes = []
    for words in statements:
        net = words[1]
        position = 2
        while position < len(words) and words[position] == "(":
            position = words.index(")", position) + 1
        layer = None
        while position < len(words):
            token = words[position]
            if token == "+" and words[position + 1] in DEF_NET_VALUES:
                position += 3
                continue
            if token == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER") or token == "NEW":
                position += 1 if token == "NEW" else 2
                layer, width = words[position], int(words[position + 1])
                position += 2
                shape_type = "NONE"
                while words[position] == "+":
                    if words[position + 1] == "SHAPE":
                        shape_type = words[position + 2]
                    elif words[position + 1] != "MASK":
                        raise ValueError(f"unparsed wire of {net} at + {words[position + 1]}")
                    position += 3
                previous = None
                while position < len(words) and words[position] not in ("NEW", "+"):
                    if words[position] == "(":
                        point, position = def_point(words, position, previous or (0, 0))
                        if previous is not None:
                            if point[0] != previous[0] and point[1] != previous[1]:
                                raise ValueError(f"{net} has a diagonal wire at {point[:2]}")
                            horizontal = point[1] == previous[1]
                            low, high = sorted([previous, point], key=lambda item: item[:2])
                            half = width // 2
                            if horizontal:
                                box = (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] - half + width)
                            else:
                                box = (low[0] - half, low[1] - low[2], low[0] - half + width, high[1] + high[2])
                            shapes.append((net, f"{net} {shape_type}", layer, box))
                        previous = point
                        continue
                    if words[position] == "MASK":
                        position += 2
                        continue
                    via = vias.get(words[position])
                    if via is None or previous is None:
                        raise ValueError(f"{net} has via {words[position]}, which the VIAS section lacks")
                    name = words[position]
                    position += 1
                    following = words[position:position + 1]
                    if following and following[0] in DEF_ORIENTATIONS:
                        position += 1
                        following = words[position:position + 1]
                    columns, rows, step = 1, 1, (0, 0)
                    if following == ["DO"]:
                        columns, rows = int(words[position + 1]), int(words[position + 3])
                        step = (int(words[position + 5]), int(words[position + 6]))
                        position += 7
                    shapes.append((net, f"{net} {name}", via[1],
                                   placed_via(via, previous[0], previous[1], columns, rows, step)))
                    layer = via[2] if layer == via[0] else via[0]
                continue
            if token == "+" and words[position + 1] == "RECT":
                layer = words[position + 2]
                first, position = def_point(words, position + 3, (0, 0))
                second, position = def_point(words, position, (0, 0))
                shapes.append((net, f"{net} RECT", layer, (min(first[0], second[0]), min(first[1], second[1]),
                                                         max(first[0], second[0]), max(first[1], second[1]))))
                continue
            raise ValueError(f"unparsed special wiring of {net} at {' '.join(words[position:position + 6])}")
    return shapes


def check_def(path, ports, database):
    units, outline, statements = read_def(path)
    if units is None or outline is None:
        fail(f"{path.name}: no UNITS or DIEAREA")
        return
    print(f"def: {path.name}, DIEAREA {outline}")
    if units != database["units"]:
        fail(f"{path.name}: {units} units a micron, the database has {database['units']}")
    notch = database["notch"]
    try:
        notch = l_notch(outline, f"{path.name} DIEAREA")
    except ValueError as error:
        fail(str(error))
    if set(outline) != set(database["points"]):
        fail(f"{path.name}: DIEAREA {outline} is not the database outline {database['points']}")
    for name in ("PINS", "SPECIALNETS"):
        if name not in statements:
            raise ValueError(f"{path.name} has no {name} section")
    names = [words[1] for words in statements["PINS"]]
    expected = set(ports) | {"VDD", "VSS"}
    if set(names) != expected or len(names) != len(expected):
        fail(f"{path.name}: {len(names)} pins, missing {sorted(expected - set(names))[:5]}, "
             f"extra {sorted(set(names) - expected)[:5]}")

    # Notch keep-out
    vias = {words[1]: def_via(words) for words in statements.get("VIAS", [])}
    pins = def_pins(statements["PINS"], vias)
    wiring = def_special_wiring(statements["SPECIALNETS"], vias)
    print(f"def: {len(pins)} pin shapes, {len(wiring)} special wiring shapes, {len(vias)} vias")
    shapes = [((pin_group(name, use), None), f"{name} on {layer}", box) for name, use, layer, box in pins]
    shapes += [(("SPECIALNETS", layer), description, box) for net, description, layer, box in wiring]
    report_notch(path.name, notch_classes(shapes, notch, units), units)


# GDS
def check_gds(path, top, database):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path.name}: no cell {top}")
        return
    outline_index = layout.find_layer(*OUTLINE_LAYER)
    if outline_index is None:
        fail(f"{path.name}: no outline layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
        return
    outlines = list(cell.shapes(outline_index).each())
    if len(outlines) != 1:
        fail(f"{path.name}: {len(outlines)} outline shapes, not one")
        return
    polygon = outlines[0].polygon.to_dtype(layout.dbu)
    points = [(round(point.x, 4), round(point.y, 4)) for point in polygon.each_point_hull()]
    expected = in_microns(database)["points"]
    print(f"gds: {path.name}, outline {points}")
    if set(points) != set(expected):
        fail(f"{path.name}: outline {points} is not the database outline {sorted(set(expected))}")

    # Shapes in and near the notch
    notch = in_microns(database)["notch"]
    scale = 1 / layout.dbu
    notch_box = kdb.Box(*(round(value * scale) for value in notch))
    gds_notch = (notch_box.left, notch_box.bottom, notch_box.right, notch_box.top)
    strip_box = kdb.Box(round((notch[0] - KEEP_OUT_UM) * scale), round((notch[1] - KEEP_OUT_UM) * scale),
                        notch_box.right, notch_box.top)
    nearest = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        region = kdb.Region(cell.begin_shapes_rec_overlapping(index, strip_box))
        inside = region & kdb.Region(notch_box)
        if not inside.is_empty():
            fail(f"{path.name}: {inside.count()} shapes on layer {info} lie in the notch")
        distances = [gap_um(notch_gap((box.left, box.bottom, box.right, box.top), gds_notch), scale)
                     for box in (shape.bbox() for shape in region.each())]
        if distances:
            nearest.append((min(distances), str(info)))
    for distance, layer in sorted(nearest)[:4]:
        print(f"gds: layer {layer} comes within {distance:.3f} um of the notch")


# NOTCH CLEARANCE
def database_shapes(database):
    # Every shape of the dump as ((group, layer), description, box). The
    # nearest shape of a class far from the notch is among the nearest
    # records only.
    shapes = {}
    listed = [(kind, fields, box) for kind, items in database["records"].items() for fields, box in items]
    for kind, fields, box in listed + database["nearest"]:
        if (kind, fields, box) in shapes:
            continue
        if kind == "inst":
            name, master = fields
            shape = (("cell", None), f"{name} ({master})", box)
        elif kind == "pin":
            name, _, use, layer = fields
            shape = ((pin_group(name, use), None), f"{name} on {layer}", box)
        elif kind == "supply":
            net, shape_type, layer = fields
            shape = (("supply", layer), f"{net} {shape_type}", box)
        elif kind == "via":
            net, shape_type, via, bottom, cut, top = fields
            shape = (("supply", cut), f"{net} {via}", box)
        else:
            net, wire_kind, layer = fields
            shape = (("signal wire", layer), f"{net} {wire_kind}", box)
        shapes[(kind, fields, box)] = shape
    return list(shapes.values())


def check_clearance(database):
    missing = {"inst", "pin", "supply", "wire"} - {kind for kind, _, _ in database["nearest"]}
    if missing:
        raise ValueError(f"the database facts give no nearest {', '.join(sorted(missing))} shape")
    units = database["units"]
    report_notch("notch", notch_classes(database_shapes(database), database["notch"], units), units)


# MAIN
def section(name, work, *arguments):
    # A view that is missing or can't be read fails its section, and the
    # other sections still run.
    try:
        return work(*arguments)
    except Exception as error:
        fail(f"{name}: {type(error).__name__}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True, help="facts written by scripts/views_database.tcl")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--top", default="ripple_lm")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    top = arguments.top

    ports = section("rtl", rtl_ports, arguments.rtl, top)
    database = section("database", read_database, arguments.database)
    if ports is None or database is None:
        print("VIEWS CHECK FAIL")
        return 1
    print(f"rtl: {len(ports)} port bits in {top}")
    microns = in_microns(database)
    print("database: outline {}, notch x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um".format(
        microns["points"], microns["notch"][0], microns["notch"][2], microns["notch"][1], microns["notch"][3]))

    section("lef", check_lef, views / f"{top}.lef", top, ports, microns)

    budgets = {}
    for mode in MODE_CLOCKS:
        budgets[mode] = section(f"sdc {mode}", sdc_budgets, views / f"{top}_{mode}.sdc") or {}

    for mode in MODE_CLOCKS:
        clock_out = {}
        for corner in CORNERS:
            path = views / f"{top}_{mode}_{corner}.lib"
            clock_out[corner] = section(path.name, check_liberty, path, mode, corner, top, ports, budgets[mode])
            if clock_out[corner] is not None:
                print(f"lib: {path.name} read, {len(clock_out[corner])} clock-to-output arcs")

        # Clock-to-output across corners
        output, clock = COMPARED_ARC[mode]
        delays = {corner: (clock_out[corner] or {}).get((output, clock)) for corner in CORNERS}
        if None in delays.values():
            fail(f"lib {mode}: no clock-to-output arc {clock} -> {output} in every corner")
        else:
            print(f"lib {mode}: {clock} -> {output} at {PORT_LOAD_FF:g} fF: "
                  + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))
            if not delays["FF"] < delays["TT"] < delays["SS"]:
                fail(f"lib {mode}: {clock} -> {output} is not faster at FF than at TT and at TT than at SS")

    order = section("pin order", pin_order, arguments.pin_order)
    if order is not None:
        section("pins", check_pins, views / f"{top}_pins.csv", ports, database, order, budgets["func"])
    section("def", check_def, views / f"{top}.def", ports, database)
    section("gds", check_gds, Path(arguments.gds), top, database)
    section("notch", check_clearance, database)

    print("VIEWS CHECK FAIL" if failures else "VIEWS CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
