#!/usr/bin/env python3
"""Chain plan of the top's scan ECO"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from chains import BUFFER, SCAN_FLOP, Design, NetlistError, Parser, tokenize  # noqa: E402

# Top chains and their clock roots in the start layout
TOP_CHAINS = range(16, 22)
MEMORY_CHAIN = 17
CONTROL_CHAIN = {channel: 18 + channel for channel in range(4)}

# Flops of each beat assembler moved onto its channel's chain. The chain of
# channel N then holds its 284 control flops and these, and the memory
# chain keeps the rest: 1,491 - 4 x 240 = 531.
SEGMENT = 240

# Each channel's chain leaves its control part at the east end of the
# outbound walk, runs through its assembler's part and returns to the
# control part's return walk. Its ports' wires stay as released: they span
# up to 5.2 mm of buffers and leave no room under the functional mode's
# bound on the test ports for a longer wire.

# Repeaters on new scan wires: one every REACH um, and one beside a flop
# whose functional output would otherwise carry a wire longer than STUB um.
REACH = 450.0
STUB = 150.0
REPEATER = "sg13g2_buf_2"


class PlanError(Exception):
    pass


def read_design(path, top):
    with open(path) as source:
        modules = {module.name: module for module in Parser(tokenize(source.read()), path).modules()}
    return Design(modules, top)


def read_places(path):
    """Centre of every component, in um"""
    places = {}
    sizes = {"sg13g2_sdfrbp_1": (24.96, 3.78), "sg13g2_sdfrbp_2": (26.88, 3.78)}
    inside = False
    port = None
    with open(path) as source:
        for line in source:
            if line.startswith(("COMPONENTS", "PINS")):
                inside = line.split()[0]
                continue
            if line.startswith(("END COMPONENTS", "END PINS")):
                inside = False
                continue
            if inside == "PINS":
                match = re.match(r"\s*-\s+(scan_(in|out)\[\d+\])\s", line)
                if match:
                    port = match.group(1)
                match = re.search(r"\+ (FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and port:
                    places[port] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
                    port = None
                continue
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                width, height = sizes.get(match.group(2), (2.0, 3.78))
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000 + width / 2, int(match.group(4)) / 1000 + height / 2)
    if not places:
        raise PlanError(f"{path}: no placed components")
    return places


class Chains:
    """The start layout's top chains, with the buffers of every hop"""

    def __init__(self, design):
        self.design = design
        self.drivers = {}
        for index, (path, cell, pins) in enumerate(design.cells):
            for pin in ("Q", "X"):
                if pin in pins:
                    self.drivers[pins[pin]] = (index, pin)
        self.outputs = {design.port_net(f"scan_out[{chain}]"): chain for chain in TOP_CHAINS}
        self.flops = {}
        self.hops = {}
        for chain in TOP_CHAINS:
            self.flops[chain] = self.trace(chain)

    def follow(self, net):
        """Buffers and the one scan input or scan output reached from net"""
        found = []
        pending = [(net, [])]
        while pending:
            net, buffers = pending.pop()
            if net in self.outputs:
                found.append((buffers, ("port", f"scan_out[{self.outputs[net]}]")))
            for index, pin in self.design.loads.get(net, []):
                path, cell, pins = self.design.cells[index]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((buffers, ("flop", path)))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins["X"], buffers + [path]))
        if len(found) != 1:
            raise PlanError(f"a scan hop from {net} reaches {len(found)} scan inputs or outputs")
        return found[0]

    def exclusive(self, buffers, sink):
        """The last buffers of a hop, whose outputs feed nothing but the hop.
        Repair may have shared a hop's buffer with functional loads, such as
        an SRAM address pin, and such a buffer must keep its input."""
        suffix = []
        for position in range(len(buffers) - 1, -1, -1):
            net = self.cell(buffers[position])[2]["X"]
            wanted = (buffers[position + 1], "A") if position + 1 < len(buffers) else \
                ((sink[1], "SCD") if sink[0] == "flop" else None)
            for index, pin in self.design.loads.get(net, []):
                if (self.design.cells[index][0], pin) not in (wanted, (buffers[position], "X")):
                    return suffix
            suffix.insert(0, buffers[position])
        return suffix

    def trace(self, chain):
        flops = []
        source = ("port", f"scan_in[{chain}]")
        net = self.design.port_net(f"scan_in[{chain}]")
        while True:
            buffers, sink = self.follow(net)
            self.hops[source] = (buffers, sink)
            if sink[0] == "port":
                if sink[1] != f"scan_out[{chain}]":
                    raise PlanError(f"chain {chain} ends at {sink[1]}")
                return flops
            flops.append(sink[1])
            source = sink
            cell = self.cell(sink[1])
            net = cell[2]["Q"]

    def cell(self, name):
        if not hasattr(self, "index"):
            self.index = {path: (path, cell, pins) for path, cell, pins in self.design.cells}
        return self.index[name]


