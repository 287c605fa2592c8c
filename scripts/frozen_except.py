#!/usr/bin/env python3
"""Frozen cells that an ECO's edit list removes"""

import argparse
import re
import sys
import tomllib


def removed_cells(path):
    names = []
    with open(path) as edits:
        for line in edits:
            words = line.split()
            if words and words[0] == "remove":
                if len(words) != 2:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                names.append(words[1])
    return sorted(set(names))


def except_block(names):
    lines = ["except = ["]
    row = []
    for name in names:
        row.append(f'"{name}"')
        if len(row) == 8:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        lines.append("  " + ", ".join(row) + ",")
    lines.append("]")
    return lines


def write_except(text, names):
    """The configuration with its [frozen] except list set to names"""
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip() == "[frozen]"]
    if len(starts) != 1:
        raise ValueError("the configuration has no single [frozen] table")
    end = next((index for index in range(starts[0] + 1, len(lines)) if re.match(r"^\s*\[", lines[index])),
               len(lines))
    table = list(range(starts[0] + 1, end))
    opening = [index for index in table if re.match(r"^except\s*=", lines[index])]
    block = except_block(names)
    if opening:
        closing = next(index for index in range(opening[0], end) if lines[index].rstrip().endswith("]"))
        lines[opening[0]:closing + 1] = block
    else:
        layers = [index for index in table if re.match(r"^layers\s*=", lines[index])]
        if not layers:
            raise ValueError("the [frozen] table has neither an except list nor a layers line to follow")
        lines[layers[0] + 1:layers[0] + 1] = block
    result = "\n".join(lines)
    frozen = tomllib.loads(result)["frozen"]
    if frozen.get("except") != names:
        raise ValueError("the except list written does not read back as the edit list's cells")
    if not frozen.get("reason"):
        raise ValueError("the [frozen] table has no reason for its except list")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit list of the ECO")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--write", action="store_true", help="rewrite the list, else only compare")
    arguments = parser.parse_args()

    names = removed_cells(arguments.edits)
    with open(arguments.config) as source:
        text = source.read()
    listed = tomllib.loads(text).get("frozen", {}).get("except", [])
    if arguments.write:
        with open(arguments.config, "w") as target:
            target.write(write_except(text, names))
        print(f"frozen except: {arguments.config} lists the {len(names)} cells that {arguments.edits} removes")
        return
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    if missing or extra:
        print(f"frozen except: FAIL {arguments.config} lists {len(listed)} cells, {arguments.edits} removes "
              f"{len(names)}: {len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} not removed "
              f"({' '.join(extra[:5])}); run make clear-except")
        sys.exit(1)
    write_except(text, names)
    print(f"frozen except: {arguments.config} lists exactly the {len(names)} cells that {arguments.edits} removes")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, tomllib.TOMLDecodeError) as error:
        print(f"frozen except: FAIL {error}")
        sys.exit(1)
