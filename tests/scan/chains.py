#!/usr/bin/env python3
"""Scan chain tracer for a structural netlist"""

import argparse
import os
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

# Clock tree cells between a flop and its root
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
ROOT_MUX = "clk_mux.u_cell"

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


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
        self.segments = {}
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

    def flatten(self, module, path, segments=()):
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
                self.flatten(child, inner, segments + (name,))
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = self.key(path, bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{offset}]"] = self.key(path, bit)
                self.cells.append((f"{path}{name}", cell, flat))
                self.segments[f"{path}{name}"] = segments + (name,)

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
        order = []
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
                results.append((chain, length, inverted, order))
                break
            if target in owner:
                faults.append(f"chain {chain} reaches {design.cells[target][0]}, already on chain {owner[target]}")
                break
            owner[target] = chain
            order.append((target, inverted))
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


def net_name(net):
    return f"net {net[0]}{net[1]}"


class ClockRoots:
    """Clock root of each flop, named by the port that reaches its root mux"""

    def __init__(self, design):
        self.design = design
        self.drivers = {}
        for index, (path, cell, pins) in enumerate(design.cells):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = index
        self.inputs = {}
        top = design.top
        for port in top.port_order:
            if top.directions.get(port) == "input":
                for bit in top.bits(port):
                    self.inputs[design.port_net(bit)] = bit
        self.known = {}

    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return "port", self.inputs[net]
            if isinstance(net, str):
                return "fault", f"its clock is tied to {net[1:]}"
            if net not in self.drivers:
                return "fault", f"{net_name(net)} has no driver"
            index = self.drivers[net]
            path, cell, pins = self.design.cells[index]
            if path.endswith(ROOT_MUX):
                return "mux", index
            if (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                net = pins["A"]
            elif CLOCK_GATE.match(cell) and "CLK" in pins:
                net = pins["CLK"]
            else:
                return "fault", f"{net_name(net)} is driven by {path} ({cell})"
        return "fault", f"{net_name(net)} is on a loop"

    def find(self, net):
        kind, found = self.source(net)
        if kind != "mux":
            return (found, None) if kind == "port" else (None, found)
        path, cell, pins = self.design.cells[found]
        kind, port = self.source(pins.get("A0", "'x"))
        if kind == "port":
            return port, None
        return None, f"its root mux {path} has no clock port on A0" + (f" ({port})" if kind == "fault" else "")

    def root(self, index):
        path, cell, pins = self.design.cells[index]
        if "CLK" not in pins:
            return None, "it has no CLK pin"
        if pins["CLK"] not in self.known:
            self.known[pins["CLK"]] = self.find(pins["CLK"])
        return self.known[pins["CLK"]]


class Flop:
    def __init__(self, position, root, inverted, path):
        self.position = position
        self.root = root
        self.inverted = inverted
        self.path = path


class Chain:
    def __init__(self, index, length, inverted, flops, scan_in=None, scan_out=None):
        self.index = index
        self.length = length
        self.inverted = inverted
        self.flops = flops
        self.scan_in = scan_in or f"scan_in[{index}]"
        self.scan_out = scan_out or f"scan_out[{index}]"
        self.declared_roots = None
        self.listed_crossings = []

    def roots(self):
        counts = {}
        for flop in self.flops:
            counts[flop.root] = counts.get(flop.root, 0) + 1
        return counts

    def crossings(self):
        return [(first.position, first.root, second.root, first.path, second.path)
                for first, second in zip(self.flops, self.flops[1:]) if first.root != second.root]


def traced_chains(design, results, roots):
    chains = []
    faults = []
    for chain, length, inverted, order in results:
        flops = []
        for position, (index, polarity) in enumerate(order, 1):
            path = design.cells[index][0]
            root, reason = roots.root(index)
            if root is None:
                faults.append(f"chain {chain} position {position}: {path} has no clock root, {reason}")
            flops.append(Flop(position, root or "unknown", polarity, path))
        chains.append(Chain(chain, length, inverted, flops))
    return chains, faults


def summary(chain):
    roots = ", ".join(f"{root} {count}" for root, count in chain.roots().items())
    crossings = len(chain.crossings())
    lines = [f"chain {chain.index} has {chain.length} flops on {roots or 'no root'}, "
             + (f"{crossings} crossing" + ("s" if crossings != 1 else "") if crossings else "no crossing")
             + (", inverted" if chain.inverted else "")]
    for position, first, second, before, after in chain.crossings():
        lines.append(f"chain {chain.index} crosses from {first} to {second} after position {position} "
                     f"({before} to {after})")
    return lines


# Map file

MAP_NOTES = """\
#
# Position 1 is the flop next to scan_in, the first to take a shifted bit.
# A flop line gives the position, the clock root, the polarity and the
# instance path. Polarity - marks a flop that holds the complement of the
# bit shifted in at scan_in. A crossing line gives the position of the last
# flop before a change of clock root, the two roots and the flops on either
# side of the change.
"""


class MapError(Exception):
    pass


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def write_map(file, top, netlists, chains):
    lines = [f"# Scan chains of {top}, written by tests/scan/chains.py from "
             + " ".join(shown(path) for path in netlists), MAP_NOTES.rstrip("\n"),
             f"top {top}", f"chains {len(chains)}", f"flops {sum(chain.length for chain in chains)}"]
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain.index} {chain.scan_in} {chain.scan_out} length {chain.length} "
                     f"inverted {'yes' if chain.inverted else 'no'}")
        lines.append("roots " + " ".join(f"{root} {count}" for root, count in chain.roots().items()))
        for flop in chain.flops:
            lines.append(f"flop {flop.position} {flop.root} {'-' if flop.inverted else '+'} {flop.path}")
        for crossing in chain.crossings():
            lines.append("crossing " + " ".join(str(field) for field in crossing))
        lines.append(f"end chain {chain.index}")
    with open(file, "w") as target:
        target.write("\n".join(lines) + "\n")


