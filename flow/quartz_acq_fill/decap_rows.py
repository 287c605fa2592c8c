#!/usr/bin/env python3
# Decap cells in the open rows of a routed level

import argparse
import re
import sys

# Only fill cells whose neighbours on both sides are fill or decap cells are
# replaced, so that no decap cell abuts a logic cell or a routed pin. Each
# sg13g2_fill_8 becomes two sg13g2_decap_4 of the same total width, which
# carry more Activ and the same rails.
OPEN_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")


def master_widths(lef_paths):
    widths = {}
    name = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    widths[name] = float(words[1])
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="replaced cells: name x y orient")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    widths = master_widths(args.lef)
    for needed in ("sg13g2_fill_8", "sg13g2_decap_4"):
        if needed not in widths:
            sys.exit(f"decap rows: {needed} is in no LEF given")
    if abs(2 * widths["sg13g2_decap_4"] - widths["sg13g2_fill_8"]) > 1e-6:
        sys.exit("decap rows: two sg13g2_decap_4 do not make one sg13g2_fill_8")

    with open(args.def_in) as source:
        lines = source.readlines()

    # Read the units, the rows and the placed components
    units = None
    row_y = set()
    start = end = None
    cells = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            row_y.add(int(words[4]))
        elif words[:1] == ["COMPONENTS"]:
            start = number
        elif words[:2] == ["END", "COMPONENTS"]:
            end = number
            break
        elif start is not None:
            placed = COMPONENT.match(line)
            if placed:
                name, master, x, y, orient = placed.groups()
                cells.append((name, master, int(x), int(y), orient, number))
    if units is None or start is None or end is None or not row_y:
        sys.exit(f"decap rows: {args.def_in} lacks units, rows or components")

    # Sort the row cells of each row by x
    rows = {}
    for cell in cells:
        name, master, x, y, orient, number = cell
        if y in row_y and master in widths:
            rows.setdefault(y, []).append(cell)
    unknown = [cell[1] for cell in cells if cell[1] not in widths]
    if unknown:
        sys.exit(f"decap rows: no LEF for {len(unknown)} components, such as {unknown[0]}")

    # Pick fill_8 cells between two open cells that abut them
    replaced = {}
    for y, row in rows.items():
        row.sort(key=lambda cell: cell[2])
        for index, cell in enumerate(row):
            name, master, x, _, orient, number = cell
            if master != "sg13g2_fill_8" or index == 0 or index == len(row) - 1:
                continue
            left = row[index - 1]
            right = row[index + 1]
            left_end = left[2] + round(widths[left[1]] * units)
            own_end = x + round(widths[master] * units)
            if left_end == x and right[2] == own_end and OPEN_CELL.match(left[1]) and OPEN_CELL.match(right[1]):
                replaced[number] = cell

    # Write the level with two decap cells for each picked fill cell
    half = round(widths["sg13g2_decap_4"] * units)
    count = int(lines[start].split()[1])
    output = []
    with open(args.list, "w") as listing:
        for number, line in enumerate(lines):
            if number == start:
                output.append(f"COMPONENTS {count + len(replaced)} ;\n")
            elif number in replaced:
                name, master, x, y, orient, _ = replaced[number]
                for part, offset in ((0, 0), (1, half)):
                    output.append(f"    - DECAP_{name}_{part} sg13g2_decap_4 + SOURCE DIST + PLACED "
                                  f"( {x + offset} {y} ) {orient} ;\n")
                listing.write(f"{name} {x} {y} {orient}\n")
            else:
                output.append(line)
    with open(args.out, "w") as sink:
        sink.writelines(output)

    fill8 = sum(1 for cell in cells if cell[1] == "sg13g2_fill_8")
    print(f"decap rows: {len(replaced)} of {fill8} sg13g2_fill_8 replaced by two sg13g2_decap_4 each, "
          f"{len(cells)} components before, {len(cells) + len(replaced)} after")
    if not replaced:
        sys.exit("decap rows: no fill cell could be replaced")


main()
