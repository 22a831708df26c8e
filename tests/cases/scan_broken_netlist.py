#!/usr/bin/env python3
# Broken scan chain netlist

import re
import sys
from pathlib import Path

# Usage: scan_broken_netlist.py swap|cut GOOD.v BROKEN.v
# swap exchanges the scan inputs of the flops a third and two thirds of the way down the netlist, which moves the
# tails of two chains (or cuts a loop out of one). cut ties the scan input of the flop half way down low.
fault, good, broken = sys.argv[1:4]
if fault not in ("swap", "cut"):
    sys.exit(f"unknown fault {fault}")
text = Path(good).read_text()

# Find every scan flop's scan input connection
flop = re.compile(r"(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
scan_input = re.compile(r"\.SI\(([^()]*)\)")
flops = []
for found in flop.finditer(text):
    connection = scan_input.search(found.group(3))
    if connection is None:
        sys.exit(f"{found.group(2)} has no SI connection")
    start = found.start(3) + connection.start(1)
    flops.append((found.group(2), start, start + len(connection.group(1)), connection.group(1)))
if len(flops) < 3:
    sys.exit(f"{good} holds {len(flops)} scan flops")

# Change the chosen connections
edits = []
if fault == "swap":
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    edits = [(first, second[3]), (second, first[3])]
else:
    edits = [(flops[len(flops) // 2], "1'b0")]
for (name, start, end, net), new_net in sorted(edits, key=lambda edit: -edit[0][1]):
    text = text[:start] + new_net + text[end:]
    print(f"{name.lstrip(chr(92))}: SI {net.strip()} -> {new_net.strip()}")

header = f"// Broken copy of {good} ({fault}), written by tests/cases/scan_broken_netlist.py\n"
Path(broken).write_text(header + text)
print(f"wrote {broken}")
