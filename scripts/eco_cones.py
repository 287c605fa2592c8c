#!/usr/bin/env python3
"""Functional ECO edits from two netlists"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from chains import NetlistError, Parser, tokenize  # noqa: E402

# Random patterns per net. Nets of equal value over all of them are taken as
# equal; the sign-off equivalence check proves the result.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")


def report(message):
    print(f"eco cones: {message}", flush=True)


def pattern(name):
    """Random value of a boundary signal, the same in every netlist"""
    seed = hashlib.sha256(name.encode()).digest()
    value = bytearray()
    counter = 0
    while len(value) * 8 < PATTERNS:
        value += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(bytes(value[:PATTERNS // 8]), "little")


def read_liberty(paths):
    """Pin directions and output functions of every cell"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"directions": {}, "functions": {}}
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = re.sub(r"\[\d+\]$", "", match.group(1))
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell]["directions"].setdefault(pin, match.group(1).upper())
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise NetlistError(f"function {text} not understood")
    return compile(expression, text, "eval")


def smt_function(text, operands):
    """A Liberty function as an SMT-LIB term over the operand terms"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"(xor {term} {product()})"
        return term

    def product():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            term = either()
            if take() != ")":
                raise NetlistError(f"function {text} not understood")
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operands[token]

    term = either()
    if peek() is not None:
        raise NetlistError(f"function {text} not understood")
    return term


class Prover:
    """Equality of nets of several netlists, proved in one solver session"""

    def __init__(self):
        self.names = {}
        self.lines = ["(set-option :produce-models false)"]
        self.queries = []

    def term(self, netlist, net):
        net = netlist.alias.get(net, net)
        key = (id(netlist), net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            current_key = (id(netlist), current)
            if current_key in self.names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.names[current_key] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            kind, name, pin = netlist.driver[current]
            if kind == "cell" and netlist.is_logic(name):
                inputs = netlist.inputs(name)
                pending = [bit for bit in inputs.values() if (id(netlist), bit) not in self.names]
                if pending:
                    stack.extend(pending)
                    continue
                cell, _ = netlist.cells[name]
                operands = {re.sub(r"\[\d+\]$", "", p): self.names[(id(netlist), bit)] for p, bit in inputs.items()}
                body = smt_function(netlist.library[cell]["functions"][pin], operands)
                label = f"n{len(self.names)}"
                self.lines.append(f"(define-fun {label} () Bool {body})")
            else:
                signal = netlist.boundary(current)
                if signal in ("0", "1"):
                    label = "true" if signal == "1" else "false"
                else:
                    variable = "b_" + hashlib.sha1(signal.lstrip("~").encode()).hexdigest()[:16]
                    if variable not in self.names.values():
                        self.lines.append(f"(declare-const {variable} Bool)")
                        self.names[("boundary", variable)] = variable
                    label = f"(not {variable})" if signal.startswith("~") else variable
            self.names[current_key] = label
            stack.pop()
        return self.names[key]

    def ask(self, first, first_net, second, second_net):
        """Queue a question, answered by prove()"""
        self.queries.append((self.term(first, first_net), self.term(second, second_net)))
        return len(self.queries) - 1

    def prove(self, timeout_ms=20000):
        script = list(self.lines)
        for first, second in self.queries:
            script += ["(push)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop)"]
        result = subprocess.run(["z3", "-in", f"-t:{timeout_ms}"], input="\n".join(script) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise NetlistError(f"the solver gave {len(answers)} answers to {len(self.queries)} questions: "
                               f"{result.stderr.strip()[:200]}")
        self.queries = []
        return [answer == "unsat" for answer in answers]


class Netlist:
    """One flat netlist: drivers, loads and the value of every net bit"""

    def __init__(self, path, library):
        with open(path) as source:
            modules = Parser(tokenize(source.read()), path).modules()
        self.path = path
        self.top = modules[-1]
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in self.top.assigns:
            for target, value in zip(left, right):
                self.alias[target] = value
        self.outputs = set()
        for port in self.top.port_order:
            for bit in self.top.bits(port):
                if self.top.directions.get(port) == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.outputs.add(self.alias.get(bit, bit))
        for cell, name, pins in self.top.instances:
            if cell not in library:
                raise NetlistError(f"{path}: no Liberty cell {cell}")
            self.cells[name] = (cell, {})
            for pin, bits in pins.items():
                direction = library[cell]["directions"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise NetlistError(f"{path}: {cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    bit = self.alias.get(bit, bit)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.cells[name][1][label] = bit
                    if direction == "OUTPUT":
                        self.driver[bit] = ("cell", name, label)
                    else:
                        self.loads.setdefault(bit, []).append((name, label))
        self.values = {}

    def is_logic(self, name):
        cell, _ = self.cells[name]
        functions = self.library[cell]["functions"]
        return bool(functions) and not any(re.search(r"IQ|int_", text) for text in functions.values()) \
            and cell.startswith("sg13g2_") and cell not in ("sg13g2_tielo", "sg13g2_tiehi")

    def inputs(self, name):
        cell, pins = self.cells[name]
        directions = self.library[cell]["directions"]
        return {pin: net for pin, net in pins.items() if directions.get(re.sub(r"\[\d+\]$", "", pin)) == "INPUT"}

    def output(self, name):
        cell, pins = self.cells[name]
        outputs = [(pin, net) for pin, net in pins.items() if self.driver.get(net, (None, None))[1] == name]
        if len(outputs) != 1:
            raise NetlistError(f"{self.path}: {name} has {len(outputs)} driven outputs")
        return outputs[0]

    def boundary(self, net):
        """Name of the signal that a net carries where logic starts"""
        kind, name, pin = self.driver[net]
        if kind == "port":
            return f"P:{name}"
        cell, _ = self.cells[name]
        if cell == "sg13g2_tielo":
            return "0"
        if cell == "sg13g2_tiehi":
            return "1"
        if re.match(r"^sg13g2_s?dfrbp_\d+$", cell):
            base = name.split("$")[0]
            return f"R:{base}" if pin == "Q" else f"~R:{base}"
        return f"M:{name}:{pin}"

    def value(self, net):
        net = self.alias.get(net, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                continue
            if current not in self.driver:
                raise NetlistError(f"{self.path}: net {current} has no driver")
            kind, name, pin = self.driver[current]
            if kind == "cell" and self.is_logic(name):
                inputs = self.inputs(name)
                pending = [bit for bit in inputs.values() if bit not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                cell, _ = self.cells[name]
                function = self.library[cell]["functions"][pin]
                code = self.library[cell].setdefault("code", {}).setdefault(pin, compile_function(function))
                names = {re.sub(r"\[\d+\]$", "", p): self.values[bit] for p, bit in inputs.items()}
                self.values[current] = eval(code, {}, names) & MASK
            else:
                signal = self.boundary(current)
                if signal in ("0", "1"):
                    self.values[current] = MASK if signal == "1" else 0
                elif signal.startswith("~"):
                    self.values[current] = ~pattern(signal[1:]) & MASK
                else:
                    self.values[current] = pattern(signal)
            stack.pop()
        return self.values[net]

    def registers(self):
        found = {}
        for name, (cell, pins) in self.cells.items():
            if re.match(r"^sg13g2_s?dfrbp_\d+$", cell):
                found[name.split("$")[0]] = name
        return found

    def macro_inputs(self):
        found = {}
        for name, (cell, pins) in self.cells.items():
            if not cell.startswith("sg13g2_"):
                for pin, net in self.inputs(name).items():
                    found[f"{name}/{pin}"] = net
        return found


def main():
    parser = argparse.ArgumentParser(description="ECO edits that bring a routed netlist to a new synthesis")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--edits", required=True, help="edit list to write")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    report(f"reading {arguments.old}, {arguments.new} and {arguments.routed}")
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)

    # Find the register inputs whose function changed. Inputs of different
    # value differ; inputs of equal value are proved equal or taken as
    # changed.
    old_registers = old.registers()
    new_registers = new.registers()
    routed_registers = routed.registers()
    if set(old_registers) != set(new_registers) or set(new_registers) != set(routed_registers):
        differ = sorted((set(old_registers) ^ set(new_registers)) | (set(new_registers) ^ set(routed_registers)))
        raise NetlistError(f"the netlists' registers differ: {' '.join(differ[:10])}")
    prover = Prover()
    changed = set()
    questions = {}
    for base in sorted(new_registers):
        for pin in ("D", "RESET_B"):
            new_net = new.cells[new_registers[base]][1][pin]
            old_net = old.cells[old_registers[base]][1][pin]
            if new.value(new_net) != old.value(old_net):
                changed.add((base, pin))
            else:
                questions[(base, pin)] = prover.ask(new, new_net, old, old_net)
    old_macro_inputs = old.macro_inputs()
    for key, net in new.macro_inputs().items():
        if new.value(net) != old.value(old_macro_inputs[key]):
            changed.add(("macro", key))
        else:
            questions[("macro", key)] = prover.ask(new, net, old, old_macro_inputs[key])
    for bit in sorted(new.outputs):
        if bit in new.driver:
            if new.value(bit) != old.value(bit):
                changed.add(("output", bit))
            else:
                questions[("output", bit)] = prover.ask(new, bit, old, bit)
    report(f"proving {len(questions)} inputs of equal value equal")
    answers = prover.prove()
    changed |= {key for key, index in questions.items() if not answers[index]}
    for kind, name in sorted(changed):
        if kind in ("macro", "output") or name == "RESET_B":
            raise NetlistError(f"{kind} {name} changed, which this ECO does not handle")
    changed = sorted(base for base, pin in changed)
    report(f"{len(changed)} of {len(new_registers)} register data inputs changed function")

    # Index the routed nets by value, preferring a net that a logic cell or
    # a register drives over a port or a long buffer chain
    available = {}
    for net, (kind, name, _) in routed.driver.items():
        value = routed.value(net)
        rank = 0 if kind == "cell" and not BUFFER.match(routed.cells[name][0]) else 1 if kind == "cell" else 2
        available.setdefault(value, []).append((rank, net))
    for value in available:
        available[value] = [net for _, net in sorted(available[value])[:3]]

    # Prove each net of the changed cones equal to the routed net of its
    # value, where there is one
    cone_nets = set()
    stack = [new.cells[new_registers[base]][1]["D"] for base in changed]
    while stack:
        net = stack.pop()
        net = new.alias.get(net, net)
        if net in cone_nets:
            continue
        cone_nets.add(net)
        kind, name, _ = new.driver.get(net, (None, None, None))
        if kind == "cell" and new.is_logic(name):
            stack.extend(new.inputs(name).values())
    matches = []
    for net in sorted(cone_nets):
        for candidate in available.get(new.value(net), []):
            matches.append((net, candidate, prover.ask(new, net, routed, candidate)))
    report(f"proving {len(matches)} pairs of a changed cone's net and a routed net equal")
    answers = prover.prove()
    proved = {}
    for net, candidate, index in matches:
        if answers[index] and net not in proved:
            proved[net] = candidate
    report(f"{len(proved)} nets of the changed cones reuse a routed net")

    # Build each changed cone from the new synthesis, reusing the routed nets
    # proved equal
    added = {}
    connections = []
    created = {}

    def routed_net(net):
        net = new.alias.get(net, net)
        if net in proved:
            return proved[net]
        if net in created:
            return created[net]
        kind, name, pin = new.driver[net]
        if kind == "cell" and not new.is_logic(name) and new.boundary(net).startswith("~R:"):
            # Take the inverted output of the routed register where it is
            # still open
            register = routed_registers[new.boundary(net)[3:]]
            if "Q_N" in routed.cells[register][1]:
                raise NetlistError(f"{register} drives its inverted output, yet no net of its value was found")
            target = f"eco_net_{len(created)}"
            created[net] = target
            connections.append((register, "Q_N", target))
            return target
        if kind != "cell" or not new.is_logic(name):
            raise NetlistError(f"no routed net proved to carry {new.boundary(net)}")
        cell, _ = new.cells[name]
        if BUFFER.match(cell):
            return routed_net(new.inputs(name)["A"])
        inputs = {input_pin: routed_net(input_net) for input_pin, input_net in new.inputs(name).items()}
        instance = f"eco_cell_{len(added)}"
        target = f"eco_net_{len(created)}"
        created[net] = target
        added[instance] = cell
        for input_pin, input_net in inputs.items():
            connections.append((instance, input_pin, input_net))
        connections.append((instance, pin, target))
        return target

    rewired = []
    for base in changed:
        target = routed_net(new.cells[new_registers[base]][1]["D"])
        name = routed_registers[base]
        rewired.append((name, "D", routed.cells[name][1]["D"], target))

    # Sweep the routed logic that only the old inputs read
    loads = {net: {load for load, _ in entries} for net, entries in routed.loads.items()}
    for name, pin, old_net, target in rewired:
        if old_net != target:
            loads.get(old_net, set()).discard(name)
    used = {net for _, _, net in connections}
    candidates = []
    stack = [old_net for _, _, old_net, target in rewired if old_net != target]
    seen = set()
    while stack:
        net = stack.pop()
        kind, name, _ = routed.driver.get(net, (None, None, None))
        if kind != "cell" or name in seen or not routed.is_logic(name):
            continue
        seen.add(name)
        candidates.append(name)
        stack.extend(routed.inputs(name).values())
    removed = set()
    progress = True
    while progress:
        progress = False
        for name in candidates:
            if name in removed:
                continue
            _, output_net = routed.output(name)
            if loads.get(output_net) or output_net in used or output_net in routed.outputs:
                continue
            removed.add(name)
            progress = True
            for input_net in routed.inputs(name).values():
                loads.get(input_net, set()).discard(name)
    report(f"{len(added)} cells to add, {len(removed)} routed cells to remove, "
           f"{len(rewired)} register inputs to join again")

    with open(arguments.edits, "w") as edits:
        edits.write(f"# ECO edits from {arguments.new} onto {arguments.routed}, written by scripts/eco_cones.py\n")
        for name in sorted(removed):
            edits.write(f"remove {name}\n")
        for instance, cell in added.items():
            edits.write(f"add {instance} {cell}\n")
        for net in created.values():
            edits.write(f"net {net}\n")
        for instance, pin, net in connections:
            edits.write(f"connect {instance} {pin} {net}\n")
        for name, pin, _, target in rewired:
            edits.write(f"rewire {name} {pin} {target}\n")
        for base in changed:
            edits.write(f"register {base}\n")
    report(f"wrote {arguments.edits}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco cones: FAIL {error}")
        sys.exit(1)
