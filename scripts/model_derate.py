#!/usr/bin/env python3
"""Apply an SDC's timing derates to the delay arcs of a block's timing model.

usage: model_derate.py SDC MODEL_IN MODEL_OUT

The block is signed off with set_timing_derate on every cell and net delay,
but the model writer leaves the derates out of its delay arcs (clock to
output, combinational, and the clock tree paths), while its setup and hold
arcs carry them. This scales each such arc's delay tables by the SDC's late
factor, or by its early factor for the arcs that give the early delay: those
with an sdf_cond among a pair of groups, and min_clock_tree_path. Transition
and constraint tables stay as written.

The scaling is exact only where cell and net delays carry the same factor,
so the SDC's global early and late derates must each be equal for cells and
nets. Derates on listed cells (the register files) are not applied: no delay
arc of the model passes through one, which make model-arcs confirms.
"""

import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "min_clock_tree_path", "max_clock_tree_path"}


def derates(sdc_path):
    """{'early': factor, 'late': factor} from the SDC's global set_timing_derate lines."""
    found = {}
    for line in open(sdc_path):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1:
            continue  # a derate on listed objects
        side = "early" if "-early" in options else "late" if "-late" in options else None
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in options] or ["cell_delay", "net_delay"]
        if side is None:
            sys.exit(f"{sdc_path}: cannot read '{line.strip()}'")
        for kind in kinds:
            found[(side, kind)] = float(values[0])
    factors = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell_delay")), found.get((side, "net_delay"))
        if cell is None or net is None:
            sys.exit(f"{sdc_path}: no global {side} derate for both cell and net delays")
        if cell != net:
            sys.exit(f"{sdc_path}: {side} derate {cell} on cells and {net} on nets; one factor cannot stand for both")
        factors[side] = cell
    return factors


def scale_values(line, factor):
    def scaled(match):
        numbers = [f"{float(value) * factor:.2f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE,\s]+)"', scaled, line)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sdc_path, model_in, model_out = sys.argv[1:]
    factors = derates(sdc_path)
    lines = open(model_in).read().split("\n")

    # Each timing group's first and last line, its type and whether it has an sdf_cond
    groups = []
    depth = 0
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            start, start_depth = number, depth
        depth += line.count("{") - line.count("}")
        if start is not None and depth == start_depth:
            body = lines[start:number + 1]
            kind = next((m.group(1) for m in (re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", l) for l in body) if m),
                        "combinational")
            sdf_cond = any(re.match(r"\s*sdf_cond\s*:", l) for l in body)
            groups.append((start, number, kind, sdf_cond))
            start = None
    if depth != 0:
        sys.exit(f"{model_in}: braces do not balance")

    counts = {"early": 0, "late": 0}
    for first, last, kind, sdf_cond in groups:
        if kind not in DELAY_TYPES:
            continue
        if kind == "min_clock_tree_path" or (kind not in ("max_clock_tree_path",) and sdf_cond):
            side = "early"
        else:
            side = "late"
        counts[side] += 1
        inside = False
        for number in range(first, last + 1):
            if re.match(r"\s*cell_(rise|fall)\s*\(", lines[number]):
                inside = True
            if inside and "values" in lines[number] or inside and lines[number].lstrip().startswith('"'):
                lines[number] = scale_values(lines[number], factors[side])
            if inside and "}" in lines[number]:
                inside = False
    if not counts["early"] or not counts["late"]:
        sys.exit(f"{model_in}: {counts['early']} early and {counts['late']} late delay groups; both kinds wanted")

    note = (f"/* delay arcs derated as the SDC's set_timing_derate: {counts['late']} timing groups by "
            f"{factors['late']:g} (late), {counts['early']} by {factors['early']:g} (early), by scripts/model_derate.py */")
    head = 1 if lines and lines[0].startswith("/*") else 0
    lines.insert(head, note)
    with open(model_out, "w") as handle:
        handle.write("\n".join(lines))
    print(note)


if __name__ == "__main__":
    main()
