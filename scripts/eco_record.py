#!/usr/bin/env python3
"""ECO figures from the base and the patched DEF: spare cells used with their
group and distance to the logic they join, nets routed again with the wire
they add, the layers whose wires changed and the spares left in each group.

Usage: eco_record.py PATCH BASE_DEF FINAL_DEF LEF... > REPORT

Fails where a patch connection is missing from the patched DEF, a cell was
added, removed or moved, or a patched cell other than the one taken-over pin
is not a spare.
"""

import collections
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_patch(path):
    connections = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 3:
            sys.exit(f"patch line not of the form 'cell pin net': {' '.join(line)}")
        connections.append(tuple(line))
    return connections


def read_macros(lef_paths):
    """Size of each macro, and the names of its output pins."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000
    cells = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        if text.startswith("COMPONENTS "):
            section = "cells"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "cells" and text.startswith("- "):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units, match.group(5))
        elif section == "nets":
            if text.startswith("- "):
                current = unescape(text.split()[1])
                nets[current] = {"pins": [], "lines": []}
            if current is None:
                continue
            routing = text.find("+ ROUTED")
            head = text if routing < 0 else text[:routing]
            if "+ ROUTED" in text or text.startswith("NEW "):
                nets[current]["lines"].append(text[routing + 2:] if routing >= 0 else text)
            if not nets[current]["lines"]:
                nets[current]["pins"] += [(unescape(cell), pin) for cell, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"]
            if text.endswith(";"):
                current = None
    return units, cells, nets


def wire_by_layer(lines, units):
    """Centre-line length of each layer's wires in um, and the via count of each layer below a via."""
    length = collections.Counter()
    vias = collections.Counter()
    for line in lines:
        match = SEGMENT.match(line.rstrip(" ;"))
        if not match:
            continue
        layer, rest = match.groups()
        if "RECT" in rest:
            continue
        points = POINT.findall(rest)
        if re.search(r"\)\s+\S+\s*$", rest) and len(points) == 1:
            vias[layer] += 1
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        if len(points) >= 2 and re.search(r"\)\s+[A-Za-z]\S*\s*$", rest):
            vias[layer] += 1
    return length, vias


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    patch_path, base_path, final_path = sys.argv[1:4]
    sizes, outputs = read_macros(sys.argv[4:])
    connections = read_patch(patch_path)
    units, base_cells, base_nets = read_def(base_path)
    _, final_cells, final_nets = read_def(final_path)
    faults = []

    def centre(name):
        master, x, y, _ = final_cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # Cells: none added, removed or moved
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    moved = sorted(name for name in set(base_cells) & set(final_cells) if base_cells[name] != final_cells[name])
    for kind, names in (("added", added), ("removed", removed), ("moved or resized", moved)):
        if names:
            faults.append(f"{len(names)} cells {kind}, such as {names[0]}")

    # Patch connections as the patched DEF has them
    pin_net = {}
    for net, data in final_nets.items():
        for cell, pin in data["pins"]:
            pin_net[(cell, pin)] = net
    patched = collections.OrderedDict()
    for cell, pin, net in connections:
        if pin_net.get((cell, pin)) != net:
            faults.append(f"{cell}/{pin} is on {pin_net.get((cell, pin), 'no net')}, not on {net}")
        if not SPARE.match(cell) and not pin_net.get((cell, pin), "").startswith("eco_"):
            faults.append(f"{cell} is no spare cell")
        patched.setdefault(cell, []).append(net)
    spares_used = [cell for cell in patched if SPARE.match(cell)]
    eco_nets = {net for _, _, net in connections}

    def is_output(cell, pin):
        return cell in final_cells and pin in outputs.get(final_cells[cell][0], ())

    # The base logic that a spare joins: the driver of each base net into one of
    # its inputs, and the base cells that its output drives
    print("Spare cells used")
    print(f"{'cell':<22} {'group':<6} {'joins':<60} {'um':>6}")
    for cell in spares_used:
        column, row, kind, _ = SPARE.match(cell).groups()
        joined = []
        for other_cell, pin, net in connections:
            if other_cell != cell:
                continue
            for other, other_pin in final_nets.get(net, {"pins": []})["pins"]:
                if other == cell or SPARE.match(other) or other not in final_cells:
                    continue
                if is_output(cell, pin) or is_output(other, other_pin):
                    joined.append(f"{other}/{other_pin}")
        if not joined:
            print(f"{cell:<22} {column}_{row:<4} {'spare cells of the patch only':<60} {'-':>6}")
            continue
        x, y = centre(cell)
        for index, pin in enumerate(joined):
            other = pin.rsplit("/", 1)[0]
            distance = abs(centre(other)[0] - x) + abs(centre(other)[1] - y)
            if index == 0:
                print(f"{cell:<22} {column}_{row:<4} {pin[-60:]:<60} {distance:6.1f}")
            else:
                print(f"{'':<22} {'':<6} {pin[-60:]:<60} {distance:6.1f}")
    print("distance: Manhattan, from the spare cell's centre to the centre of each base cell that it joins")
    print()

    # Nets whose wires changed, and the wire that the ECO adds
    changed = sorted(net for net in final_nets
                     if net not in base_nets or final_nets[net]["lines"] != base_nets[net]["lines"])
    gone = sorted(set(base_nets) - set(final_nets))
    if gone:
        faults.append(f"{len(gone)} nets removed, such as {gone[0]}")
    layer_change = collections.Counter()
    via_change = collections.Counter()
    total_before = total_after = 0.0
    print("Nets routed again")
    print(f"{'net':<48} {'pins':>4} {'before um':>10} {'after um':>10}")
    for net in changed:
        before, before_vias = wire_by_layer(base_nets.get(net, {"lines": []})["lines"], units)
        after, after_vias = wire_by_layer(final_nets[net]["lines"], units)
        for layer in set(before) | set(after):
            layer_change[layer] += after[layer] - before[layer]
        for layer in set(before_vias) | set(after_vias):
            via_change[layer] += abs(after_vias[layer] - before_vias[layer])
        total_before += sum(before.values())
        total_after += sum(after.values())
        state = "new" if net not in base_nets else ""
        print(f"{net[:48]:<48} {len(final_nets[net]['pins']):>4} {sum(before.values()):10.1f} "
              f"{sum(after.values()):10.1f} {state}")
    print(f"{len(changed)} nets, {len(set(changed) & eco_nets)} of them named by the patch, "
          f"{len([net for net in changed if net not in base_nets])} new")
    print(f"wire {total_before:.1f} um before, {total_after:.1f} um after, {total_after - total_before:+.1f} um")
    print()
    print("Wire change by layer (um), and vias added or removed above each layer")
    for layer in sorted(set(layer_change) | set(via_change), key=lambda name: int(name[1:])):
        print(f"{layer:<4} {layer_change[layer]:+9.1f} um  {via_change[layer]:5d} vias")
    print()

    # Spares left
    groups = collections.defaultdict(collections.Counter)
    for name, (master, *_) in final_cells.items():
        match = SPARE.match(name)
        if match and match.group(3) not in ("tiehi", "tielo"):
            groups[f"{match.group(1)}_{match.group(2)}"][match.group(3)] += 1
    used = collections.defaultdict(collections.Counter)
    for cell in spares_used:
        column, row, kind, _ = SPARE.match(cell).groups()
        used[f"{column}_{row}"][kind] += 1
    print("Spares left in each group")
    kinds = sorted({kind for counts in groups.values() for kind in counts})
    print(f"{'group':<6} " + " ".join(f"{kind:>8}" for kind in kinds) + f" {'left':>6}")
    for group in sorted(groups, key=lambda name: tuple(int(part) for part in name.split("_"))):
        left = groups[group] - used[group]
        print(f"{group:<6} " + " ".join(f"{left[kind]:>8}" for kind in kinds) + f" {sum(left.values()):>6}")
    print(f"{len(spares_used)} spare cells used of {sum(sum(counts.values()) for counts in groups.values())}")
    print()

    for fault in faults:
        print(f"FAIL {fault}")
    print("eco record:", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
