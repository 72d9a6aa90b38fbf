#!/usr/bin/env python3
"""Expected length and inversion of every scan chain, from the chain list and the stitched netlist.

Writes one line a chain, 'index clock length inversions', for the shift testbench, and
fails where the list and the netlist disagree.

usage: scan_chain_expect.py CHAIN_LIST NETLIST OUT_FILE
"""

import re
import sys

# Scan flops whose only output is QN invert the data they shift.
INVERTING = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)


def fail(message):
    sys.exit(f"scan_chain_expect: FAIL {message}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                if len(words) != 4:
                    fail(f"unparsed line in {path}: {line}")
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.replace("\\", ""))
            else:
                fail(f"unparsed line in {path}: {line}")
    return chains


def read_masters(path):
    masters = {}
    with open(path) as handle:
        text = handle.read()
    ports = SCAN_PORT.search(text)
    if not ports:
        fail(f"{path} has no scan_in bus")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters, int(ports.group(1)) + 1


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chain_expect.py CHAIN_LIST NETLIST OUT_FILE")
    chains = read_chains(sys.argv[1])
    masters, port_count = read_masters(sys.argv[2])
    if len(chains) != port_count:
        fail(f"{len(chains)} chains listed, {port_count} scan_in ports in the netlist")

    seen = set()
    lines = []
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"chain {chain['index']} listed in place {position}")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {position} says {chain['length']} flops and lists {len(chain['flops'])}")
        inversions = 0
        for name in chain["flops"]:
            master = masters.get(name)
            if master is None:
                fail(f"chain {position}: {name} is not in the netlist")
            if not SCAN_FLOP.match(master):
                fail(f"chain {position}: {name} is a {master}, not a scan flop")
            if name in seen:
                fail(f"chain {position}: {name} is on two chains")
            seen.add(name)
            inversions += bool(INVERTING.match(master))
        lines.append(f"{position} {chain['clock']} {chain['length']} {inversions}")

    # The spare cells' flops stay off the chains, with every input tied.
    spares = [name for name, master in masters.items() if SCAN_FLOP.match(master) and name.startswith("spare_")]
    if any(name in seen for name in spares):
        fail("a spare flop is on a chain")
    unchained = [name for name, master in masters.items()
                 if SCAN_FLOP.match(master) and name not in seen and not name.startswith("spare_")]
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chain_expect: {len(chains)} chains, {len(seen)} flops, longest {max(c['length'] for c in chains)}, "
          f"{len(spares)} spare flops off the chains")


if __name__ == "__main__":
    main()
