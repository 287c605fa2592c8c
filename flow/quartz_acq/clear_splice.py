#!/usr/bin/env python3
"""Splice the changed nets' wiring into the patched DEF"""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_def(path):
    """Lines of a DEF, with the entries of its COMPONENTS and NETS sections"""
    with open(path) as source:
        lines = source.read().split("\n")
    sections = {}
    for kind in ("COMPONENTS", "NETS"):
        starts = [index for index, line in enumerate(lines) if re.match(rf"^{kind} \d+ ;$", line)]
        ends = [index for index, line in enumerate(lines) if line == f"END {kind}"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise DefError(f"{path}: no single {kind} section")
        entries = {}
        order = []
        current = None
        for line in lines[starts[0] + 1:ends[0]]:
            if current is None:
                match = re.match(r"^\s*- (\S+)", line)
                if not match:
                    raise DefError(f"{path}: cannot read '{line[:80]}' in {kind}")
                current = match.group(1)
                if current in entries:
                    raise DefError(f"{path}: {current} twice in {kind}")
                entries[current] = []
                order.append(current)
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        if current is not None:
            raise DefError(f"{path}: {kind} entry {current} does not end")
        declared = int(lines[starts[0]].split()[1])
        if declared != len(order):
            raise DefError(f"{path}: {kind} declares {declared} entries and holds {len(order)}")
        sections[kind] = (starts[0], ends[0], entries, order)
    return lines, sections


def placement(entry):
    """Master, place and orientation of a component line"""
    match = re.match(r"^\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry[0])
    if not match:
        raise DefError(f"cannot read the placement of '{entry[0][:80]}'")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edited and placed layout")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    lines, patched = read_def(arguments.patched)
    _, routed = read_def(arguments.routed)
    with open(arguments.nets) as source:
        changed = [line.strip() for line in source if line.strip()]
    if not changed:
        raise DefError(f"{arguments.nets} lists no net")

    # Check that both layouts hold the same nets, and that the routing session
    # wired only the changed ones
    _, _, patched_nets, net_order = patched["NETS"]
    _, _, routed_nets, _ = routed["NETS"]
    if set(patched_nets) != set(routed_nets):
        differ = sorted(set(patched_nets) ^ set(routed_nets))
        raise DefError(f"the two layouts' nets differ: {' '.join(differ[:10])}")
    missing = [name for name in changed if name not in patched_nets]
    if missing:
        raise DefError(f"changed nets not in the layout: {' '.join(missing[:10])}")
    changed_set = set(changed)
    for name, entry in routed_nets.items():
        wired = any(re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line) for line in entry)
        if name not in changed_set and wired:
            raise DefError(f"the routing session wired the held net {name}")
    unwired = [name for name in changed if len(re.findall(r"\( \S+ \S+ \)", "".join(routed_nets[name]))) > 1
               and not any("+ ROUTED" in line for line in routed_nets[name])]
    if unwired:
        raise DefError(f"changed nets left without wires: {' '.join(unwired[:10])}")

    # Take the cells that the routing session added (antenna diodes), and check
    # that it moved no other cell
    _, _, patched_cells, _ = patched["COMPONENTS"]
    _, _, routed_cells, routed_order = routed["COMPONENTS"]
    lost = sorted(set(patched_cells) - set(routed_cells))
    if lost:
        raise DefError(f"cells lost in the routing session: {' '.join(lost[:10])}")
    moved = [name for name in patched_cells if placement(patched_cells[name]) != placement(routed_cells[name])]
    if moved:
        raise DefError(f"cells moved in the routing session: {' '.join(moved[:10])}")
    added = [name for name in routed_order if name not in patched_cells]

    # Write the patched DEF with the new wiring and cells
    start, end, _, order = patched["COMPONENTS"]
    net_start, net_end, _, _ = patched["NETS"]
    output = lines[:start] + [f"COMPONENTS {len(order) + len(added)} ;"]
    for name in order:
        output += patched_cells[name]
    for name in added:
        output += [line.replace("+ FIXED", "+ PLACED") for line in routed_cells[name]]
    output += lines[end:net_start + 1]
    for name in net_order:
        output += routed_nets[name] if name in changed_set else patched_nets[name]
    output += lines[net_end:]
    with open(arguments.out, "w") as target:
        target.write("\n".join(output))
    print(f"clear_splice: {len(changed)} nets rewired, {len(added)} cells added by the routing session, "
          f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"clear_splice: FAIL {error}")
        sys.exit(1)
