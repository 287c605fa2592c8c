#!/usr/bin/env python3
"""Netlist with one trunk repeater left out"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_repeater.py NETLIST CELL OUT")
        return 1
    source, cell, target = sys.argv[1:]
    text = open(source).read()

    # Find the repeaters and the nets on their pins
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    repeaters = {}
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(2)))
        inputs = [net for pin, net in pins.items() if pin == "A"]
        outputs = [net for pin, net in pins.items() if pin in ("X", "Y")]
        if len(inputs) == 1 and len(outputs) == 1:
            repeaters[match.group(1)] = (inputs[0], outputs[0], match.span())
    driven_by = {output: name for name, (_, output, _) in repeaters.items()}

    # Order the chain from the repeater that no other repeater drives
    heads = [name for name, (net, _, _) in repeaters.items() if net not in driven_by]
    if len(heads) != 1:
        print(f"drop repeater: {len(repeaters)} cells {cell} form {len(heads)} chains, not one")
        return 1
    feeds = {net: name for name, (net, _, _) in repeaters.items()}
    chain = [heads[0]]
    while repeaters[chain[-1]][1] in feeds:
        chain.append(feeds[repeaters[chain[-1]][1]])
    if len(chain) < 3:
        print(f"drop repeater: a chain of {len(chain)} repeaters has no middle one")
        return 1

    # Take out the middle one and join its output net to its input net
    dropped = chain[len(chain) // 2]
    input_net, output_net, (start, end) = repeaters[dropped]
    text = text[:start] + text[end:]
    text, joined = re.subn(r"\(\s*" + re.escape(output_net) + r"\s*\)", f"({input_net})", text)
    open(target, "w").write(text)
    print(f"drop repeater: {dropped} of {len(chain)} left out, {joined} pins of {output_net} moved to {input_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
