#!/usr/bin/env python3
"""Hold buffers that drive another hold buffer, from a layout's netlist."""

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: hold_chains.py NETLIST.v")

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
hold_cells = {}
for cell, name, body in instance.findall(text):
    name = name.lstrip("\\")
    if not re.fullmatch(r"hold\d+", name):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
    if "A" not in pins or "Y" not in pins:
        sys.exit(f"hold buffer {name} ({cell}) has no A or Y connection")
    hold_cells[name] = (cell, pins["A"], pins["Y"])
if not hold_cells:
    sys.exit("no hold buffers in the netlist")

driver_of = {output: name for name, (cell, _, output) in hold_cells.items()}
fed_by_hold = {name for name, (cell, net, _) in hold_cells.items() if net in driver_of}
feeds_hold = {driver_of[net] for name, (cell, net, _) in hold_cells.items() if net in driver_of}

# Chains start at a hold buffer whose input comes from elsewhere
lengths = collections.Counter()
next_of = collections.defaultdict(list)
for name, (cell, net, _) in hold_cells.items():
    if net in driver_of:
        next_of[driver_of[net]].append(name)
for name in hold_cells:
    if name in fed_by_hold:
        continue
    length = 1
    here = name
    while len(next_of[here]) == 1:
        here = next_of[here][0]
        length += 1
    lengths[length] += 1

cells = collections.Counter(cell for cell, _, _ in hold_cells.values())
print(f"hold buffers {len(hold_cells)}, {len(feeds_hold)} of them drive another hold buffer")
print("chain lengths: " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
print("cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))
