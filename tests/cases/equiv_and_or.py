#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# NETLIST COPY WITH ONE AND GATE MADE AN OR
# The gate is the AND that drives the data pin of the first T1 sum register, by
# name, that has one, so the fault lies on a datapath bit of the tile.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
cells = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
drivers = {}
registers = []
for cell in cells:
    master, name, pins = cell.groups()
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    if "Y" in connections:
        drivers[connections["Y"]] = cell
    if re.match(r"(DFF|SDF)", master) and "t1_data_q" in name and "D" in connections:
        registers.append((name, connections["D"]))

for name, net in sorted(registers):
    gate = drivers.get(net)
    if gate and re.match(r"AND2x\d+_ASAP7_75t_\w+$", gate.group(1)):
        break
else:
    sys.exit(f"no AND2 gate drives a t1_data_q register in {source}")

master = gate.group(1)
faulty = master.replace("AND2", "OR2", 1)
start = gate.start(1)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + faulty + text[start + len(master):])
print(f"wrote {target}: {gate.group(2)} made {faulty}, the data of {name}")
