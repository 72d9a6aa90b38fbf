#!/usr/bin/env python3
"""Which of the die's DRC windows an ECO's rerouted wires touch, and which
sign-off DRC draws checked each of them.

A window is touched where a point of a changed net's wiring, before or after
the ECO, lies in it. Each DRC folder's windows are placed as
drc_window_union.py places them. Exits 1 when a touched window is in no
folder, or a folder has no window files.

usage: drc_eco_windows.py BASE_DEF ECO_DEF DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_FOLDER...
(run with a Python that has the klayout module)
"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import drc_window_union  # noqa: E402
import eco_record  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)")


def touched_windows(base_nets, eco_nets, units, width, height):
    windows = set()
    for net, data in eco_nets.items():
        before = base_nets.get(net, {"lines": []})["lines"]
        if data["lines"] == before:
            continue
        for line in before + data["lines"]:
            if "RECT" in line:
                line = line[:line.index("RECT")]
            x = y = None
            for x_text, y_text in POINT.findall(line):
                x = x if x_text == "*" else int(x_text) / units
                y = y if y_text == "*" else int(y_text) / units
                windows.add((int(x // width), int(y // height)))
    return windows


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    base_def, eco_def = sys.argv[1:3]
    die_width, die_height = float(sys.argv[3]), float(sys.argv[4])
    columns, rows = int(sys.argv[5]), int(sys.argv[6])
    width, height = die_width / columns, die_height / rows
    units, _, base_nets = eco_record.read_def(base_def)
    _, _, eco_nets = eco_record.read_def(eco_def)
    touched = touched_windows(base_nets, eco_nets, units, width, height)
    if not touched:
        sys.exit("drc_eco_windows: the ECO changed no wiring")
    print(f"windows touched by the ECO: {len(touched)}: {' '.join(f'{c}_{r}' for c, r in sorted(touched))}")

    checked = set()
    for folder in sys.argv[7:]:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"drc_eco_windows: no window files in {folder}")
        windows = {drc_window_union.place(path, width, height, columns, rows) for path in files}
        hits = sorted(touched & windows)
        print(f"{folder}: {len(windows)} windows, {len(hits)} touched: {' '.join(f'{c}_{r}' for c, r in hits)}")
        checked |= set(hits)
    missing = sorted(touched - checked)
    print(f"touched windows checked: {len(checked)} of {len(touched)}")
    if missing:
        print(f"never checked: {' '.join(f'{c}_{r}' for c, r in missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
