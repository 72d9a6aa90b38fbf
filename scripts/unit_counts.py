#!/usr/bin/env python3
"""Cells, flops, SLVT cells, macros and area of a flat netlist, by unit instance prefix.

Units are the first instances named u_*; those given after the LEF folder are split into theirs."""

import glob
import os
import re
import sys
from collections import defaultdict


def cell_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def unit_of(name, expanded):
    parts = re.split(r"[./]", name)
    path = []
    for part in parts[:-1]:
        path.append(part)
        if part.startswith("u_") and ".".join(path) not in expanded:
            return ".".join(path)
    return ".".join(path) if path else "(top)"


def main():
    netlist, lef_dir = sys.argv[1], sys.argv[2]
    expanded = set(sys.argv[3:])
    areas = cell_areas(lef_dir)
    instance = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    count = defaultdict(int)
    flops = defaultdict(int)
    slvt = defaultdict(int)
    area = defaultdict(float)
    places = defaultdict(set)
    macros = defaultdict(int)
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = found.groups()
            if master not in areas:
                continue
            place = unit_of(name, expanded)
            unit = re.sub(r"\[\d+\]", "[*]", place)
            unit = re.sub(r"_\d+$", "_*", unit)
            places[unit].add(place)
            if master.startswith("fakeregfile"):
                macros[unit] += 1
                continue
            count[unit] += 1
            flops[unit] += master.startswith(("DFF", "SDF"))
            slvt[unit] += master.endswith("_SL")
            area[unit] += areas[master]
    print(f"{'unit':34} {'copies':>6} {'cells':>7} {'flops':>6} {'slvt':>6} {'macros':>6} {'area_um2':>9}")
    for unit in sorted(count):
        print(f"{unit:34} {len(places[unit]):6} {count[unit]:7} {flops[unit]:6} {slvt[unit]:6} {macros[unit]:6} {area[unit]:9.1f}")
    total = sum(count.values())
    total_slvt = sum(slvt.values())
    print(f"{'total':34} {'':6} {total:7} {sum(flops.values()):6} {total_slvt:6} {sum(macros.values()):6} {sum(area.values()):9.1f}")
    print(f"SLVT share {100.0 * total_slvt / max(total, 1):.1f}%")


if __name__ == "__main__":
    main()
