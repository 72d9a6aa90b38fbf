#!/usr/bin/env python3
"""Worst setup slack for each pair of start and end unit, from a list of endpoints.

Each line reads: Endpoint PIN, slack S, from PIN.
"""

import re
import sys


def unit_of(pin):
    parts = re.split(r"[./]", pin)
    path = []
    for part in parts[:-1]:
        path.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_") and part != "u_control":
            return ".".join(path)
    return ".".join(path) if len(parts) > 1 else "port " + re.sub(r"\[\d+\]", "[*]", pin)


def main():
    line_form = re.compile(r"^Endpoint (\S+), slack (\S+), from (\S+)")
    worst = {}
    for line in open(sys.argv[1]):
        found = line_form.match(line)
        if not found:
            continue
        end, slack, start = found.group(1), float(found.group(2)), found.group(3)
        key = (unit_of(start), unit_of(end))
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    print(f"{'slack_ps':>9}  {'from unit':32} {'to unit':32} example endpoint")
    for key, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack:9.1f}  {key[0]:32} {key[1]:32} {end}")


if __name__ == "__main__":
    main()