def read_map(file):
    top = None
    count = None
    total = None
    chains = []
    chain = None
    with open(file) as source:
        lines = source.readlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{file}:{number}"
        key = fields[0]
        try:
            if chain is None and key == "top" and len(fields) == 2:
                top = fields[1]
            elif chain is None and key == "chains" and len(fields) == 2:
                count = int(fields[1])
            elif chain is None and key == "flops" and len(fields) == 2:
                total = int(fields[1])
            elif chain is None and key == "chain" and len(fields) == 8 and fields[4] == "length" \
                    and fields[6] == "inverted" and fields[7] in ("yes", "no"):
                chain = Chain(int(fields[1]), int(fields[5]), fields[7] == "yes", [], fields[2], fields[3])
            elif chain is not None and key == "roots" and len(fields) % 2 == 1:
                chain.declared_roots = {fields[index]: int(fields[index + 1]) for index in range(1, len(fields), 2)}
            elif chain is not None and key == "flop" and len(fields) == 5 and fields[3] in ("+", "-"):
                position = int(fields[1])
                if position != len(chain.flops) + 1:
                    raise MapError(f"{where}: position {position} follows position {len(chain.flops)}")
                chain.flops.append(Flop(position, fields[2], fields[3] == "-", fields[4]))
            elif chain is not None and key == "crossing" and len(fields) == 6:
                chain.listed_crossings.append((int(fields[1]), *fields[2:]))
            elif chain is not None and fields == ["end", "chain", str(chain.index)]:
                check_chain(chain, where)
                chains.append(chain)
                chain = None
            else:
                raise MapError(f"{where}: cannot read '{line.strip()}'")
        except ValueError:
            raise MapError(f"{where}: cannot read '{line.strip()}'")
    if chain is not None:
        raise MapError(f"{file}: chain {chain.index} has no end line")
    if top is None or count is None or total is None:
        raise MapError(f"{file}: the top, chains or flops line is missing")
    if [chain.index for chain in chains] != list(range(count)):
        raise MapError(f"{file}: the chains are not 0 to {count - 1} in order")
    if sum(chain.length for chain in chains) != total:
        raise MapError(f"{file}: the chains hold {sum(chain.length for chain in chains)} flops, not {total}")
    return top, chains


def check_chain(chain, where):
    if len(chain.flops) != chain.length:
        raise MapError(f"{where}: chain {chain.index} lists {len(chain.flops)} flops, not {chain.length}")
    if chain.declared_roots != chain.roots():
        raise MapError(f"{where}: the roots line of chain {chain.index} does not match its flops")
    if chain.listed_crossings != chain.crossings():
        raise MapError(f"{where}: the crossing lines of chain {chain.index} do not match its flops")


