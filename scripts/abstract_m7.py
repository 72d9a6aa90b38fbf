#!/usr/bin/env python3
"""Cut the reserved M7 bands out of the abstract's obstructions, and drop those on M9.

usage: abstract_m7.py RAW.lef BANDS.txt OUT.lef
"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def subtract(rect, band):
    """Pieces of rect outside band, each as (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = band
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    pieces = []
    if x0 < bx0:
        pieces.append((x0, y0, bx0, y1))
    if bx1 < x1:
        pieces.append((bx1, y0, x1, y1))
    inner_x0, inner_x1 = max(x0, bx0), min(x1, bx1)
    if y0 < by0:
        pieces.append((inner_x0, y0, inner_x1, by0))
    if by1 < y1:
        pieces.append((inner_x0, by1, inner_x1, y1))
    return pieces


def read_bands(path):
    bands = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "M7":
                bands.append(tuple(float(value) for value in fields[1:5]))
    if not bands:
        sys.exit(f"abstract_m7: no M7 band in {path}")
    return bands


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_m7.py RAW.lef BANDS.txt OUT.lef")
    raw, bands_path, out = sys.argv[1:]
    bands = read_bands(bands_path)
    lines = open(raw).read().splitlines()

    # The abstract with occupied layers bloated covers every layer in use over the whole
    # die, M7 included, and a chip router reads that as the block's own metal. The writer
    # can't leave routing blockages out, so the bands are cut from each M7 rectangle here.
    # M9 holds only the VDD and VSS straps, which are pin shapes already; an obstruction
    # over them would keep the chip from connecting, so it goes.
    output = []
    in_obstructions = False
    layer = None
    m7_before = m7_after = m9_dropped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif in_obstructions and stripped == "END":
            in_obstructions = False
            layer = None
        elif in_obstructions and LAYER.match(line):
            layer = LAYER.match(line).group(1)
            if layer == "M9":
                continue
        elif in_obstructions and layer in ("M7", "M9") and RECT.match(line):
            match = RECT.match(line)
            rect = tuple(float(value) for value in match.groups()[1:])
            if layer == "M9":
                m9_dropped += 1
                continue
            m7_before += 1
            pieces = [rect]
            for band in bands:
                pieces = [piece for whole in pieces for piece in subtract(whole, band)]
            for piece in sorted(pieces):
                output.append(f"{match.group(1)}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
                m7_after += 1
            continue
        output.append(line)

    if m7_before == 0:
        sys.exit(f"abstract_m7: no M7 obstruction in {raw}")
    with open(out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"abstract_m7: {len(bands)} bands cut from {m7_before} M7 obstructions, "
          f"{m7_after} left; {m9_dropped} M9 obstructions dropped")


if __name__ == "__main__":
    main()
