#!/usr/bin/env python3
"""Scan chain tracer for a structural netlist"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
SKIPPED = ("reg", "supply0", "supply1", "tri", "parameter", "localparam")

# Cells that carry the chain without a shift of their own
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq?_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token == "`":
                self.take()
                if self.peek() and re.match(r"^\d", self.peek()):
                    # timescale value and unit pairs
                    while self.peek() not in (None, "module") and not self.peek().startswith("`"):
                        self.take()
                continue
            if token == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS or token in ("wire", "logic", ","):
                    continue
                if token == "[":
                    self.position -= 1
                    self.range()
                    continue
                module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS:
                self.declaration(module, self.take())
            elif token == "wire":
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif token in SKIPPED:
                self.skip_statement()
            else:
                self.instance(module)

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            depth += (token == opening) - (token == closing)

    def declaration(self, module, direction):
        if self.peek() in ("wire", "logic"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if direction:
                module.directions[name] = direction
                if name not in module.port_order:
                    module.port_order.append(name)
            if span:
                module.ranges[name] = span
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected '{token}' in a declaration of {module.name}")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: unexpected '{token}' in a concatenation in {module.name}")
        name = self.take()
        if re.match(r"^\d", name):
            return constant_bits(name)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "").strip()
    if re.search(r"[xXzZ?]", digits):
        bits = ["x"] * int(width)
    else:
        bits = list(format(int(digits, base), f"0{int(width)}b"))[-int(width):]
    return [f"'{bit}" for bit in bits]


class Design:
    """Flat view: every leaf cell with the net of each pin"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.flatten(self.top, "")
        self.resolve()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def key(self, path, bit):
        return bit if bit.startswith("'") else (path, bit)

    def flatten(self, module, path):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(self.key(path, target), self.key(path, source))
        for cell, name, pins in module.instances:
            inner = f"{path}{name}/"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise NetlistError(f"{path}{name}: {len(bits)} bits on port {pin} of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        self.join((inner, port), self.key(path, bit))
                self.flatten(child, inner)
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = self.key(path, bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{offset}]"] = self.key(path, bit)
                self.cells.append((f"{path}{name}", cell, flat))

    def resolve(self):
        self.cells = [(path, cell, {pin: self.find(net) for pin, net in pins.items()})
                      for path, cell, pins in self.cells]
        self.loads = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))

    def port_net(self, bit):
        return self.find(("", bit))


def next_stops(design, net, outputs):
    """Scan inputs and scan outputs reached from net through buffers"""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", outputs[net], inverted))
        for index, pin in design.loads.get(net, []):
            path, cell, pins = design.cells[index]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append(("flop", index, inverted))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pins.get("X"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins.get("Y"), 1 - inverted))
            elif LOCKUP.match(cell) and pin == "D":
                pending.append((pins.get("Q"), inverted))
    return [stop for stop in stops if stop[1] is not None]


def trace(design, chains):
    top = design.top
    for port in ("scan_in", "scan_out"):
        width = len(top.bits(port)) if port in top.directions else 0
        if width != chains:
            raise NetlistError(f"{top.name} has {width} {port} bits, not {chains}")
    outputs = {design.port_net(f"scan_out[{chain}]"): chain for chain in range(chains)}
    owner = {}
    results = []
    faults = []
    for chain in range(chains):
        net = design.port_net(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        last = f"scan_in[{chain}]"
        while True:
            stops = next_stops(design, net, outputs)
            if len(stops) != 1:
                what = "no scan flop or scan output" if not stops else \
                    "more than one of " + ", ".join(describe(design, stop) for stop in stops[:4])
                faults.append(f"chain {chain} is broken after {last} ({length} flops): it reaches {what}")
                break
            kind, target, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if target != chain:
                    faults.append(f"chain {chain} ends at scan_out[{target}]")
                results.append((chain, length, inverted))
                break
            if target in owner:
                faults.append(f"chain {chain} reaches {design.cells[target][0]}, already on chain {owner[target]}")
                break
            owner[target] = chain
            length += 1
            path, cell, pins = design.cells[target]
            last = path
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted ^= 1
            else:
                faults.append(f"chain {chain} is broken at {path}, which has no output")
                break
    flops = [index for index, (path, cell, pins) in enumerate(design.cells) if SCAN_FLOP.match(cell)]
    plain = [path for path, cell, pins in design.cells if re.match(r"^sg13g2_df", cell)]
    missed = [design.cells[index][0] for index in flops if index not in owner]
    return results, faults, len(flops), missed, plain


def describe(design, stop):
    kind, target, inverted = stop
    return f"scan_out[{target}]" if kind == "port" else design.cells[target][0]


def write_bench(design, results, folder):
    top = design.top
    lengths = ", ".join(str(length) for chain, length, inverted in results)
    inversions = ", ".join(f"1'b{inverted}" for chain, length, inverted in results)
    with open(f"{folder}/scan_chains.svh", "w") as header:
        header.write("// Generated by tests/scan/chains.py from the netlist\n")
        header.write(f"localparam int CHAINS = {len(results)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
    signals = {"clk": "scan_clock", "scan_clk": "scan_clock", "scan_en": "scan_enable",
               "scan_mode": "scan_mode", "scan_rst_n": "scan_reset_n", "rst_n": "block_reset_n",
               "scan_in": "chain_in", "scan_out": "chain_out"}
    connections = []
    for port in top.port_order:
        if port in signals:
            connections.append(f"    .{port} ({signals[port]})")
        elif top.directions.get(port) == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    with open(f"{folder}/scan_dut.svh", "w") as instance:
        instance.write("// Generated by tests/scan/chains.py from the netlist\n")
        instance.write(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", help="folder for the testbench headers")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    try:
        for path in options.netlists:
            with open(path) as source:
                text = source.read()
            for module in Parser(tokenize(text), path).modules():
                modules[module.name] = module
        design = Design(modules, options.top)
        results, faults, flop_count, missed, plain = trace(design, options.chains)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"chains: cannot read the netlist: {error}")
        return 2

    print(f"chains: {options.top} has {len(design.cells)} cells and {flop_count} scan flops")
    for chain, length, inverted in results:
        print(f"chains: chain {chain} has {length} flops" + (", inverted" if inverted else ""))
    for fault in faults:
        print(f"chains: {fault}")
    if missed:
        print(f"chains: {len(missed)} scan flops are on no chain, first {missed[0]}")
    if plain:
        print(f"chains: {len(plain)} flops have no scan input, first {plain[0]}")
    if faults or missed or plain or len(results) != options.chains:
        return 1
    if options.bench:
        write_bench(design, results, options.bench)
    total = sum(length for chain, length, inverted in results)
    print(f"chains: {options.chains} chains, {total} flops, longest {max(length for _, length, _ in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
