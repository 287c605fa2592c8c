#!/usr/bin/env python3
# Value changes of a dump, counted in clock edges

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: vcd_events.py DUMP CLOCK QUIET_SIGNALS")
    path, clock, quiet = sys.argv[1], sys.argv[2], set(sys.argv[3].split(","))
    names = {}
    time_ps = 0
    edges = 0
    changes = 0
    with open(path) as dump:
        for line in dump:
            line = line.strip()
            declared = re.match(r"\$var \S+ \d+ (\S+) (\S+)", line)
            if declared:
                names[declared.group(1)] = declared.group(2)
                continue
            if line.startswith("#"):
                time_ps = int(line[1:])
                continue
            change = re.match(r"^b?([01xz]+) ?(\S+)$", line)
            if not change or change.group(2) not in names:
                continue
            name = names[change.group(2)]
            value = change.group(1)
            if name == clock:
                edges += value == "1"
                continue
            if name in quiet:
                continue
            print(f"{time_ps / 1000:12.3f} ns  {clock} edge {edges:4d} of the dump  {name} = {value}")
            changes += 1

    # Fail on a dump that held nothing
    if changes == 0 or edges == 0:
        sys.exit(f"vcd events: no change or no {clock} edge in {path}")


main()
