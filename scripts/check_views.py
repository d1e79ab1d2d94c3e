#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {  # name: (voltage, temperature)
    "SS": (0.63, 100.0),
    "TT": (0.70, 25.0),
    "FF": (0.77, 0.0),
}
SIGNAL_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}}
SUPPLY_LAYERS = {"M8", "M9"}
NOTCH_FRACTION = (104.0 / 160.0, 92.4 / 154.0)  # first cut
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
FUNC_CLOCKS = {"clk_rx", "clk_sys", "clk_ring"}
PORT_LOAD_FF = 4.0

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


def check_lef(path, top, ports):
    size, pins, obstructions = read_lef(path, top)
    width, height = size
    print(f"lef: {path.name}, {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstruction shapes")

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


def expected_arcs(port, direction):
    # (clocks allowed, timing types that must all be present)
    name = base_name(port)
    if name.startswith("rx_data_"):
        return {"clk_rx"}, {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
    if name in ("axis_tdata", "axis_tvalid", "axis_tlast"):
        return {"clk_sys"}, {"rising_edge"}
    if name == "axis_tready":
        return {"clk_sys"}, {"setup_rising", "hold_rising"}
    if name in ("ring_in_data", "ring_in_valid"):
        return {"clk_ring"}, {"setup_rising", "hold_rising"}
    if name in ("ring_out_data", "ring_out_valid"):
        return {"clk_ring"}, {"rising_edge"}
    if name == "scan_in":
        return FUNC_CLOCKS, {"setup", "hold"}
    if name == "scan_out":
        return FUNC_CLOCKS, {"edge"}
    return None


def check_liberty(path, corner, top, ports):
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
    if corner not in library[2][0]:
        fail(f"{path.name}: library {library[2][0]} does not name {corner}")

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

    clock_out = {}
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            fail(f"{path.name}: port {port} has no pin")
            continue
        if attribute(pin, "direction") != direction:
            fail(f"{path.name}: pin {port} is {attribute(pin, 'direction')}, the RTL has {direction}")
        if base_name(port) in FUNC_CLOCKS and attribute(pin, "clock") != "true":
            fail(f"{path.name}: clock port {port} is not marked as a clock")
        wanted = expected_arcs(port, direction)
        if wanted is None:
            continue
        clocks, types = wanted
        found = set()
        for timing in groups(pin, "timing"):
            timing_body = timing[3]
            if attribute(timing_body, "related_pin") not in clocks:
                continue
            kind = attribute(timing_body, "timing_type") or ""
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
                    clock_out[(port, attribute(timing_body, "related_pin"))] = max(delays)
        missing = types - found
        if missing:
            fail(f"{path.name}: pin {port} lacks {', '.join(sorted(missing))} arcs from {'/'.join(sorted(clocks))}")
    return clock_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="ripple_lm")
    parser.add_argument("--arc", default="ring_out_data[0]:clk_ring", help="OUTPUT:CLOCK compared across corners")
    arguments = parser.parse_args()
    views = Path(arguments.views)

    try:
        ports = rtl_ports(arguments.rtl, arguments.top)
        print(f"rtl: {len(ports)} port bits in {arguments.top}")
        check_lef(views / f"{arguments.top}.lef", arguments.top, ports)

        clock_out = {}
        for corner in CORNERS:
            path = views / f"{arguments.top}_{corner}.lib"
            clock_out[corner] = check_liberty(path, corner, arguments.top, ports)
            print(f"lib: {path.name} read, {len(clock_out[corner])} clock-to-output arcs")

        # Clock-to-output across corners
        output, clock = arguments.arc.rsplit(":", 1)
        delays = {corner: clock_out[corner].get((output, clock)) for corner in CORNERS}
        if None in delays.values():
            fail(f"lib: no clock-to-output arc {clock} -> {output} in every corner")
        else:
            print(f"lib: {clock} -> {output} at {PORT_LOAD_FF:g} fF: "
                  + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items()))
            if not delays["FF"] < delays["TT"] < delays["SS"]:
                fail(f"lib: {clock} -> {output} is not faster at FF than at TT and at TT than at SS")
    except Exception as error:  # a view that can't be read is a failure
        fail(f"{type(error).__name__}: {error}")

    print("VIEWS CHECK FAIL" if failures else "VIEWS CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