def split_assembler(flops, channel):
    """Channel N's part of the memory chain: the first flops of its outbound
    run and the last of its return run, in proportion to the runs"""
    prefix = f"g_channel[{channel}].u_assembler."
    runs = []
    for position, name in enumerate(flops):
        if name.startswith(prefix):
            if runs and runs[-1][1] == position - 1:
                runs[-1][1] = position
            else:
                runs.append([position, position])
    if len(runs) == 1:
        # The far assembler holds the chain's turn: split its run there
        first, last = runs[0]
        turn = max(range(first, last + 1), key=lambda position: flops_x[flops[position]])
        runs = [[first, turn], [turn + 1, last]]
    if len(runs) != 2:
        raise PlanError(f"the assembler of channel {channel} lies in {len(runs)} runs of the memory chain, not 2")
    (out_first, out_last), (back_first, back_last) = runs
    outbound = out_last - out_first + 1
    inbound = back_last - back_first + 1
    taken_out = round(SEGMENT * outbound / (outbound + inbound))
    taken_back = SEGMENT - taken_out
    return (list(range(out_first, out_first + taken_out)),
            list(range(back_last - taken_back + 1, back_last + 1)))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def along(first, second, fraction):
    """A point on the path that runs along x first, then along y"""
    run_x = abs(second[0] - first[0])
    run_y = abs(second[1] - first[1])
    length = fraction * (run_x + run_y)
    if length <= run_x:
        step = 1 if second[0] >= first[0] else -1
        return (first[0] + step * length, first[1])
    step = 1 if second[1] >= first[1] else -1
    return (second[0], first[1] + step * (length - run_x))


