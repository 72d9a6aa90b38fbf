#!/usr/bin/env python3
"""Compare the clock-to-output and clock tree arcs of the slow and fast timing models.

A fast model written with the slow corner loaded carries the slow delays, so every
such arc of FAST.lib must be shorter than the same arc of SLOW.lib.

usage: handoff_corners.py SLOW.lib FAST.lib
"""

import os
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
VALUES = re.compile(r'^\s*values\("([-0-9.eE+]+)')
COMPARED = ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")


def arcs(path):
    """{(pin, related pin, type, occurrence, table): first table value}"""
    found = {}
    seen = {}
    pin = related = kind = table = None
    for line in open(path):
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        elif line.strip().startswith("timing()"):
            related = kind = table = None
        elif RELATED.match(line):
            related = RELATED.match(line).group(1)
        elif TYPE.match(line):
            kind = TYPE.match(line).group(1)
            group = (pin, related, kind)
            seen[group] = seen.get(group, -1) + 1
        elif TABLE.match(line):
            table = TABLE.match(line).group(1)
        elif VALUES.match(line) and table and kind in COMPARED:
            found[(pin, related, kind, seen[(pin, related, kind)], table)] = float(VALUES.match(line).group(1))
            table = None
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_corners.py SLOW.lib FAST.lib")
    slow, fast = arcs(sys.argv[1]), arcs(sys.argv[2])
    common = sorted(set(slow) & set(fast), key=str)
    not_faster = [key for key in common if fast[key] >= slow[key]]
    ratio = sum(fast[key] / slow[key] for key in common if slow[key] > 0) / max(len(common), 1)
    met = bool(common) and not not_faster and set(slow) == set(fast)
    verdict = "PASS" if met else "MISS"
    name = os.path.basename(sys.argv[2]).rsplit(".", 1)[0].rsplit("_", 1)[0]
    print(f"{verdict} model_corners_{name} {len(not_faster)} of {len(common)} output and clock tree arcs "
          f"not faster at FF, mean FF/SS {ratio:.2f}; {len(set(slow) ^ set(fast))} arcs in one model only")
    for key in not_faster[:5]:
        print(f"  {key}: SS {slow[key]} FF {fast[key]}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
