#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cone_patch.py  Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------

"""Compare the netlist of the frozen RTL with that of the patched RTL and
write the gates that the routed database needs, as a Tcl list for the
ECO stage.

Nets are matched by structure: a net is named by the cell function that
drives it and by the names of its inputs, down to register outputs,
ports and macro pins, whose names both netlists share. An endpoint
(register data, clock gate enable or macro input) whose net differs is
changed, and so is its cone where nothing in the old netlist matches.
A changed endpoint must lie in a module that the patches touch, so that
a cone that synthesis only restructured is never taken for a change.
"""

import argparse
import glob
import gzip
import hashlib
import random
import subprocess
import re
import sys

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Pins that end a cone: a register or clock gate input other than data
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);")


def base_function(master):
    """Cell function without drive strength or threshold flavour."""
    name = CELL.sub("", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f|DC)?$", "", name)


def register_name(instance):
    """Register name as the RTL gives it, without the mapper's suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\").rstrip())


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.loads = {}        # net -> [(instance, pin)]
        self.read(path)

    def read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                match = PORT.match(line)
                if match:
                    kind, width, high, low, name = match.groups()
                    bits = [name] if not width else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                if current is None:
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                        current = (match.group(2).strip(), match.group(1), {})
                    continue
                if line.strip().startswith(");"):
                    name, master, pins = current
                    self.cells[name] = (master, pins)
                    current = None
                    continue
                match = CONNECTION.match(line)
                if match:
                    net = match.group(2).strip()
                    if net:
                        current[2][match.group(1)] = net
        for name, (master, pins) in self.cells.items():
            standard = bool(CELL.search(master))
            for pin, net in pins.items():
                if standard and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("port", port))

    def is_standard(self, name):
        return bool(CELL.search(self.cells[name][0]))

    def is_sequential(self, name):
        return self.is_standard(name) and bool(SEQUENTIAL.match(self.cells[name][0]))


def cell_functions(paths):
    """Output pin functions of the kit's cells, by cell name."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
                    FORMULAS.setdefault(cell, {})[pin] = formula(match.group(1))
    return functions


FORMULAS = {}


