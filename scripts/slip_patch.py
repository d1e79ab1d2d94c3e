#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one.

Both netlists are flat, as OpenROAD writes them. Registers, macros, clock
gates and ports keep their names between the two, and their outputs are the
free inputs of a random simulation. A register or macro input whose function
differs is a changed pin. The patch is the new netlist's cone behind each
changed pin, cut at every net whose function the routed netlist already has,
so that only logic that is really new is added. The result is a Tcl file of
cells and connections for the ECO stage, and a report.
"""
import argparse
import collections
import glob
import gzip
import os
import random
import re
import subprocess
import sys

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"SLIP PATCH FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths, wanted):
    cells = {}
    group_re = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attr_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                match = group_re.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"inputs": [], "outputs": {}, "sequential": False}
                            cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = {"name": name, "direction": None, "function": None}
                    elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                        cell["sequential"] = True
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if cell is not None:
                    match = attr_re.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell["sequential"] = True
                        elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                            pin[key] = value
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind in ("pin", "bus") and cell is not None and pin is not None and len(stack) == 2:
                        if pin["direction"] == "input":
                            cell["inputs"].append(pin["name"])
                        elif pin["direction"] == "output":
                            cell["outputs"][pin["name"]] = pin["function"]
                        pin = None
                    if kind == "cell":
                        cell = None
    return cells


# BOOLEAN FUNCTIONS
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = ("and", left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if not match:
                fail(f"unparsed assign in {path}: {statement[:80]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [bit for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return ports, instances, aliases


# The database keeps the brackets of an escaped Verilog name escaped, and
# those of a bus bit plain.
DATABASE_NAMES = {}


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'[bh]0", text):
        return "CONST0"
    if re.fullmatch(r"1'[bh]1", text):
        return "CONST1"
    name = text.lstrip("\\")
    if text.startswith("\\"):
        DATABASE_NAMES[name] = name.replace("[", "\\[").replace("]", "\\]")
    return name


def database_name(name):
    return DATABASE_NAMES.get(name, name)


class Design:
    def __init__(self, path, library, seed_values):
        self.ports, self.instances, aliases = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{master} of {name} has no Liberty view")
            for pin, net in pins.items():
                net = self.find(net)
                base = pin.split("[")[0]
                if base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif base in cell["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {master} is not in its Liberty view")
        self.library = library
        self.seed_values = seed_values
        self.values = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def is_cut(self, master):
        cell = self.library[master]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def value(self, net):
        net = self.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("CONST0", "CONST1"):
                self.values[current] = MASK if current == "CONST1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.seed_values(f"port:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if self.is_cut(master):
                self.values[current] = self.seed_values(f"cell:{name}:{pin}")
                stack.pop()
                continue
            missing = [self.find(pins[input_pin]) for input_pin in self.library[master]["inputs"]
                       if input_pin in pins and self.find(pins[input_pin]) not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[self.find(pins[input_pin])]
                      for input_pin in self.library[master]["inputs"] if input_pin in pins}
            tree = self.library[master]["tree"][pin]
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]


def seed_source(seed):
    cache = {}

    def values(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            cache[key] = generator.getrandbits(PATTERNS)
        return cache[key]
    return values


# PROOFS
# Random simulation shows a difference for certain, but a rare condition
# (a register write in one address, say) can hide one. Every pin and every
# cut that simulation finds equal is therefore proved equal by z3.
class Proof:
    def __init__(self):
        self.lines = ["(set-option :produce-models false)"]
        self.names = {}
        self.variables = {}

    def source(self, key):
        if key not in self.variables:
            name = f"v{len(self.variables)}"
            self.variables[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.variables[key]

    def net(self, tag, design, net):
        net = design.find(net)
        if net == "CONST0":
            return "false"
        if net == "CONST1":
            return "true"
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current in ("CONST0", "CONST1"):
                self.names[(tag, current)] = "true" if current == "CONST1" else "false"
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                self.names[(tag, current)] = self.source(f"port:{current}")
                stack.pop()
                continue
            name, pin = driver
            master, pins = design.instances[name]
            if design.is_cut(master):
                self.names[(tag, current)] = self.source(f"cell:{name}:{pin}")
                stack.pop()
                continue
            inputs = {input_pin: design.find(pins[input_pin])
                      for input_pin in design.library[master]["inputs"] if input_pin in pins}
            missing = [net for net in inputs.values() if (tag, net) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"{tag}{len(self.names)}"
            expression = self.expression(design.library[master]["tree"][pin],
                                         {key: self.names[(tag, value)] for key, value in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.names[(tag, current)] = symbol
            stack.pop()
        return self.names[(tag, net)]

    def expression(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.expression(tree[1], inputs)})"
        return f"({kind} {self.expression(tree[1], inputs)} {self.expression(tree[2], inputs)})"

    def equal(self, pairs, path):
        checks = []
        for old_symbol, new_symbol in pairs:
            checks.append(f"(push 1) (assert (xor {old_symbol} {new_symbol})) (check-sat) (pop 1)")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + checks) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode not in (0, 1) or len(answers) != len(pairs) \
                or any(answer not in ("sat", "unsat") for answer in answers):
            fail(f"z3 gave no answer for every check of {path}: {result.stdout[-200:]} {result.stderr[-200:]}")
        return [answer == "unsat" for answer in answers]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flat netlist of the routed database")
    parser.add_argument("--new", required=True, help="flat netlist of the resynthesized RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="ports that only the layout drives")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = set()
    for path in (args.old, args.new):
        masters.update(re.findall(r"^\s*(\w+_ASAP7_\w+|fake\w+)\s+\\?\S+\s*\(", open(path).read(), re.M))
    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        paths.extend(found)
    library = read_liberty(paths, masters)
    for master, cell in library.items():
        cell["tree"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None:
                try:
                    cell["tree"][pin] = compile_function(function)
                except (ValueError, IndexError):
                    fail(f"unparsed function {function} of {master}")

    # Two independent random sets: a net is taken as equal only if both agree.
    first = (Design(args.old, library, seed_source(1)), Design(args.new, library, seed_source(1)))
    second = (Design(args.old, library, seed_source(2)), Design(args.new, library, seed_source(2)))
    old, new = first
    old_second, new_second = second

    # CHANGED PINS
    changed = []
    unproved = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_cut(master):
            continue
        if name not in old.instances:
            fail(f"{name} ({master}) is new: the patch adds no registers")
        old_pins = old.instances[name][1]
        for pin in sorted(pins):
            if pin.split("[")[0] not in library[master]["inputs"]:
                continue
            if pin not in old_pins:
                fail(f"{name}/{pin} is unconnected in the routed netlist")
            if new.value(pins[pin]) != old.value(old_pins[pin]):
                changed.append((name, pin))
            else:
                unproved.append((name, pin))
    ports = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(port.startswith(prefix) for prefix in args.inserted):
            continue
        if new.value(port) != old.value(port):
            fail(f"output port {port} changes, which this patch does not handle")
        ports.append(port)
    proof = Proof()
    pairs = [(proof.net("o", old, port), proof.net("n", new, port)) for port in ports]
    pairs += [(proof.net("o", old, old.instances[name][1][pin]), proof.net("n", new, new.instances[name][1][pin]))
              for name, pin in unproved]
    proved = proof.equal(pairs, args.out + ".pins.smt2")
    for port, equal in zip(ports, proved):
        if not equal:
            fail(f"output port {port} changes, which this patch does not handle")
    proved = proved[len(ports):]
    hidden = [pin for pin, equal in zip(unproved, proved) if not equal]
    changed = sorted(changed + hidden)
    if not changed:
        fail("no register or macro input differs between the netlists")

    # EQUAL NETS
    old_by_value = collections.defaultdict(list)
    for net in set(old.driver) | set(old.loads):
        if old.find(net) == net:
            old_by_value[old.value(net)].append(net)
    refused = set()

    def equal_old_net(new_net):
        candidates = [net for net in old_by_value.get(new.value(new_net), [])
                      if old_second.value(net) == new_second.value(new_net) and (new_net, net) not in refused]
        if not candidates:
            return None

        # The driving gate itself is preferred to buffers after it, and a
        # net of the clock tree is taken last.
        def rank(net):
            driver = old.driver.get(net)
            master = old.instances[driver[0]][0] if driver else ""
            return (master.startswith(("BUF", "HB", "CKINV")), net.startswith("clknet"), len(old.loads[net]), net)
        return min(candidates, key=rank)

    # PATCH CONES
    # A cut that the proof refuses is taken out, and the cones are built again.
    for attempt in range(10):
        cells = []
        connections = []
        made = {}
        cuts = []

        def build(new_net):
            new_net = new.find(new_net)
            if new_net in made:
                return made[new_net]
            found = equal_old_net(new_net)
            if found is not None:
                made[new_net] = found
                cuts.append((found, new_net))
                return found
            if new_net not in new.driver:
                fail(f"net {new_net} has no driver and no equal in the routed netlist")
            name, pin = new.driver[new_net]
            master, pins = new.instances[name]
            if new.is_cut(master):
                fail(f"{name}/{pin} is a register output with no equal in the routed netlist")

            # A buffer of the new netlist is left out, since placement sizes
            # the patch's drive.
            tree = library[master]["tree"][pin]
            if tree[0] == "var":
                made[new_net] = build(pins[tree[1]])
                return made[new_net]
            cell_name = f"slip_eco_{len(cells) + 1}"
            net = f"slip_eco_net_{len(cells) + 1}"
            cells.append((cell_name, master, name))
            made[new_net] = net
            for input_pin in library[master]["inputs"]:
                if input_pin in pins:
                    connections.append((cell_name, input_pin, build(pins[input_pin])))
            connections.append((cell_name, pin, net))
            return net

        reconnect = []
        for name, pin in changed:
            reconnect.append((name, pin, old.instances[name][1][pin], build(new.instances[name][1][pin])))
        pairs = [(proof.net("o", old, old_net), proof.net("n", new, new_net)) for old_net, new_net in cuts]
        proved = proof.equal(pairs, args.out + ".cuts.smt2")
        wrong = [(new_net, old_net) for (old_net, new_net), equal in zip(cuts, proved) if not equal]
        if not wrong:
            break
        refused.update(wrong)
    else:
        fail("the cuts of the patch cones were still refused after 10 rounds")

    # TCL PLAN
    def quoted(text):
        return "{" + text + "}"

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/slip_patch.py\n")
        handle.write("set ::slip_cells {\n")
        for cell_name, master, origin in cells:
            handle.write(f"  {{{cell_name} {master} {quoted(origin)}}}\n")
        handle.write("}\nset ::slip_connections {\n")
        for cell_name, pin, net in connections:
            handle.write(f"  {{{cell_name} {pin} {quoted(database_name(net))}}}\n")
        handle.write("}\nset ::slip_reconnect {\n")
        for name, pin, old_net, net in reconnect:
            handle.write(f"  {{{quoted(database_name(name))} {pin} {quoted(database_name(old_net))} "
                         f"{quoted(database_name(net))}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("Written by scripts/slip_patch.py\n\n")
        handle.write(f"changed register and macro inputs: {len(changed)} ({len(hidden)} of them found only by the proof)\n")
        handle.write(f"register and macro inputs proved unchanged: {len(unproved) - len(hidden)}\n")
        handle.write(f"output ports proved unchanged: {len(ports)}\n")
        handle.write(f"cuts proved equal: {len(cuts)}\n")
        for name, pin, old_net, net in reconnect:
            handle.write(f"  {name}/{pin}: {old_net} -> {net}\n")
        handle.write(f"cells added: {len(cells)}\n")
        for cell_name, master, origin in cells:
            handle.write(f"  {cell_name} {master} (resynthesized {origin})\n")
        handle.write("connections:\n")
        for cell_name, pin, net in connections:
            handle.write(f"  {cell_name}/{pin} {net}\n")
    print(f"SLIP PATCH: {len(changed)} changed pins, {len(unproved) - len(hidden)} proved unchanged, "
          f"{len(cells)} cells added, {len(cuts)} cuts proved")


if __name__ == "__main__":
    main()
