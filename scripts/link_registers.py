#!/usr/bin/env python3
# Registers that take the link-up through logic

import argparse
import json
import re
import sys

LINK_PORT = re.compile(r"^adc(\d+)_link_up$")

# Yosys's word-level and gate-level cells, as proc and flatten leave them
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux",
    "$demux", "$bwmux", "$bweqx", "$concat", "$slice", "$lut", "$sop", "$tribuf", "$fa", "$lcu", "$alu",
    "$macc", "$macc_v2",
}
GATES = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|AOI3|OAI3|"
                   r"AOI4|OAI4|TBUF)_$")
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
             "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
SILENT = {"$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}

# Inputs of a register that act without its clock, and its clock
ASYNC_PORTS = {"ARST", "ALOAD", "AD", "SET", "CLR", "R", "S"}
CLOCK_PORTS = {"CLK"}


class DesignError(Exception):
    pass


def progress(message):
    print(f"link registers: {message}", file=sys.stderr, flush=True)


def cell_kind(cell_type, blackboxes):
    if cell_type in COMBINATIONAL or GATES.match(cell_type) or cell_type in blackboxes:
        return "logic"
    if cell_type in REGISTERS:
        return "register"
    if cell_type in MEMORIES:
        return "memory"
    if cell_type in SILENT:
        return "silent"
    raise DesignError(f"cell type {cell_type} is not understood")


def register_name(name, cell, netnames):
    """The register's name in the RTL: the variable that its output drives."""
    if name.startswith("$driver$") and name[len("$driver$"):] in netnames:
        return name[len("$driver$"):]
    bits = cell["connections"]["Q"]
    for net, entry in sorted(netnames.items()):
        if entry["bits"] == bits and not entry.get("hide_name"):
            return net
    raise DesignError(f"register {name} drives no named variable")


def trace(design, top):
    module = design["modules"].get(top)
    if module is None:
        raise DesignError(f"no module {top} in the design")
    blackboxes = {name for name, entry in design["modules"].items()
                  if str(entry.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}

    # Drivers of every bit, and the inputs of each combinational cell
    driver = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for bit in entry["bits"]:
                driver[bit] = ("port", port)
    kinds = {}
    for name, cell in module["cells"].items():
        kind = cell_kind(cell["type"], blackboxes)
        kinds[name] = kind
        directions = cell.get("port_directions")
        if directions is None:
            if kind == "silent":
                continue
            raise DesignError(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name)

    # Registers and ports in the combinational fan-in of each bit
    sources = {}

    def fan_in(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in sources:
            if sources[bit] is None:
                raise DesignError(f"combinational loop through bit {bit}")
            return sources[bit]
        origin = driver.get(bit)
        if origin is None:
            found = frozenset()
        elif origin[0] == "port":
            found = frozenset([origin])
        elif kinds[origin[1]] != "logic":
            found = frozenset([origin])
        else:
            sources[bit] = None
            cell = module["cells"][origin[1]]
            gathered = set()
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    for source in bits:
                        gathered |= fan_in(source)
            found = frozenset(gathered)
        sources[bit] = found
        return found

    def inputs(cell, ports):
        found = set()
        for port, bits in cell["connections"].items():
            if port in ports:
                for bit in bits:
                    found |= fan_in(bit)
        return found

    def data_ports(cell):
        return {port for port, direction in cell["port_directions"].items()
                if direction == "input" and port not in ASYNC_PORTS and port not in CLOCK_PORTS}

    # Flops that a link-up port clears without a clock
    link_ports = {port: int(match.group(1)) for port in module["ports"]
                  if (match := LINK_PORT.match(port)) and module["ports"][port]["direction"] == "input"}
    if not link_ports:
        raise DesignError(f"{top} has no adcN_link_up input")
    cleared = {}
    for name, cell in module["cells"].items():
        if kinds[name] != "register":
            continue
        for origin in inputs(cell, ASYNC_PORTS):
            if origin[0] == "port" and origin[1] in link_ports:
                cleared[name] = link_ports[origin[1]]
    progress(f"{len(cleared)} flops cleared by a link-up port: "
             + ", ".join(register_name(name, module["cells"][name], module["netnames"]) for name in sorted(cleared)))

    # Registers whose data or enable takes the output of such a flop
    found = []
    for name, cell in module["cells"].items():
        if kinds[name] not in ("register", "memory") or name in cleared:
            continue
        channels = sorted({cleared[origin[1]] for origin in inputs(cell, data_ports(cell))
                           if origin[0] == "cell" and origin[1] in cleared})
        if not channels:
            continue
        if kinds[name] == "memory":
            raise DesignError(f"memory {name} takes the link, which the bench cannot set")
        if len(channels) > 1:
            raise DesignError(f"register {name} takes the link of channels {channels}")
        found.append((channels[0], register_name(name, cell, module["netnames"]), len(cell["connections"]["Q"])))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Yosys JSON of the RTL after proc and flatten")
    parser.add_argument("--top", default="quartz_acq")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--list", help="plain list to write, one register a line")
    args = parser.parse_args()

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        registers = trace(design, args.top)
    except (OSError, ValueError, KeyError, DesignError) as error:
        progress(f"FAIL: {error}")
        return 1

    if not registers:
        progress("no register takes the link; the include is empty")
    with open(args.include, "w") as stream:
        stream.write(f"// Registers of {args.top} that take adcN_link_up through logic, from {args.design}\n")
        for index, (channel, name, width) in enumerate(registers):
            stream.write(f"`LINK_REGISTER({index}, {channel}, \"{name}\", {name})\n")
    if args.list:
        with open(args.list, "w") as stream:
            for channel, name, width in registers:
                stream.write(f"{channel} {name} {width}\n")
    for channel, name, width in registers:
        progress(f"ch{channel}: {name} ({width} bits)")
    progress(f"{len(registers)} registers in {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
