#!/usr/bin/env python3
"""Reset of the link-up register in a synthesized top"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def resets(path):
    """Reset net of every register, by the register's name without its backslash"""
    with open(path) as source:
        text = source.read()
    nets = {}
    for _, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if "RESET_B" in connections:
            nets[name.lstrip("\\")] = connections["RESET_B"]
    if not nets:
        raise ValueError(f"{path}: no register with a reset pin")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized Verilog of the top")
    parser.add_argument("--channels", type=int, default=4)
    arguments = parser.parse_args()

    nets = resets(arguments.netlist)
    faults = []
    for channel in range(arguments.channels):
        prefix = f"g_channel[{channel}]."

        def only(role):
            names = [name for name in nets if name.startswith(f"{prefix}{role}$")]
            if len(names) != 1:
                raise ValueError(f"{len(names)} registers named {prefix}{role} in {arguments.netlist}")
            return nets[names[0]]

        first = only("u_link.stage1")
        second = only("u_link.stage2")

        # Channel control's registers share one reset net, the control
        # domain's, which is the most common reset net among them
        control = collections.Counter(net for name, net in nets.items() if name.startswith(f"{prefix}u_control."))
        if not control:
            raise ValueError(f"no register of {prefix}u_control in {arguments.netlist}")
        domain, count = control.most_common(1)[0]
        print(f"link synthesis: channel {channel} control reset {domain} on {count} registers of channel control, "
              f"link-up register's first flop on {first}, second on {second}")
        if second != domain:
            faults.append(f"channel {channel}'s second link-up flop is reset by {second}, not by the control reset {domain}")
        if first == second:
            faults.append(f"channel {channel}'s two link-up flops share one clear ({first})")
        elif first == domain:
            faults.append(f"channel {channel}'s first link-up flop is on the control reset, not on the link's clear")
    if faults:
        for fault in faults:
            print(f"link synthesis: FAIL {fault}")
        sys.exit(1)
    print(f"link synthesis: PASS {arguments.netlist} resets each second link-up flop from its channel control domain")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"link synthesis: FAIL {error}")
        sys.exit(1)