def compare(traced, mapped, limit=10):
    """Differences of a map from the traced chains, listing at most limit a chain"""
    differences = []
    total = 0
    owner = {flop.path: (chain.index, flop.position) for chain in traced for flop in chain.flops}
    by_index = {chain.index: chain for chain in mapped}
    for chain in traced:
        other = by_index.get(chain.index)
        if other is None:
            differences.append(f"chain {chain.index} is missing from the map")
            total += 1
            continue
        found = []
        if (other.scan_in, other.scan_out) != (chain.scan_in, chain.scan_out):
            found.append(f"chain {chain.index} runs from {other.scan_in} to {other.scan_out} in the map")
        if other.length != chain.length:
            found.append(f"chain {chain.index} has {other.length} flops in the map and {chain.length} in the netlist")
        if other.inverted != chain.inverted:
            found.append(f"chain {chain.index} is {'' if other.inverted else 'not '}inverted in the map")
        traced_flops = {flop.path: flop for flop in chain.flops}
        mapped_flops = {flop.path: flop for flop in other.flops}
        for flop in chain.flops:
            if flop.path not in mapped_flops:
                found.append(f"chain {chain.index}: {flop.path} at position {flop.position} is missing from the map")
        for flop in other.flops:
            if flop.path not in traced_flops:
                if flop.path in owner:
                    place = "is on chain {} at position {}".format(*owner[flop.path])
                else:
                    place = "is no scan flop of the netlist"
                found.append(f"chain {chain.index}: {flop.path} at position {flop.position} of the map {place}")

        # Compare the order of the flops that both list
        kept = [flop for flop in chain.flops if flop.path in mapped_flops]
        listed = [flop for flop in other.flops if flop.path in traced_flops]
        for netlist_flop, map_flop in zip(kept, listed):
            if netlist_flop.path != map_flop.path:
                found.append(f"chain {chain.index}: position {map_flop.position} of the map holds {map_flop.path}, "
                             f"which is at position {traced_flops[map_flop.path].position} in the netlist")
        for map_flop in listed:
            netlist_flop = traced_flops[map_flop.path]
            if map_flop.root != netlist_flop.root:
                found.append(f"chain {chain.index}: {map_flop.path} is on {map_flop.root} in the map "
                             f"and on {netlist_flop.root} in the netlist")
            if map_flop.inverted != netlist_flop.inverted:
                found.append(f"chain {chain.index}: {map_flop.path} has polarity "
                             f"{'-' if map_flop.inverted else '+'} in the map")
        traced_crossings = chain.crossings()
        mapped_crossings = other.crossings()
        for crossing in mapped_crossings:
            if crossing not in traced_crossings:
                found.append(f"chain {chain.index}: the map crosses from {crossing[1]} to {crossing[2]} "
                             f"after position {crossing[0]}, the netlist does not")
        for crossing in traced_crossings:
            if crossing not in mapped_crossings:
                found.append(f"chain {chain.index}: the netlist crosses from {crossing[1]} to {crossing[2]} "
                             f"after position {crossing[0]}, the map does not")

        total += len(found)
        differences += found[:limit]
        if len(found) > limit:
            differences.append(f"chain {chain.index}: {len(found) - limit} more differences")
    for chain in mapped:
        if chain.index not in {traced_chain.index for traced_chain in traced}:
            differences.append(f"the map has chain {chain.index}, which the netlist lacks")
            total += 1
    return differences, total


# Testbench headers

