#!/usr/bin/env python3
"""Bad scan case from a copy of a stitched netlist"""

import re
import sys

# Usage: break_chain.py clock|cut NETLIST COPY
#   clock  ties the clock pin of one scan flop low, so its chain still
#          traces but cannot shift
#   cut    ties the scan input of one scan flop low, so its chain is open
mode, source, target = sys.argv[1:4]
pin = {"clock": "CLK", "cut": "SCD"}[mode]
with open(source) as netlist:
    text = netlist.read()

# Take the middle scan flop in file order
flops = list(re.finditer(r"\bsg13g2_sdfrbp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
if not flops:
    sys.exit(f"break_chain: no scan flop in {source}")
flop = flops[len(flops) // 2]
connections, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"break_chain: {flop.group(1)} has no {pin} pin")

with open(target, "w") as netlist:
    netlist.write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"break_chain: {pin} of {flop.group(1)} tied low in {target}")
