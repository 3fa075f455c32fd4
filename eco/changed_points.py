#!/usr/bin/env python3
# ECO changed points and cones

import argparse
import gzip
import random
import re
import sys

import numpy as np

WORDS = 64

SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG|DHL|DLL|DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFFHQN|SDFH)")
MACRO = re.compile(r"^fakeram")


# Read cell pins and output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    if match:
                        cell = cells.setdefault(match.group(1), {})
                        pin = None
                elif depth == 2 and cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                    if match:
                        pin = match.group(2)
                        cell[pin] = ["input", None]
                elif depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        cell[pin][0] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cell[pin][1] = match.group(1)
                depth += text.count("{") - text.count("}")
    return {name: {pin: tuple(value) for pin, value in pins.items()} for name, pins in cells.items()}


# Turn a Liberty function into a Python expression on pin arrays
def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w.])1(?![\w.])", "ONES", expression)
    expression = re.sub(r"(?<![\w.])0(?![\w.])", "ZEROS", expression)
    for pin in inputs:
        expression = re.sub(r"\b%s\b" % re.escape(pin), "pins[%r]" % pin, expression)
    return compile(expression.strip(), function, "eval")


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction = match.group(1)
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            name = name.lstrip("\\").strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = match.group(2).lstrip("\\")
        connections = {}
        text_pins = match.group(3)
        for connection in re.finditer(r"\.(\w+)\s*\(", text_pins):
            content = text_pins[connection.end():text_pins.index(")", connection.end())].strip()
            if not content:
                continue
            if content.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in content.strip("{} ").split(",")]
                for bit, net in enumerate(reversed(nets)):
                    connections["%s[%d]" % (connection.group(1), bit)] = net
            else:
                connections[connection.group(1)] = content.lstrip("\\")
        instances.append((master, name, connections))
    assigns = re.findall(r"\bassign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)\s*;", body)
    return ports, instances, [(left.lstrip("\\"), right.lstrip("\\")) for left, right in assigns]


# Give a pin's direction, a bus bit taking its bus's
def pin_direction(pins, pin):
    if pin in pins:
        return pins[pin][0]
    return pins.get(pin.split("[")[0], ("input", None))[0]


