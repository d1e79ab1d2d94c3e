#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

OCCS = {"rx": "u_occ_rx/", "sys": "u_occ_sys/"}
RING_MUX = "u_ring_mux/"
INPUTS = ["clk_rx", "clk_sys", "clk_ring", "clk_scan", "test_mode", "scan_en", "test_capture"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")


def fail(message):
    print(f"cut_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
def read_models(paths):
    models = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                cell = match.group(1)
                models[cell] = {"input": [], "output": []}
                continue
            match = re.match(r"\s*(input|output)\s+([^;]*);", line)
            if match and cell:
                models[cell][match.group(1)] += [pin.strip() for pin in match.group(2).split(",")]
    return models


# NETLIST
def read_netlist(path):
    text = open(path).read()
    if not re.search(r"^module\s+\w+", text, re.M):
        fail(f"no module in {path}")
    instances = {}
    instance_re = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
    for match in instance_re.finditer(text):
        cell, name, body = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in pin_re.findall(body)}
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (cell, pins)
    ports = set()
    for _, width, names in re.findall(r"^ (input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    instances, ports = read_netlist(args.netlist)
    for port in INPUTS:
        if port not in ports:
            fail(f"the netlist has no port {port}")

    def model(name):
        cell = instances[name][0]
        if cell not in models:
            fail(f"no cell model for {cell} ({name})")
        return models[cell]

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = models[cell]["output"] if cell in models else []
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_constant(net):
        return re.fullmatch(r"1'b[01]", net) is not None

    # FAN-IN CONE
    # Registers outside the OCCs and the ring clock mux end the cone. Only
    # their clock and scan enable are followed, and their D and SI pins are
    # bound to the bench's TEST_CAPTURE load value.
    def is_boundary(name):
        return SEQUENTIAL.match(instances[name][0]) and not name.startswith(tuple(OCCS.values()) + (RING_MUX,))

    def cone(seeds):
        included = set()
        boundary = set()
        work = list(seeds)
        while work:
            name = work.pop()
            if name in included:
                continue
            included.add(name)
            cell, pins = instances[name]
            traced = model(name)["input"]
            if is_boundary(name):
                boundary.add(name)
                traced = [pin for pin in traced if pin in ("CLK", "SE")]
            for pin in traced:
                net = pins.get(pin, "")
                if not net or is_constant(net):
                    continue
                if net in ports:
                    if net not in INPUTS:
                        fail(f"{name}/{pin} depends on port {net}")
                    continue
                if net not in driver:
                    fail(f"net {net} at {name}/{pin} has no driver")
                work.append(driver[net][0])
        return included, boundary

    included = set()
    capture_registers = {}
    for domain, prefix in OCCS.items():
        seeds = [name for name in instances if name.startswith(prefix)]
        if not seeds:
            fail(f"no instance under {prefix}")
        domain_cone, boundary = cone(seeds)
        included |= domain_cone
        if len(boundary) != 1:
            fail(f"the {domain} OCC sees {len(boundary)} outside registers, expected its TEST_CAPTURE bit: "
                 + " ".join(sorted(boundary)))
        register = boundary.pop()
        if not instances[register][0].startswith("SDF"):
            fail(f"{register} is not a scan flop")
        capture_registers[domain] = register

    # LOAD POLARITY
    # The bench gives the value that the OCC is to see, so each scan input
    # takes it through as many inversions as the path from QN to the OCC.
    polarity = {}
    for domain, register in capture_registers.items():
        net = instances[register][1]["QN"]
        inverted = True
        while True:
            occ_loads = [load for load in loads[net] if load[0].startswith(OCCS[domain])]
            if occ_loads:
                break
            repeaters = [load for load in loads[net] if load[0] in included and REPEATER.match(instances[load[0]][0])]
            if len(repeaters) != 1:
                fail(f"the path from {register} to the {domain} OCC is not a plain buffer chain")
            name = repeaters[0][0]
            inverted ^= INVERTER.match(instances[name][0]) is not None
            net = instances[name][1]["Y"]
        polarity[domain] = inverted

    # CLOCK TREES
    # Each OCC drives one net out of its hierarchy, the root of its tree. The
    # tree is followed through buffers and inverters, and every net that
    # reaches another cell's pin is a leaf. Dummy loads without an output
    # are left out, since the SDF already holds their load.
    leaves = {}
    sink_counts = {}
    for domain, prefix in OCCS.items():
        roots = {net for name, (cell, pins) in instances.items() if name.startswith(prefix)
                 for pin, net in pins.items() if pin in model(name)["output"]
                 and any(not load[0].startswith(prefix) for load in loads[net])}
        if len(roots) != 1:
            fail(f"the {domain} OCC drives {len(roots)} nets out of its hierarchy: " + " ".join(sorted(roots)))
        root = roots.pop()
        leaves[domain] = []
        sinks = collections.Counter()
        work = [(root, False)]
        while work:
            net, inverted = work.pop()
            leaf = False
            for name, pin in loads[net]:
                cell = instances[name][0]
                if REPEATER.match(cell) and len(model(name)["input"]) == 1:
                    output = instances[name][1].get(model(name)["output"][0], "")
                    if not output:
                        sinks["dummy load"] += 1
                        continue
                    included.add(name)
                    work.append((output, inverted ^ (INVERTER.match(cell) is not None)))
                else:
                    sinks[re.sub(r"x\d\w*_ASAP7_75t_\w+$", "", cell)] += 1
                    leaf = True
            if leaf:
                leaves[domain].append((net, inverted))
        leaves[domain].sort()
        sink_counts[domain] = sinks

    # The ring clock is seen at the TEST_CAPTURE bits' own clock pins.
    leaves["ring"] = sorted({(instances[register][1]["CLK"], False) for register in capture_registers.values()})

    # CUT MODULE
    os.makedirs(args.out, exist_ok=True)
    nets = set()
    for name in included:
        nets.update(net for net in instances[name][1].values() if net and not is_constant(net))
    nets -= set(INPUTS)
    bound = {register: f"capture_load_{domain}" for domain, register in capture_registers.items()}

    # Icarus's SDF reader takes an escaped '.' or '/' in an instance name as a
    # level of hierarchy, so cells named that way (the clock tree's delay
    # buffers, for example) get a plain name in the cut, in its netlist and
    # its SDF alike.
    plain = {}
    for name in sorted(included):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            continue
        new_name = "cut_" + re.sub(r"\W", "_", name)
        while new_name in instances or new_name in plain.values():
            new_name += "_"
        plain[name] = new_name

    lines = [f"// Generated by tests/occ_gate/cut_netlist.py from {os.path.basename(args.netlist)}, do not edit.",
             "`timescale 1ns/1fs", "",
             "module occ_cut (" + ", ".join(INPUTS + ["capture_load"]) + ");"]
    lines += [f"  input {port};" for port in INPUTS]
    lines += ["  input [1:0] capture_load;", ""]
    lines += [f"  wire {escape(net)};" for net in sorted(nets)]
    for index, domain in enumerate(OCCS):
        sign = "~" if polarity[domain] else ""
        lines.append(f"  wire capture_load_{domain} = {sign}capture_load[{index}];")

    # Each leaf net has its own monitor here, since a wide vector of leaves
    # costs Icarus time in the square of its width.
    lines.append("")
    for code, domain in enumerate(("rx", "sys", "ring")):
        for index, (net, inverted) in enumerate(leaves[domain]):
            monitor = f"{domain}_leaf_monitor_{index}"
            if monitor in instances:
                fail(f"the netlist already has an instance {monitor}")
            lines.append(f"  leaf_monitor #(.DOMAIN({code}), .INDEX({index})) {monitor} "
                         f"(.clk({'~' if inverted else ''}{escape(net)}));")
    lines.append("")
    for name in sorted(included):
        cell, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            if name in bound and pin in ("D", "SI"):
                net = bound[name]
            connections.append(f".{pin}({escape(net) if net else ''})")
        lines.append(f"  {cell} {escape(plain.get(name, name))} (" + ", ".join(connections) + ");")
    lines += ["", "endmodule", ""]
    with open(os.path.join(args.out, "occ_cut.v"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(args.out, "occ_cut.svh"), "w") as handle:
        handle.write("// Generated by tests/occ_gate/cut_netlist.py, do not edit.\n")
        for domain in ("rx", "sys", "ring"):
            handle.write(f"localparam int {domain.upper()}_LEAVES = {len(leaves[domain])};\n")

    with open(os.path.join(args.out, "leaves.txt"), "w") as handle:
        for domain in ("rx", "sys", "ring"):
            for index, (net, inverted) in enumerate(leaves[domain]):
                handle.write(f"{domain} {index} {net}{' inverted' if inverted else ''}\n")

    # SDF
    # Icarus takes SDF values in the time unit of the annotated module, and
    # its reader stops at the COND expressions that the timer writes. Values
    # go to ns, and conditional arcs and timing checks are left out. The
    # unconditional arc of each conditional one stays in.
    def split_path(text):
        parts = re.split(r"(?<!\\)/", text)
        return "/".join(parts[:-1]).replace("\\", ""), parts[-1].replace("\\", "")

    def to_ns(match):
        return f"{float(match.group(0)) / 1000.0:.7f}"

    def sdf_name(name):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain.get(name, name))

    def sdf_pin(path):
        return f"{sdf_name(path[0])}/{path[1]}" if path[0] else path[1]

    leaf_nets = {net for domain in OCCS for net, _ in leaves[domain]}
    leaf_wire = {"delay": 0.0, "difference": 0.0}

    sdf = open(args.sdf).read()
    if "(TIMESCALE 1ps)" not in sdf:
        fail(f"{args.sdf} is not in ps")
    blocks = re.split(r"\n \(CELL\n", sdf)
    cells_out = []
    counts = collections.Counter()
    seen = set()
    for block in blocks[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', block).group(1)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).replace("\\", "")
        if not instance:
            kept = []
            for line in block.split("\n"):
                match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
                if not match:
                    continue
                source, target = split_path(match.group(1)), split_path(match.group(2))
                source_in = (source[0] in included) if source[0] else (source[1] in INPUTS)
                if target[0] in bound and target[1] in ("D", "SI"):
                    counts["interconnect to bound pins"] += 1
                elif target[0] in included and source_in:
                    line = line.replace(f" {match.group(1)} {match.group(2)} ",
                                        f" {sdf_pin(source)} {sdf_pin(target)} ", 1)
                    kept.append(re.sub(r"-?\d+\.\d+", to_ns, line))
                elif target[0] in included:
                    counts["interconnect from outside"] += 1
                elif source[0] in included:
                    counts["interconnect to outside"] += 1
                    if instances[source[0]][1].get(source[1]) in leaf_nets:
                        values = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                        if len(values) == 4:
                            leaf_wire["delay"] = max(leaf_wire["delay"], *values)
                            leaf_wire["difference"] = max(leaf_wire["difference"], abs(values[0] - values[2]),
                                                          abs(values[1] - values[3]))
            counts["interconnect"] += len(kept)
            cells_out.append("  (CELLTYPE \"occ_cut\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n"
                             + "\n".join(kept) + "\n   )\n  )\n )")
            continue
        if instance not in included:
            continue
        netlist_cell = instances[instance][0]
        if FLAVOUR.sub("_ASAP7_75t_R", celltype) != netlist_cell:
            counts["cell differs"] += 1
            print(f"cut_netlist: SDF cell {celltype} for {instance}, netlist cell {netlist_cell}: entry left out")
            continue
        seen.add(instance)
        delay = re.search(r"\(DELAY\n   \(ABSOLUTE\n(.*?)\n   \)\n  \)", block, re.S)
        kept = []
        if delay:
            entries = re.split(r"\n(?=    \()", delay.group(1))
            for entry in entries:
                if entry.lstrip().startswith("(IOPATH"):
                    kept.append(re.sub(r"-?\d+\.\d+", to_ns, entry))
                elif entry.lstrip().startswith(("(COND", "(CONDELSE")):
                    counts["conditional"] += 1
                else:
                    fail(f"unknown SDF entry for {instance}: {entry.strip()}")
        counts["iopath"] += len(kept)
        if "(TIMINGCHECK" in block:
            counts["timing check cells"] += 1
        body = f"  (CELLTYPE \"{netlist_cell}\")\n  (INSTANCE {sdf_name(instance)})\n"
        if kept:
            body += "  (DELAY\n   (ABSOLUTE\n" + "\n".join(kept) + "\n   )\n  )\n"
        cells_out.append(body + " )")
    header = blocks[0].replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)")
    header = re.sub(r'\(DESIGN "[^"]*"\)', '(DESIGN "occ_cut")', header)
    with open(os.path.join(args.out, "occ_cut.sdf"), "w") as handle:
        handle.write(header + "\n (CELL\n" + "\n (CELL\n".join(cells_out) + "\n)\n")

    # REPORT
    without_delay = sorted(name for name in included if name not in seen
                           and not instances[name][0].startswith(("TIEHI", "TIELO")))
    for domain in OCCS:
        print(f"{domain}: TEST_CAPTURE bit {capture_registers[domain]}, "
              f"{len(leaves[domain])} leaf nets, sinks "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(sink_counts[domain].items())))
    print(f"ring: seen at {', '.join(net for net, _ in leaves['ring'])}")
    print(f"cut: {len(included)} instances, {len(nets)} nets")
    print(f"SDF kept: {counts['iopath']} IOPATH, {counts['interconnect']} INTERCONNECT")
    print(f"SDF left out: {counts['conditional']} COND IOPATH, TIMINGCHECK of {counts['timing check cells']} cells, "
          f"{counts['interconnect to outside']} INTERCONNECT to pins outside the cut, "
          f"{counts['interconnect from outside']} from drivers outside it, "
          f"{counts['interconnect to bound pins']} to the TEST_CAPTURE D and SI pins, "
          f"{counts['cell differs']} cells that differ from the netlist")
    print(f"leaf wires to the sinks, not simulated: up to {leaf_wire['delay']:.1f} ps, "
          f"rise and fall within {leaf_wire['difference']:.2f} ps")
    print(f"SDF missing for {len(without_delay)} instances" + (": " + " ".join(without_delay) if without_delay else ""))
    with open(os.path.join(args.out, "sdf_counts.txt"), "w") as handle:
        handle.write(f"iopath {counts['iopath']}\ninterconnect {counts['interconnect']}\n"
                     f"cell_differs {counts['cell differs']}\nmissing {len(without_delay)}\n")


if __name__ == "__main__":
    main()