def main():
    parser = argparse.ArgumentParser(description="Plan the top's chains 16 to 21 anew and write the ECO's edits")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start layout")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        design = read_design(options.netlist, "quartz_acq")
        places = read_places(options.layout)
        start = Chains(design)
    except (NetlistError, PlanError, OSError, KeyError) as error:
        print(f"scan plan: cannot read the start layout: {error}")
        return 1
    global flops_x
    flops_x = {name: place[0] for name, place in places.items()}
    report = []

    def say(line):
        print(f"scan plan: {line}")
        report.append(line)

    for chain in TOP_CHAINS:
        say(f"start chain {chain}: {len(start.flops[chain])} flops")

    # Cut each channel's part out of the memory chain
    memory = start.flops[MEMORY_CHAIN]
    parts = {}
    taken = set()
    try:
        for channel in range(4):
            out_positions, back_positions = split_assembler(memory, channel)
            parts[channel] = [memory[position] for position in out_positions + back_positions]
            taken.update(out_positions + back_positions)
    except PlanError as error:
        print(f"scan plan: {error}")
        return 1
    rest = [name for position, name in enumerate(memory) if position not in taken]

    # New chains, each as ports and flops in shift order
    plan = {chain: list(start.flops[chain]) for chain in TOP_CHAINS}
    plan[MEMORY_CHAIN] = rest
    for channel, chain in CONTROL_CHAIN.items():
        control = start.flops[chain]
        turn = len(control) // 2
        gap = distance(places[control[turn - 1]], places[control[turn]])
        if gap > 100.0:
            print(f"scan plan: chain {chain} turns over {gap:.0f} um, not at its east end")
            return 1
        plan[chain] = control[:turn] + parts[channel] + control[turn:]
    for chain in TOP_CHAINS:
        last = plan[chain][-1]
        if re.search(r"stage1", last):
            print(f"scan plan: chain {chain} would end on the synchronizer stage {last}")
            return 1

    # Hops of the new chains that the start layout lacks
    old_hops = {}
    for source, (buffers, sink) in start.hops.items():
        old_hops[source] = sink
    feeds = {}
    for source, (buffers, sink) in start.hops.items():
        feeds[sink] = (source, buffers)
    edits = []
    touched = set()

    def pin_net(pin):
        if pin[0] == "PORT":
            return design.port_net(pin[1])
        return start.cell(pin[0])[2][pin[1]]

    added = 0
    removed = []
    wires = []
    crossings = []
    roots = {}
    for chain in TOP_CHAINS:
        for name in start.flops[chain]:
            roots[name] = {16: "hclk", 17: "mem_clk"}.get(chain, f"ch_clk{chain - 18}")
    for chain in TOP_CHAINS:
        nodes = [("port", f"scan_in[{chain}]")] + [("flop", name) for name in plan[chain]] + \
            [("port", f"scan_out[{chain}]")]
        for source, sink in zip(nodes, nodes[1:]):
            if source[0] == "flop" and sink[0] == "flop" and roots[source[1]] != roots[sink[1]]:
                crossings.append((chain, source[1], sink[1], roots[source[1]], roots[sink[1]]))
            if old_hops.get(source) == sink:
                continue

            # The net that will feed the sink, and where its driver stands
            if source[0] == "port":
                buffers, old_sink = start.hops[source]
                if buffers:
                    driver = (buffers[-1], "X")
                    origin = places[buffers[-1]]
                else:
                    driver = ("PORT", source[1])
                    origin = (0.0, places[start.flops[chain][0]][1])

            # The pin that the new wire reaches
            if sink[0] == "port":
                old_source, buffers = feeds[sink]
                buffers = start.exclusive(buffers, sink)
                if buffers:
                    target = (buffers[0], "A")
                    target_place = places[buffers[0]]
                else:
                    target = ("PORT", sink[1])
                    target_place = (0.0, places[start.flops[chain][-1]][1])
            else:
                target = (sink[1], "SCD")
                target_place = places[sink[1]]

            # A flop's old hop to another flop keeps its buffers where the
            # last of them lies nearer the new sink than the flop does.
            # Otherwise they go, and the new wire starts at the flop.
            if source[0] == "flop":
                driver = (source[1], "Q")
                origin = places[source[1]]
                buffers, old_sink = start.hops[source]
                if old_sink[0] == "flop" and buffers:
                    if distance(places[buffers[-1]], target_place) <= distance(origin, target_place):
                        driver = (buffers[-1], "X")
                        origin = places[buffers[-1]]
                    else:
                        removed += start.exclusive(buffers, old_sink)

            # Repeaters along the way. Behind a flop's output the first one
            # stands beside the flop, so that the functional net keeps its
            # length, and the others share the rest evenly.
            length = distance(origin, target_place)
            steps = math.ceil(length / REACH)
            if driver[1] == "Q" and length > STUB:
                points = [along(origin, target_place, step / steps) for step in range(steps)]
            else:
                points = [along(origin, target_place, step / steps) for step in range(1, steps)]
            feeding = driver
            touched.add(pin_net(driver))
            touched.add(pin_net(target))
            for point in points:
                added += 1
                name = f"scan_repeater_{added}"
                edits.append(f"buffer {name} {REPEATER} {point[0]:.2f} {point[1]:.2f}")
                edits.append(f"drive {name} A {feeding[0]} {feeding[1]}")
                feeding = (name, "X")
            edits.append(f"drive {target[0]} {target[1]} {feeding[0]} {feeding[1]}")
            if source[0] == "flop" and sink[0] == "flop" and roots[source[1]] != roots[sink[1]]:
                edits.append(f"crossing {sink[1]} SCD")
            wires.append((chain, source[1], sink[1], length, len(points)))

    # Buffers that served only a hop that is gone
    for name in removed:
        edits.append(f"remove {name}")
        touched.add(pin_net((name, "A")))
        touched.add(pin_net((name, "X")))

    # Report the plan
    say(f"segment of each assembler {SEGMENT} flops, repeaters every {REACH:.0f} um")
    for chain in TOP_CHAINS:
        counts = {}
        for name in plan[chain]:
            counts[roots[name]] = counts.get(roots[name], 0) + 1
        say(f"chain {chain}: {len(plan[chain])} flops, " + ", ".join(f"{root} {count}" for root, count in counts.items())
            + f", first {plan[chain][0]}, last {plan[chain][-1]}")
    for chain, source, sink, from_root, to_root in crossings:
        say(f"crossing on chain {chain}: {from_root} to {to_root}, {source} to {sink}")
    for chain, source, sink, length, repeaters in wires:
        say(f"new wire on chain {chain}: {source} to {sink}, {length:.0f} um, {repeaters} repeaters")
    for chain in TOP_CHAINS:
        ends = [(f"scan_in[{chain}]", plan[chain][0]), (plan[chain][-1], f"scan_out[{chain}]")]
        say(f"port wires of chain {chain}: " + ", ".join(
            f"{first} to {second} {distance(places[first], places[second]):.0f} um" for first, second in ends))
    say(f"longest chain {max(len(flops) for flops in plan.values())} flops")
    say(f"edits: {added} repeaters added, {len(removed)} buffers removed, {len(wires)} hops joined anew")
    say(f"estimate before layout: at most {added + len(crossings)} cells added ({added} repeaters and a delay cell "
        f"at each of {len(crossings)} crossings), {len(removed)} removed, "
        f"{len(touched) + added + len(crossings)} nets routed again or anew")

    with open(options.edits, "w") as output:
        output.write("# Edits of the scan ECO, written by scripts/scan_plan.py from the start layout\n")
        output.write("\n".join(edits) + "\n")
    with open(options.report, "w") as output:
        output.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
