#!/usr/bin/env python3
import argparse
import csv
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
def read_database(path):
    units = None
    outline = None
    pins = []
    instances = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            outline = [int(value) for value in words[1:]]
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pins.append((name, direction.lower(), use, layer, tuple(int(value) for value in words[5:9])))
        elif words[0] == "inst":
            instances.append((words[1], words[2], tuple(int(value) for value in words[3:7])))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if units is None or outline is None or not pins or not instances:
        raise ValueError(f"{path} lacks the units, the outline, the pins or the instances")
    points = list(zip(outline[0::2], outline[1::2]))
    return {
        "units": units,
        "points": points,
        "notch": l_notch(points, "database outline"),
        "box": bounding_box(points),
        "pins": pins,
        "instances": instances,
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
    return scaled


def notch_distance(box, notch):
    # Distance to the notch along x or y, whichever is larger, so that a
    # positive value is the width of the strip between the box and the notch.
    return max(notch[0] - box[2], notch[1] - box[3])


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
def check_def(path, ports, database):
    units = None
    outline = None
    names = []
    inside_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                outline = [tuple(int(value) for value in point.split())
                           for point in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
            elif words[0] == "PINS":
                inside_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside_pins and words[0] == "-":
                names.append(words[1])
    if units is None or outline is None:
        fail(f"{path.name}: no UNITS or DIEAREA")
        return
    print(f"def: {path.name}, DIEAREA {outline}")
    if units != database["units"]:
        fail(f"{path.name}: {units} units a micron, the database has {database['units']}")
    try:
        l_notch(outline, f"{path.name} DIEAREA")
    except ValueError as error:
        fail(str(error))
    if set(outline) != set(database["points"]):
        fail(f"{path.name}: DIEAREA {outline} is not the database outline {database['points']}")
    expected = set(ports) | {"VDD", "VSS"}
    if set(names) != expected or len(names) != len(expected):
        fail(f"{path.name}: {len(names)} pins, missing {sorted(expected - set(names))[:5]}, "
             f"extra {sorted(set(names) - expected)[:5]}")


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
        distances = [notch_distance((box.left / scale, box.bottom / scale, box.right / scale, box.top / scale), notch)
                     for box in (shape.bbox() for shape in region.each())]
        if distances:
            nearest.append((min(distances), str(info)))
    for distance, layer in sorted(nearest)[:4]:
        print(f"gds: layer {layer} comes within {distance:.3f} um of the notch")


# NOTCH CLEARANCE
def check_clearance(database):
    units = database["units"]
    notch = in_microns(database)["notch"]
    by_kind = {"cell": [], "signal pin": [], "supply pin": []}
    for name, master, box in database["instances"]:
        by_kind["cell"].append((notch_distance([value / units for value in box], notch), f"{name} ({master})"))
    for name, direction, use, layer, box in database["pins"]:
        kind = "supply pin" if use in ("POWER", "GROUND") else "signal pin"
        by_kind[kind].append((notch_distance([value / units for value in box], notch), f"{name} on {layer}"))
    # Cells and signal pins keep 4 um from the notch. The M8 and M9 supply
    # straps run on toward the notch edges, so they fail only on the edge
    # itself, and the shapes inside the strip are counted.
    for kind, found in by_kind.items():
        distance, name = min(found)
        print(f"notch: nearest {kind} {name} at {distance:.3f} um")
        close = [item for item in found if item[0] < KEEP_OUT_UM - 1e-9]
        if kind == "supply pin":
            if close:
                print(f"notch: {len(close)} supply strap shapes end within {KEEP_OUT_UM:g} um of the notch")
            if distance <= 0.0:
                fail(f"notch: supply pin {name} reaches the notch edge")
        elif close:
            fail(f"notch: {len(close)} {kind} shapes lie within {KEEP_OUT_UM:g} um of the notch, "
                 f"nearest {name} at {distance:.3f} um")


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
