#!/usr/bin/env python3
"""How many of the die's DRC windows a set of sign-off DRC runs covered together.

Sign-off's DRC on this kit runs the deck on a sample of the die's windows, one GDS file a
window in its drc/ folder, and another --seed draws another sample. A window file holds the
shapes that touch its window, so its place is read from its layers: in x, the widest
layer extent under 15 um gives a span (in y, the tallest), and the window is the column
and row of the die's COLUMNS x ROWS grid that overlaps that span most. Prints each folder's
count, the union and the windows that no folder covered, and exits 1 on a folder without
window files or a window it can't place.

usage: drc_window_union.py DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_FOLDER...
(run with a Python that has the klayout module)
"""

import glob
import sys

import klayout.db as db


def best_slot(low, high, pitch, count):
    overlaps = [min(high, (slot + 1) * pitch) - max(low, slot * pitch) for slot in range(count)]
    return max(range(count), key=lambda slot: overlaps[slot])


def place(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    across, along = None, None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() < 15 and (across is None or box.width() > across[1] - across[0]):
            across = (box.left, box.right)
        if box.height() < 15 and (along is None or box.height() > along[1] - along[0]):
            along = (box.bottom, box.top)
    if across is None or along is None:
        return None
    return best_slot(*across, width, columns), best_slot(*along, height, rows)


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    die_width, die_height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    width, height = die_width / columns, die_height / rows
    union = set()
    for folder in sys.argv[5:]:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"drc_window_union: no window files in {folder}")
        windows = set()
        for path in files:
            window = place(path, width, height, columns, rows)
            if window is None:
                sys.exit(f"drc_window_union: can't place {path}")
            windows.add(window)
        print(f"{folder}: {len(files)} window files, {len(windows)} distinct windows")
        union |= windows
    print(f"union: {len(union)} of {columns * rows} windows")
    left = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
    if left:
        print(f"not covered ({len(left)}, column_row, column c spans x {width:.2f} c to {width:.2f} (c+1) um, "
              f"row r spans y {height:.2f} r to {height:.2f} (r+1) um):")
        print(" ".join(f"{column}_{row}" for column, row in left))


if __name__ == "__main__":
    main()