def write_bench(design, chains, folder, map_file=None):
    top = design.top
    origin = f"the map {shown(map_file)}" if map_file else "the netlist"
    lengths = ", ".join(str(chain.length) for chain in chains)
    inversions = ", ".join(f"1'b{int(chain.inverted)}" for chain in chains)
    with open(f"{folder}/scan_chains.svh", "w") as header:
        header.write(f"// Generated by tests/scan/chains.py from {origin}\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
        if map_file:
            header.write("`define SCAN_MAP\n")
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
    if map_file:
        write_map_bench(design, chains, folder, origin)


def table(kind, name, values):
    rows = [", ".join(values[start:start + 16]) for start in range(0, len(values), 16)]
    return f"localparam {kind} {name} [FLOPS] = '{{\n    " + ",\n    ".join(rows) + "\n};\n"


def reference(design, path):
    segments = design.segments.get(path) or tuple(path.split("/"))
    names = [segment if IDENTIFIER.match(segment) else f"\\{segment} " for segment in segments]
    return "dut." + ".".join(names) + ".Q"


def write_map_bench(design, chains, folder, origin):
    flops = [(chain, flop) for chain in chains for flop in chain.flops]
    with open(f"{folder}/scan_map.svh", "w") as header:
        header.write(f"// Generated by tests/scan/chains.py from {origin}\n")
        header.write(f"localparam int FLOPS = {len(flops)};\n")
        header.write(table("int", "FLOP_CHAIN", [str(chain.index) for chain, flop in flops]))
        header.write(table("int", "FLOP_POSITION", [str(flop.position) for chain, flop in flops]))
        header.write(table("bit", "FLOP_INVERTED", [f"1'b{int(flop.inverted)}" for chain, flop in flops]))
        quoted = ['"' + flop.path.replace("\\", "\\\\").replace('"', '\\"') + '"' for chain, flop in flops]
        header.write(table("string", "FLOP_PATH", quoted))
        header.write("logic mapped [FLOPS];\n")
        for number, (chain, flop) in enumerate(flops):
            header.write(f"assign mapped[{number}] = {reference(design, flop.path)};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", help="folder for the testbench headers")
    parser.add_argument("--write-map", metavar="FILE", help="write the chain map of the netlist")
    parser.add_argument("--map", metavar="FILE", help="compare a chain map with the netlist and build the bench from it")
    parser.add_argument("--longest", type=int, metavar="N", help="fail on a chain of more than N flops")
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

    # Find the clock roots only for a map, which needs them
    mapping = options.write_map or options.map
    chains = [Chain(chain, length, inverted, []) for chain, length, inverted, order in results]
    root_faults = []
    if mapping and not faults:
        chains, root_faults = traced_chains(design, results, ClockRoots(design))

    print(f"chains: {options.top} has {len(design.cells)} cells and {flop_count} scan flops")
    for chain in chains:
        if mapping and not faults:
            for line in summary(chain):
                print(f"chains: {line}")
        else:
            print(f"chains: chain {chain.index} has {chain.length} flops" + (", inverted" if chain.inverted else ""))
    for fault in faults:
        print(f"chains: {fault}")
    for fault in root_faults[:10]:
        print(f"chains: {fault}")
    if len(root_faults) > 10:
        print(f"chains: {len(root_faults) - 10} more flops have no clock root")
    if missed:
        print(f"chains: {len(missed)} scan flops are on no chain, first {missed[0]}")
    if plain:
        print(f"chains: {len(plain)} flops have no scan input, first {plain[0]}")
    if faults or root_faults or missed or plain or len(results) != options.chains:
        return 1

    # Write the map and hold the longest chain to its target
    if options.write_map:
        write_map(options.write_map, options.top, options.netlists, chains)
        print(f"chains: map of {len(chains)} chains written to {options.write_map}")
    longest = max(chains, key=lambda chain: chain.length)
    if options.longest is not None:
        print(f"chains: longest chain is chain {longest.index} with {longest.length} flops, "
              f"target at most {options.longest}")
        over = [chain for chain in chains if chain.length > options.longest]
        for chain in over:
            print(f"FAIL chains: chain {chain.index} has {chain.length} flops, "
                  f"over the target of {options.longest}")
        if over:
            return 1

    # Compare a given map and build the bench from it
    status = 0
    if options.map:
        try:
            map_top, mapped = read_map(options.map)
        except (MapError, OSError) as error:
            print(f"chains: cannot read the map: {error}")
            return 2
        differences, total = compare(chains, mapped)
        if map_top != options.top:
            differences.insert(0, f"the map is of {map_top}, not {options.top}")
            total += 1
        for difference in differences:
            print(f"chains: map differs: {difference}")
        if total:
            print(f"chains: the map {options.map} differs from the netlist in {total} places")
            status = 3
        else:
            print(f"chains: the map {options.map} matches the netlist")
        if options.bench:
            if map_top != options.top or len(mapped) != options.chains:
                print(f"chains: no testbench from a map of {len(mapped)} chains of {map_top}")
                return 1
            write_bench(design, mapped, options.bench, options.map)
    elif options.bench:
        write_bench(design, chains, options.bench)
    total = sum(chain.length for chain in chains)
    print(f"chains: {options.chains} chains, {total} flops, longest {longest.length}")
    return status


if __name__ == "__main__":
    sys.exit(main())
