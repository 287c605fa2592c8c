#!/usr/bin/env python3
"""Judge the summary of the link-up register ECO"""

import argparse
import re
import sys

SCENES = ("slow", "fast", "shift_slow", "shift_fast")
PIN = re.compile(r"^pin (before|after) (\S+) (\S+) recovery (\S+) removal (\S+) from (\S+) net (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="summary.rpt of the ECO")
    parser.add_argument("--edits", required=True, help="edit list of the ECO")
    parser.add_argument("--fanout-limit", type=int, required=True, help="the library's fanout limit")
    arguments = parser.parse_args()

    with open(arguments.edits) as source:
        moved = {}
        for line in source:
            words = line.split()
            if words and words[0] == "rewire":
                moved[f"{words[1]}/{words[2]}"] = words[3]
    if not moved:
        raise ValueError(f"{arguments.edits} moves no pin")

    with open(arguments.summary) as source:
        lines = [line.rstrip("\n") for line in source]
    figures = dict(line.split(" ", 1) for line in lines if re.match(r"^[a-z_]+ \d+$", line))
    faults = []

    # Layout figures that must be zero
    for figure in ("cells_moved", "held_nets_changed", "power_wiring_changed", "router_violations",
                   "wiring_faults", "antenna_violations"):
        if figure not in figures:
            faults.append(f"no {figure} line")
        elif figures[figure] != "0":
            faults.append(f"{figure} is {figures[figure]}")

    # Recovery and removal of every moved pin after the ECO, in every scene,
    # and on the net that the edit list names
    timed = {}
    for line in lines:
        match = PIN.match(line)
        if not match or match.group(1) != "after":
            continue
        _, pin, scene, recovery, removal, start, net = match.groups()
        timed[(pin, scene)] = True
        if pin in moved and net != moved[pin]:
            faults.append(f"{pin} is on {net} after the ECO, not on {moved[pin]}")
        for check, slack in (("recovery", recovery), ("removal", removal)):
            try:
                value = float(slack)
            except ValueError:
                faults.append(f"{pin} has no {check} slack in {scene} ({slack})")
                continue
            if value < 0:
                faults.append(f"{pin} misses {check} in {scene} by {-value:.3f} ns, from {start}")
    for pin in moved:
        for scene in SCENES:
            if (pin, scene) not in timed:
                faults.append(f"{pin} was not timed in {scene} after the ECO")

    # Loads of each changed net against the library's limit
    nets = [line.split() for line in lines if line.startswith("net ")]
    if not nets:
        faults.append("no loads of the changed nets")
    for words in nets:
        if len(words) != 6 or words[2] != "loads":
            faults.append(f"cannot read '{' '.join(words)}'")
        elif int(words[3]) > arguments.fanout_limit:
            faults.append(f"{words[1]} has {words[3]} loads, over the limit of {arguments.fanout_limit}")

    # Changed wires over a partition
    over = [re.match(r"^changed nets (\d+), shapes (\d+), shapes over the (\d+) partitions (\d+)$", line)
            for line in lines]
    over = [match for match in over if match]
    if len(over) != 1:
        faults.append("no single count of the changed wires over the partitions")
    elif int(over[0].group(2)) == 0 or over[0].group(3) != "4" or over[0].group(4) != "0":
        faults.append(f"{over[0].group(4)} shapes of {over[0].group(2)} lie over the {over[0].group(3)} partitions")

    if faults:
        for fault in faults:
            print(f"link summary: FAIL {fault}")
        sys.exit(1)
    print(f"link summary: PASS {len(moved)} moved pins met in {len(SCENES)} scenes, no changed wire over a partition")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"link summary: FAIL {error}")
        sys.exit(1)
