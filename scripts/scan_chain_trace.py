#!/usr/bin/env python3
"""Trace every scan chain through the stitched netlist and compare it with the chain list.

From each scan_in port the trace follows the net through buffers, delay cells and inverters
to the SI pin of the next scan flop, then from that flop's output to the next SI pin, until it
reaches the chain's scan_out port. Each link must reach exactly one SI pin or the scan_out
port, and an even number of inverters, since the chain list counts only the flops'
inversions. The flops must come in the order, and the number, that the list gives.

Writes 'PASS scan_order ...' or 'MISS scan_order ...' to standard output, with one line for
each chain that differs, and exits 1 on a miss or on anything it can't read.

usage: scan_chain_trace.py CHAIN_LIST NETLIST
"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
# Cells a chain may pass through between two flops: buffers, delay cells and inverters
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
# Output pins of the cells that the trace walks through
OUTPUTS = {"Y", "QN", "Q"}


def fail(message):
    print(f"MISS scan_order did not run: {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                if len(words) != 4:
                    fail(f"unparsed line in {path}: {line}")
                chains.append({"index": int(words[1]), "length": int(words[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.replace("\\", ""))
            else:
                fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    masters = {}
    outputs = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in KEYWORDS:
            continue
        masters[name] = master
        for pin, net in PIN.findall(body):
            if not net:
                continue
            net = unescape(net)
            if pin in OUTPUTS and (PASS_THROUGH.match(master) or SCAN_FLOP.match(master)):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    if not masters:
        fail(f"no cell instances in {path}")
    return masters, outputs, loads


def next_stage(net, masters, outputs, loads, scan_out):
    """The SI pins and scan_out ports that a net reaches through pass-through cells."""
    reached = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, inversions = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == scan_out:
            reached.append(("port", net, inversions))
        for name, pin in loads.get(net, ()):
            master = masters[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                reached.append(("flop", name, inversions))
            elif pin == "A" and PASS_THROUGH.match(master) and name in outputs:
                stack.append((outputs[name], inversions + bool(INVERTER.match(master))))
    return reached


def trace(chain, masters, outputs, loads):
    index = chain["index"]
    net = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    flops = []
    while True:
        reached = next_stage(net, masters, outputs, loads, scan_out)
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            names = ", ".join(name for _, name, _ in reached[:3]) or "nothing"
            return flops, f"after {where} the chain reaches {len(reached)} scan inputs or ports ({names})"
        kind, name, inversions = reached[0]
        if inversions % 2:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, f"after {where} the link passes {inversions} inverters"
        if kind == "port":
            return flops, None
        if name in flops:
            return flops, f"{name} comes twice"
        if name not in outputs:
            return flops, f"{name} drives nothing"
        flops.append(name)
        net = outputs[name]


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chain_trace.py CHAIN_LIST NETLIST")
    chains = read_chains(sys.argv[1])
    masters, outputs, loads = read_netlist(sys.argv[2])

    wrong = 0
    total = 0
    for chain in chains:
        traced, problem = trace(chain, masters, outputs, loads)
        listed = chain["flops"]
        total += len(traced)
        if problem is None and traced != listed:
            position = next((k for k, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            problem = (f"flop {position} is {traced[position] if position < len(traced) else 'the end'} in the netlist "
                       f"and {listed[position] if position < len(listed) else 'the end'} in the list")
        if problem is None and len(listed) != chain["length"]:
            problem = f"the list says {chain['length']} flops and names {len(listed)}"
        if problem is not None:
            wrong += 1
            print(f"chain {chain['index']}: {problem}")
        else:
            print(f"chain {chain['index']}: {len(traced)} flops in the listed order")

    if wrong:
        print(f"MISS scan_order {wrong} of {len(chains)} chains differ from the chain list")
        sys.exit(1)
    print(f"PASS scan_order 0 of {len(chains)} chains differ from the chain list, {total} flops traced")


if __name__ == "__main__":
    main()