class Design:
    def __init__(self, path, cells):
        self.ports, instances, assigns = read_netlist(path)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for master, name, connections in instances:
            pins = cells.get(master)
            if pins is None:
                raise SystemExit("changed points: no Liberty for %s (%s)" % (master, name))
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                net = self.resolve(net)
                direction = pin_direction(pins, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind(self, name):
        master = self.instances[name][0]
        if MACRO.match(master):
            return "macro"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if FLOP.match(master):
            return "flop"
        if SEQUENTIAL.match(master):
            return "sequential"
        return "logic"

    # Name the leaf behind a net, or None for a gate output
    def leaf(self, net):
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "port:" + pin
        kind = self.kind(name)
        if kind in ("flop", "sequential"):
            return "reg:%s/%s" % (name, pin)
        if kind == "macro":
            return "macro:%s/%s" % (name, pin)
        if kind == "clock_gate":
            return "gclk:%s" % name
        return None

    # List every compared point: register and clock-gate data pins, macro inputs, outputs
    def points(self):
        points = {}
        for name, (master, connections) in self.instances.items():
            kind = self.kind(name)
            if kind == "flop":
                points["reg:%s/D" % name] = connections.get("D")
            elif kind == "clock_gate":
                for pin in ("ENA", "SE"):
                    if pin in connections:
                        points["gate:%s/%s" % (name, pin)] = connections[pin]
            elif kind == "macro":
                for pin, net in connections.items():
                    if pin_direction(self.cells[master], pin) != "output" and pin != "clk":
                        points["macro:%s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points["port:%s" % port] = port
        return {key: (self.resolve(net) if net is not None else None) for key, net in points.items()}

    # Give each clock pin of a register or clock gate the clock gate or port that drives it
    def clock_sources(self):
        sources = {}
        for name, (master, connections) in self.instances.items():
            kind = self.kind(name)
            if kind not in ("flop", "clock_gate"):
                continue
            net = connections.get("CLK")
            hops = 0
            while net is not None and hops < 64:
                net = self.resolve(net)
                leaf = self.leaf(net)
                if leaf is not None:
                    sources[name] = leaf
                    break
                gate, pin = self.driver[net]
                master_gate, gate_connections = self.instances[gate]
                inputs = [p for p, (direction, _) in self.cells[master_gate].items() if direction == "input"]
                net = gate_connections.get(inputs[0]) if len(inputs) == 1 else None
                hops += 1
            else:
                sources[name] = "unknown"
        return sources

    # Simulate every net from the leaves' words
    def simulate(self, leaf_words):
        values = {}
        compiled = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        zeros = np.zeros(WORDS, dtype=np.uint64)
        sys.setrecursionlimit(100000)

        def value(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = leaf_words(leaf)
                    stack.pop()
                    continue
                gate, pin = self.driver[current]
                master, connections = self.instances[gate]
                pins = self.cells[master]
                inputs = [p for p, (direction, _) in pins.items() if direction == "input"]
                missing = [self.resolve(connections[p]) for p in inputs
                           if p in connections and self.resolve(connections[p]) not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(pins[pin][1], inputs)
                arrays = {p: (values[self.resolve(connections[p])] if p in connections else zeros) for p in inputs}
                values[current] = eval(compiled[key], {"pins": arrays, "ONES": ones, "ZEROS": zeros})
                stack.pop()
            return values[net]

        return value

    # Gather the gates of a net's fan-in cone, up to leaves
    def cone(self, net, gates):
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            gate, _ = self.driver[current]
            if gate in gates:
                continue
            gates.add(gate)
            master, connections = self.instances[gate]
            for pin, (direction, _) in self.cells[master].items():
                if direction == "input" and pin in connections:
                    stack.append(self.resolve(connections[pin]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Read both synthesized netlists
    print("Changed points: reading Liberty and both netlists", flush=True)
    cells = read_liberty(arguments.liberty)
    released = Design(arguments.released, cells)
    patched = Design(arguments.patched, cells)

    # Draw the same random words for each leaf in both designs
    generator = random.Random(arguments.seed)
    words = {}

    def leaf_words(leaf):
        if leaf == "const:0":
            return np.zeros(WORDS, dtype=np.uint64)
        if leaf == "const:1":
            return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        if leaf not in words:
            words[leaf] = np.array([generator.getrandbits(64) for _ in range(WORDS)], dtype=np.uint64)
        return words[leaf]

    # Compare each point's function over the random words
    print("Changed points: simulating %d x 64 patterns" % WORDS, flush=True)
    released_points = released.points()
    patched_points = patched.points()
    released_value = released.simulate(leaf_words)
    patched_value = patched.simulate(leaf_words)
    released_clocks = released.clock_sources()
    patched_clocks = patched.clock_sources()
    changed = []
    for key in sorted(patched_points):
        net = patched_points[key]
        if key not in released_points:
            changed.append((key, "new"))
            continue
        old = released_points[key]
        if (net is None) != (old is None):
            changed.append((key, "connection differs"))
            continue
        if net is None:
            continue
        if not np.array_equal(patched_value(net), released_value(old)):
            changed.append((key, "function differs"))
    gone = sorted(set(released_points) - set(patched_points))
    for name, source in sorted(patched_clocks.items()):
        if name in released_clocks and released_clocks[name] != source:
            changed.append(("clock:%s" % name, "clock source differs: %s, released %s" % (source, released_clocks[name])))
    new_registers = sorted(name for name in patched.instances
                           if patched.kind(name) in ("flop", "clock_gate") and name not in released.instances)
    print("Changed points: %d of %d points differ, %d released points are gone, %d registers and clock gates are new"
          % (len(changed), len(patched_points), len(gone), len(new_registers)), flush=True)
    if gone:
        raise SystemExit("changed points: released points without a patched twin: %s" % ", ".join(gone[:10]))
    for key, reason in changed:
        if key.startswith("port:") or key.startswith("clock:") and not key[6:] in new_registers:
            raise SystemExit("changed points: %s (%s) is outside what the ECO stage edits" % (key, reason))

    # Gather the patched cones of the changed points
    gates = set()
    units = {}
    for key, _ in changed:
        if key.startswith("clock:"):
            continue
        before = set(gates)
        patched.cone(patched_points[key], gates)
        unit = key.split(":", 1)[1].split(".")[0]
        for gate in gates - before:
            units[gate] = unit
    print("Changed points: their cones hold %d gates" % len(gates), flush=True)

    # Write the list of changed points
    with open(arguments.points, "w") as handle:
        handle.write("# Changed points of the patched synthesis against the released one, written by eco/changed_points.py\n")
        handle.write("# point\treason\n")
        for key, reason in changed:
            handle.write("%s\t%s\n" % (key, reason))

    # Name each net of the copied cones: a leaf of the start database, or a new net
    def tcl(text):
        return "{%s}" % text

    net_names = {}

    def net_key(net):
        net = patched.resolve(net)
        leaf = patched.leaf(net)
        if leaf is not None:
            return leaf
        if net not in net_names:
            net_names[net] = "net:eco1_net_%d" % len(net_names)
        return net_names[net]

    cell_lines = []
    pin_lines = []
    for index, gate in enumerate(sorted(gates)):
        master, connections = patched.instances[gate]
        name = "eco1_%d" % index
        cell_lines.append("    {%s %s %s}" % (name, master, units[gate]))
        for pin, net in sorted(connections.items()):
            pin_lines.append("    {%s %s %s}" % (name, pin, tcl(net_key(net))))
    for register in new_registers:
        master, connections = patched.instances[register]
        cell_lines.append("    {%s %s %s}" % (tcl(register), master, register.split(".")[0]))
        for pin, net in sorted(connections.items()):
            pin_lines.append("    {%s %s %s}" % (tcl(register), pin, tcl(net_key(net))))
    root_lines = []
    for key, reason in changed:
        if key.startswith("clock:"):
            continue
        kind, rest = key.split(":", 1)
        instance, pin = rest.rsplit("/", 1) if kind != "port" else (rest, "")
        if instance in new_registers:
            continue
        root_lines.append("    {%s %s %s}" % (tcl(instance), pin, tcl(net_key(patched_points[key]))))

    with open(arguments.patch, "w") as handle:
        handle.write("# ECO 1 netlist patch, written by eco/changed_points.py from the patched synthesis\n")
        handle.write("# Cells to add: name, master and the unit beside which it goes\nset eco_cells {\n%s\n}\n\n" % "\n".join(cell_lines))
        handle.write("# Pins of the added cells: cell, pin and net (leaf of the start database or new net)\n")
        handle.write("set eco_pins {\n%s\n}\n\n" % "\n".join(pin_lines))
        handle.write("# Changed points of start cells: cell, pin and the net that now drives it\n")
        handle.write("set eco_roots {\n%s\n}\n" % "\n".join(root_lines))
    print("Changed points: %d cells to add, %d start pins to reconnect" % (len(cell_lines), len(root_lines)), flush=True)


if __name__ == "__main__":
    main()
