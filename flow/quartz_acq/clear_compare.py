#!/usr/bin/env python3
"""Cells and wires of the ECO's layout against its start"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clear_splice import DefError, placement, read_def  # noqa: E402

FILL = re.compile(r"^sg13g2_fill_\d+$")


def wiring(entry):
    """The routing part of a net's entry, from its first wire on"""
    for index, line in enumerate(entry):
        if re.search(r"\+ (ROUTED|FIXED|COVER)\b", line):
            return "\n".join(entry[index:])
    return ""


def special_nets(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^SPECIALNETS \d+ ;$.*?^END SPECIALNETS$", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no SPECIALNETS section")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--nets", required=True, help="nets that the ECO routes, one a line")
    parser.add_argument("--removed", required=True, help="nets that the ECO removes, one a line")
    arguments = parser.parse_args()

    _, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    with open(arguments.nets) as source:
        routed = {line.strip() for line in source if line.strip()}
    with open(arguments.removed) as source:
        removed_nets = {line.strip() for line in source if line.strip()}

    # Cells, fill aside
    _, _, start_cells, _ = start["COMPONENTS"]
    _, _, final_cells, _ = final["COMPONENTS"]
    start_kept = {name: placement(entry) for name, entry in start_cells.items()
                  if not FILL.match(placement(entry)[0])}
    final_kept = {name: placement(entry) for name, entry in final_cells.items()
                  if not FILL.match(placement(entry)[0])}
    added = sorted(set(final_kept) - set(start_kept))
    removed = sorted(set(start_kept) - set(final_kept))
    moved = sorted(name for name in set(start_kept) & set(final_kept) if start_kept[name] != final_kept[name])

    # Nets whose wires differ from the start, and any of them that the ECO
    # was to hold
    _, _, start_nets, _ = start["NETS"]
    _, _, final_nets, _ = final["NETS"]
    dropped = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted([name for name, entry in final_nets.items()
                       if wiring(entry) != wiring(start_nets.get(name, []))]
                      + [name for name in dropped if wiring(start_nets[name])])
    held_changed = sorted(name for name in rerouted if name not in routed and name not in removed_nets)
    held_dropped = sorted(name for name in dropped if name not in removed_nets)
    power_changed = special_nets(arguments.start) != special_nets(arguments.final)

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"nets_routed_anew {len(rerouted) - len(dropped)}")
    print(f"nets_removed {len(dropped)}")
    print(f"held_nets_changed {len(held_changed) + len(held_dropped)}")
    print(f"power_wiring_changed {int(power_changed)}")
    faults = []
    if moved:
        faults.append(f"start cells moved: {' '.join(moved[:10])}")
    if held_changed or held_dropped:
        faults.append(f"held nets changed: {' '.join((held_changed + held_dropped)[:10])}")
    if power_changed:
        faults.append("the power wiring changed")
    if faults:
        raise DefError("; ".join(faults))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"clear_compare: FAIL {error}")
        sys.exit(1)