def formula(text):
    """Liberty function as an S-expression over its pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", token)
        return ("pin", token)

    def both():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def either():
        terms = [differ()]
        while peek() == "+":
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    return either()


class Prover:
    """Proofs that two nets compute the same function of the leaves, by an
    SMT solver. Where the solver gives no answer, the nets count as
    different, so that the patch only grows."""

    def __init__(self, solver, seconds):
        self.solver = solver
        self.seconds = seconds
        self.calls = 0
        self.undecided = 0

    @staticmethod
    def symbol(text):
        return "|" + text.replace("|", "/").replace("\\", "/") + "|"

    def cone(self, simulator, net, tag, lines, leaves):
        """Definitions of every net of the cone, inputs first."""
        netlist = simulator.netlist
        done = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            leaf = simulator.leaf(current)
            if leaf is not None:
                name = self.symbol(repr(leaf))
                leaves.add(name)
                lines.append(f"(define-fun {self.symbol(tag + current)} () Bool {name})")
                done.add(current)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in done]
            if missing:
                stack.extend(missing)
                continue
            base = base_function(master)
            if base in ("TIEHI", "TIELO"):
                body = "true" if base == "TIEHI" else "false"
            else:
                body = self.term(FORMULAS[master][pin], {p: self.symbol(tag + n) for p, n in inputs.items()})
            lines.append(f"(define-fun {self.symbol(tag + current)} () Bool {body})")
            done.add(current)
            stack.pop()

    def term(self, tree, pins):
        if tree[0] == "pin":
            return pins[tree[1]]
        if tree[0] == "const":
            return "true" if tree[1] == "1" else "false"
        return "(" + tree[0] + " " + " ".join(self.term(part, pins) for part in tree[1:]) + ")"

    def equal(self, new_values, new_net, old_values, old_net, inverted=False):
        lines = []
        leaves = set()
        self.cone(new_values, new_net, "n:", lines, leaves)
        self.cone(old_values, old_net, "o:", lines, leaves)
        old_term = self.symbol("o:" + old_net)
        if inverted:
            old_term = f"(not {old_term})"
        script = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines
        script.append(f"(assert (not (= {self.symbol('n:' + new_net)} {old_term})))")
        script.append("(check-sat)")
        self.calls += 1
        result = subprocess.run([self.solver, "-in", f"-T:{self.seconds}"], input="\n".join(script),
                                capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer not in ("sat", "unsat"):
            self.undecided += 1
        return answer == "unsat"


class Simulator:
    """Random-pattern signatures of nets, from leaves that both netlists
    name alike (register outputs, ports, macro pins)."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}
        self.depth = {}

    # Columns of 64 patterns each draw ones with their own probability,
    # so that long carry and compare chains are exercised too
    BIASES = (0.5, 0.5, 0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.995, 0.005, 0.999, 0.001)

    def pattern(self, leaf):
        generator = random.Random(hashlib.sha256(leaf.encode()).digest())
        value = 0
        for bit in range(self.width):
            bias = self.BIASES[(bit // 64) % len(self.BIASES)]
            if generator.random() < bias:
                value |= 1 << bit
        return value

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            for name, pin in self.netlist.loads.get(net, []):
                if not self.netlist.is_standard(name):
                    return ("macro", name, pin)
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        if self.netlist.is_sequential(name):
            return ("register", register_name(name), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = 0 if leaf[0] == "undriven" else self.pattern(repr(leaf))
                self.depth[current] = 0
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                base = base_function(master)
                if base == "TIEHI":
                    result = self.mask
                elif base == "TIELO":
                    result = 0
                else:
                    sys.exit(f"cone_patch: no function for {master} pin {pin}")
            else:
                values = {p: self.memo[n] for p, n in inputs.items()}
                result = eval(function, {}, values) & self.mask
            self.memo[current] = result
            self.depth[current] = 1 + max((self.depth[n] for n in inputs.values()), default=0)
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Endpoint pins: register and clock gate inputs, macro inputs."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        standard = netlist.is_standard(name)
        if standard and not netlist.is_sequential(name):
            continue
        for pin, net in pins.items():
            if standard and pin in OUTPUT_PINS:
                continue
            if not standard and net not in netlist.driver:
                continue
            key = (register_name(name) if standard else name, pin)
            points[key] = (name, net)
    for port in netlist.outputs:
        points[("port", port)] = ("port", port)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries, for the functions")
    parser.add_argument("--modules", required=True, nargs="+",
                        help="instance paths of the modules that the patches touch")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_1_1_")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB on its input")
    parser.add_argument("--seconds", type=int, default=20, help="time limit of each proof")
    args = parser.parse_args()
    prover = Prover(args.solver, args.seconds)

    functions = cell_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_values = Simulator(old, functions, args.patterns)
    new_values = Simulator(new, functions, args.patterns)
    mask = (1 << args.patterns) - 1

    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(old_points))[:10]
        sys.exit(f"cone_patch: the netlists have other endpoints (old only {only_old}, new only {only_new})")

    # Old nets by signature, drivers that the database keeps by name first
    old_by_value = {}
    for net in sorted(old.driver, key=lambda n: (old.driver[n][0] == "port", n)):
        old_by_value.setdefault(old_values.value(net), []).append(net)

    changed = []
    outside = []
    for point in sorted(new_points):
        name, net = new_points[point]
        old_name, old_net = old_points[point]
        if point[0] == "port":
            net, old_net = point[1], point[1]
        inside = any(point[0].startswith(module + ".") for module in args.modules)
        if new_values.value(net) == old_values.value(old_net):
            # Random patterns miss rare differences, such as a carry
            # through a long count: inside the patched modules, only a
            # proof keeps an endpoint as it was
            if not inside or prover.equal(new_values, net, old_values, old_net):
                continue
        (changed if inside else outside).append(point)
    if outside:
        listed = " ".join(f"{a}/{b}" for a, b in outside[:10])
        sys.exit(f"cone_patch: {len(outside)} endpoints outside the patched modules differ ({listed})")

    # New gates of each changed cone, down to nets that the old netlist has
    gates = {}
    order = []
    inverted = {}

    def old_reference(old_net):
        driver = old.driver.get(old_net)
        if driver is None:
            for name, pin in old.loads.get(old_net, []):
                if not old.is_standard(name):
                    return ("pin", name, pin)
            sys.exit(f"cone_patch: old net {old_net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[0], driver[1])

    def alternatives(old_nets):
        return ("any", [old_reference(net) for net in old_nets[:4]])

    # An old net is taken only where it has no more logic levels than the
    # new one, so that a cone never grows deeper than synthesis built it
    def shallow(value, levels):
        return sorted((net for net in old_by_value.get(value, []) if old_values.depth[net] <= levels),
                      key=lambda net: old_values.depth[net])

    # Equal patterns propose a match, and only a proof takes it
    def proven(net, candidates, inverted=False):
        return [old_net for old_net in candidates[:3]
                if prover.equal(new_values, net, old_values, old_net, inverted)]

    def reference(net):
        value = new_values.value(net)
        levels = new_values.depth[net]
        matches = proven(net, shallow(value, levels))
        if matches:
            return alternatives(matches)
        complements = proven(net, shallow(value ^ mask, levels - 1), inverted=True)
        if complements:
            if value not in inverted:
                inverted[value] = f"inverter_{len(inverted) + 1}"
                gates[inverted[value]] = ("INVx1_ASAP7_75t_R", {"A": alternatives(complements)})
                order.append(inverted[value])
            return ("new", inverted[value], "Y")
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"cone_patch: net {net} of the new netlist has no match and no gate")
        name, pin = driver
        if name not in gates:
            master, pins = new.cells[name]
            gates[name] = None
            connections = {}
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in OUTPUT_PINS:
                    continue
                connections[input_pin] = reference(input_net)
            gates[name] = (master, connections)
            order.append(name)
        return ("new", name, pin)

    rewires = []
    for point in changed:
        name, net = new_points[point]
        if point[0] == "port":
            sys.exit(f"cone_patch: a changed output port ({point[1]}) is not supported")
        rewires.append((old_points[point][0], point[1], reference(net)))

    # Names in the database: new gates get the prefix and a number
    numbers = {name: index for index, name in enumerate(order, 1)}

    def clean(name):
        return name.lstrip("\\").rstrip()

    def tcl_reference(ref):
        if ref[0] == "new":
            return f"new {args.prefix}{numbers[ref[1]]} {ref[2]}"
        choices = []
        for choice in ref[1]:
            if choice[0] == "port":
                choices.append(f"{{port {{{choice[1]}}}}}")
            else:
                choices.append(f"{{pin {{{clean(choice[1])}}} {choice[2]}}}")
        return "any {" + " ".join(choices) + "}"

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by eco/cone_patch.py from {args.old} and {args.new}\n")
        out.write("set eco_gates {\n")
        for name in order:
            master, connections = gates[name]
            pins = " ".join(f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in connections.items())
            out.write(f"  {{{args.prefix}{numbers[name]} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for instance, pin, ref in rewires:
            out.write(f"  {{{{{clean(instance)}}} {pin} {{{tcl_reference(ref)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"Old netlist: {args.old} ({len(old.cells)} cells)\n")
        out.write(f"New netlist: {args.new} ({len(new.cells)} cells)\n")
        out.write(f"Signatures: {args.patterns} random patterns at the register outputs, ports and macro pins\n")
        out.write(f"Modules that the patches touch: {' '.join(args.modules)}\n")
        out.write(f"Proofs: {prover.calls} by {args.solver}, {prover.undecided} undecided (taken as different)\n\n")
        out.write(f"Changed endpoints: {len(changed)}\n")
        for point in changed:
            out.write(f"  {point[0]} {point[1]}\n")
        out.write(f"\nGates of the changed cones with no match in the old netlist: {len(order)}\n")
        for name in order:
            master, connections = gates[name]
            pins = ", ".join(f"{pin} <- {tcl_reference(ref)}" for pin, ref in connections.items())
            out.write(f"  {args.prefix}{numbers[name]} {master}: {pins}\n")
        out.write("\nRewired endpoints\n")
        for instance, pin, ref in rewires:
            out.write(f"  {clean(instance)}/{pin} <- {tcl_reference(ref)}\n")
    print(f"cone_patch: {len(changed)} changed endpoints, {len(order)} new gates, "
          f"{prover.calls} proofs ({prover.undecided} undecided)")


if __name__ == "__main__":
    main()
