#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/retime_classes.py"
TOP = "ripple_lm"
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
FIELDS = ("check", "slack_ps", "endpoint", "startpoint", "launch", "capture", "group", "arrival_ps")
MACROS = ("fakeregfile_64x64", "fakeram_256x64")

CLASSES = (
    "PHY capture window",
    "deskew RAM read",
    "crossbar",
    "reference update",
    "counters",
    "record path",
    "AXI",
    "crossings and asynchronous inputs",
    "other",
)

Endpoint = namedtuple("Endpoint", FIELDS + ("line",))
Point = namedtuple("Point", "name kind unit module base clock")


class InputError(Exception):
    pass


# RTL HIERARCHY
# Every module of the RTL gives its instances, generate labels included, and
# the identifiers that it declares or uses. Netlist names are matched to them
# with their indices removed, since the flow keeps the RTL's hierarchy and
# register names (u_lane[3].u_align/offset[2]_reg is u_lane.u_align, offset).
def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                      r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(\s*\.")
BLOCK = re.compile(r"\b(begin)\b(?:\s*:\s*(\w+))?|\b(end)\b")
KEYWORDS = {"module", "function", "task", "assign", "always", "always_ff", "always_comb", "if", "else",
            "for", "case", "begin", "end", "return", "assert"}


def read_rtl(folder):
    files = sorted(Path(folder).glob("*.sv"))
    if not files:
        raise InputError(f"no RTL files in {folder}")
    modules = {}
    for path in files:
        text = without_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            blocks = [(item.start(), item.group(2) if item.group(1) else None, bool(item.group(3)))
                      for item in BLOCK.finditer(body)]
            instances = {}
            for found in INSTANCE.finditer(body):
                master, instance = found.group(1), found.group(2)
                if master in KEYWORDS or instance in KEYWORDS:
                    continue
                labels = []
                for position, label, closing in blocks:
                    if position > found.start():
                        break
                    if closing:
                        labels.pop()
                    else:
                        labels.append(label)
                key = ".".join([label for label in labels if label] + [instance])
                instances[key] = master
            # The clock of each register and instance, as the unit names it (write_clk, read_clk).
            register_clocks = {}
            for block in re.finditer(r"always_ff\s*@\(\s*(?:pos|neg)edge\s+(\w+)[^)]*\)(.*?)(?=\balways|\Z)",
                                     body, re.S):
                for assigned in re.finditer(r"\b(\w+)\s*(?:\[[^;]*?\]\s*)*<=", block.group(2)):
                    register_clocks[assigned.group(1)] = block.group(1)
            instance_clocks = {}
            for found in INSTANCE.finditer(body):
                connections = body[found.end() - 1:body.find(");", found.end())]
                clock = re.search(r"\.\w*clk\w*\s*\(\s*(\w+)\s*\)", connections)
                if clock:
                    instance_clocks[found.group(2)] = clock.group(1)
            identifiers = set(re.findall(r"\b[A-Za-z_]\w*\b", body))
            ports = set()
            header = body.split(";", 1)[0]
            for declared in re.finditer(r"\b(?:input|output|inout)\b[^,;)]*?(\w+)\s*(?=[,)\n])", header):
                ports.add(declared.group(1))
            modules[name] = {"instances": instances, "identifiers": identifiers, "ports": ports,
                             "register_clocks": register_clocks, "instance_clocks": instance_clocks}
    if TOP not in modules:
        raise InputError(f"no module {TOP} in {folder}")
    return modules


def plain(name):
    return re.sub(r"\[\d+\]", "", name)


def resolve(name, modules):
    parts = name.split("/")
    if len(parts) == 1:
        base = plain(name)
        if base not in modules[TOP]["ports"]:
            raise InputError(f"{name} is no pin of an instance and no port of {TOP}")
        return Point(name, "port", "port", TOP, base, None)
    cells = parts[:-1]
    module = TOP
    unit = None
    clock = None
    index = 0
    while index < len(cells):
        key = plain(cells[index])
        master = modules[module]["instances"].get(key)
        if master is None:
            break
        if module == unit:
            clock = modules[unit]["instance_clocks"].get(key.split(".")[-1])
        module = master
        unit = unit or module
        index += 1
        if module not in modules:
            if index != len(cells):
                raise InputError(f"{name} goes below the library cell {module}")
            return Point(name, "macro" if module in MACROS else "cell", unit, module, key, clock)
    if index != len(cells) - 1:
        raise InputError(f"{name}: no instance {cells[index]} in module {module}")
    register = plain(cells[-1]).split(".")[-1]
    if not register.endswith("_reg"):
        raise InputError(f"{name}: cell {cells[-1]} in module {module} is no register of the RTL")
    register = register[:-len("_reg")]
    if register not in modules[module]["identifiers"]:
        raise InputError(f"{name}: module {module} has no register {register}")
    if module == unit:
        clock = modules[unit]["register_clocks"].get(register)
    return Point(name, "register", unit or TOP, module, register, clock)


# CLASSES
# The first rule that holds names the class. Every set_max_delay of the
# constraints bounds a crossing or an asynchronous input, so that path group
# comes first. Otherwise a path belongs to the unit that it ends in, except
# that the PHY window and the deskew RAM read are known by their start, and
# the crossbar runs both ways through lane_permute.
def classify(endpoint, modules):
    start = resolve(endpoint.startpoint, modules)
    end = resolve(endpoint.endpoint, modules)
    if endpoint.group == "path delay":
        return "crossings and asynchronous inputs"
    if start.kind == "port" and start.base in ("rst_rx_n", "rst_sys_n", "rst_ring_n", "test_capture"):
        return "crossings and asynchronous inputs"
    if start.kind == "port" and start.base.startswith("rx_data_"):
        return "PHY capture window"
    if start.kind == "macro" and start.module == "fakeregfile_64x64":
        return "deskew RAM read"
    if end.unit == "lane_check" and end.base in ("input_word", "input_valid") \
            and start.unit in ("rx_align", "rx_regs"):
        return "crossbar"
    if start.unit == "lane_check" and end.unit == "rx_align":
        return "crossbar"
    if end.unit == "lane_check" and start.unit in ("lane_check", "rx_regs"):
        return "reference update"
    if end.unit in ("lane_counters", "timestamp") or start.unit == "timestamp":
        return "counters"
    if end.unit in ("record_merge", "log_bank"):
        return "record path"
    if end.unit == "record_fifo" and end.clock == "write_clk":
        return "record path"
    if "log_readout" in (start.unit, end.unit) or "axis_" in start.base or "axis_" in end.base:
        return "AXI"
    return "other"


# ENDPOINT LISTS
def read_endpoints(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    header = {}
    endpoints = []
    trailer = None
    columns = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("# end "):
            found = re.fullmatch(r"# end setup (\d+) hold (\d+)", line)
            if not found:
                raise InputError(f"{where}: cannot read the closing count: {line}")
            trailer = {"setup": int(found.group(1)), "hold": int(found.group(2))}
            continue
        if trailer is not None:
            raise InputError(f"{where}: text after the closing count")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        if line == "\t".join(FIELDS):
            columns = True
            continue
        fields = line.split("\t")
        if not columns or len(fields) != len(FIELDS):
            raise InputError(f"{where}: cannot parse the endpoint line: {line!r}")
        check, slack, end, start, launch, capture, group, arrival = fields
        try:
            slack = float(slack)
            arrival = float(arrival)
        except ValueError:
            raise InputError(f"{where}: slack or arrival is no number: {line!r}") from None
        edges = [re.fullmatch(r"none|\S+ (rise|fall)", edge) for edge in (launch, capture)]
        if check not in CHECKS or slack >= 0 or not end or not start or not group or not all(edges):
            raise InputError(f"{where}: cannot parse the endpoint line: {line!r}")
        endpoints.append(Endpoint(check, slack, end, start, launch, capture, group, arrival, line))
    for key in ("Generated", "database", "mode", "corner", "grade"):
        if key not in header:
            raise InputError(f"{path} has no {key} line in its header")
    if trailer is None:
        raise InputError(f"{path} has no closing count, so it may be cut short")
    for check in CHECKS:
        listed = sum(1 for endpoint in endpoints if endpoint.check == check)
        if listed != trailer[check]:
            raise InputError(f"{path} lists {listed} {check} endpoints, and its closing count says {trailer[check]}")
    return header, endpoints


# TABLE
def summary(endpoints):
    if not endpoints:
        return ["0", "-", "-"]
    return [str(len(endpoints)), f"{min(e.slack_ps for e in endpoints):.2f}",
            f"{sum(e.slack_ps for e in endpoints):.2f}"]


HEADER = ["class", "mode", "corner", "setup ends", "setup WNS (ps)", "setup TNS (ps)",
          "hold ends", "hold WNS (ps)", "hold TNS (ps)"]


def table_rows(sessions):
    rows = []
    for name in CLASSES:
        for mode in MODES:
            for corner in CORNERS:
                members = sessions[(mode, corner)][name]
                row = [name, mode, corner]
                for check in CHECKS:
                    row += summary([e for e in members if e.check == check])
                rows.append(row)
    return rows


def text_table(rows):
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    lines = []
    for row in [HEADER] + rows:
        cells = [cell.ljust(width) if column < 3 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def simple_table(rows):
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(HEADER, widths)).rstrip(), rule]
    for row in rows:
        cells = ["" if cell == "-" else cell for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, run, grade, rows, others):
    lines = [f".. Generated by {SCRIPT} from the endpoint lists that scripts/retime.tcl wrote for run {run}, "
             f"grade {grade}.", ""]
    lines += simple_table(rows)
    if others:
        lines += ["", "Endpoints in no class:", ""]
        for mode, corner, endpoint in others:
            lines.append(f"- {mode} {corner} {endpoint.check} {endpoint.slack_ps:.2f} ps, "
                         f"``{endpoint.startpoint}`` to ``{endpoint.endpoint}``")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# WORST ENDPOINTS
# retime.tcl asks for the worst endpoints of each class and check, to report
# their full paths.
def pick(path, count, modules):
    _, endpoints = read_endpoints(path)
    chosen = {}
    for endpoint in endpoints:
        chosen.setdefault((classify(endpoint, modules), endpoint.check), []).append(endpoint)
    for name in CLASSES:
        for check in CHECKS:
            for endpoint in sorted(chosen.get((name, check), []), key=lambda e: e.slack_ps)[:count]:
                print("\t".join([name, check, endpoint.startpoint, endpoint.endpoint]))


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints of every mode and corner, by path class")
    parser.add_argument("--work", help="folder of the endpoint lists endpoints_MODE_CORNER.txt")
    parser.add_argument("--run", help="run that the database comes from, for the generated file's first line")
    parser.add_argument("--rst", help="reStructuredText table to write")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder whose names the netlist keeps")
    parser.add_argument("--pick", type=int, metavar="COUNT", help="print the worst COUNT endpoints of each class")
    parser.add_argument("file", nargs="?", help="endpoint list for --pick")
    args = parser.parse_args()

    try:
        modules = read_rtl(args.rtl)
        if args.pick is not None:
            if not args.file:
                raise InputError("--pick needs an endpoint list")
            pick(args.file, args.pick, modules)
            return 0
        if not args.work or not args.run:
            raise InputError("--work and --run are needed for the table")

        sessions = {}
        facts = {}
        for mode in MODES:
            for corner in CORNERS:
                path = Path(args.work) / f"endpoints_{mode}_{corner}.txt"
                header, endpoints = read_endpoints(path)
                if (header["mode"], header["corner"]) != (mode, corner):
                    raise InputError(f"{path} holds mode {header['mode']} at {header['corner']}")
                for key in ("database", "grade"):
                    facts.setdefault(key, {}).setdefault(header[key], []).append(path.name)
                classes = {name: [] for name in CLASSES}
                for endpoint in endpoints:
                    classes[classify(endpoint, modules)].append(endpoint)
                sessions[(mode, corner)] = classes

        # A list left over from another database or grade would mix two runs in one table.
        for key, values in facts.items():
            if len(values) > 1:
                listed = "; ".join(f"{value} in {', '.join(names)}" for value, names in values.items())
                raise InputError(f"the lists differ in their {key}: {listed}")
    except InputError as error:
        print(f"RETIME CLASSES FAIL: {error}")
        return 1

    grade = next(iter(facts["grade"]))
    rows = table_rows(sessions)
    failing = [(mode, corner, endpoint) for (mode, corner), classes in sessions.items()
               for members in classes.values() for endpoint in members]
    others = [(mode, corner, endpoint) for (mode, corner), classes in sessions.items()
              for endpoint in classes["other"]]
    print(f"Failing endpoints of {next(iter(facts['database']))}, grade {grade}")
    print("\n".join(text_table(rows)))
    for mode, corner, endpoint in others:
        print(f"other: {mode} {corner} {endpoint.check} {endpoint.slack_ps:.2f} ps "
              f"{endpoint.startpoint} -> {endpoint.endpoint}")
    if args.rst:
        write_rst(args.rst, args.run, grade, rows, others)
    setup = sum(1 for _, _, endpoint in failing if endpoint.check == "setup")
    print(f"RETIME CLASSES PASS ({setup} setup and {len(failing) - setup} hold endpoints failing in "
          f"{len(sessions)} sessions, {len(others)} in no class)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
