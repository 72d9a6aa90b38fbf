#!/usr/bin/env python3
"""Pins of two LEF abstracts compared: name, direction, use and shapes."""

import re
import sys


def read_pins(path):
    pins = {}
    macro_size = None
    current = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and current is None and macro_size is None:
                macro_size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                current = words[1]
                if current in pins:
                    raise ValueError(f"{path}:{number}: pin {current} twice")
                pins[current] = {"direction": None, "use": None, "shapes": []}
            elif current is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
                layer = None
            elif words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif words[0] == "USE":
                pins[current]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
                if layer is None or len(numbers) != 4:
                    raise ValueError(f"{path}:{number}: unread shape: {line.strip()}")
                pins[current]["shapes"].append((layer, tuple(round(float(n), 4) for n in numbers)))
            elif words[0] in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                              "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unread line in pin {current}: {line.strip()}")
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    for pin in pins.values():
        pin["shapes"].sort()
    return macro_size, pins


def main():
    if len(sys.argv) != 3:
        print("usage: abstract_pins.py REFERENCE.lef NEW.lef")
        return 2
    reference_path, new_path = sys.argv[1:]
    try:
        reference_size, reference = read_pins(reference_path)
        new_size, new = read_pins(new_path)
    except (OSError, ValueError) as error:
        print(f"MISS abstract_pins_equal {error}")
        return 1

    differences = []
    if not reference or not new:
        differences.append(f"no pins ({len(reference)} in the reference, {len(new)} in the new abstract)")
    if reference_size != new_size:
        differences.append(f"size {reference_size} against {new_size}")
    for name in sorted(set(reference) - set(new)):
        differences.append(f"{name} missing")
    for name in sorted(set(new) - set(reference)):
        differences.append(f"{name} added")
    for name in sorted(set(reference) & set(new)):
        for field in ("direction", "use", "shapes"):
            if reference[name][field] != new[name][field]:
                differences.append(f"{name} {field} differs")

    if differences:
        print(f"MISS abstract_pins_equal {len(differences)} differences between {reference_path} "
              f"and {new_path}, such as: " + "; ".join(differences[:5]))
        return 1
    print(f"PASS abstract_pins_equal {len(new)} pins with equal direction, use and shapes, "
          f"size {new_size}, in {reference_path} and {new_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
