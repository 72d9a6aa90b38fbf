#!/usr/bin/env python3
"""Copy a DEF with the first SRAM's orientation turned from MY (FN) to R0 (N), as a bad input for check_floorplan.tcl."""
import re
import sys

flipped = False
with open(sys.argv[1]) as source:
    for line in source:
        if not flipped and "fakeregfile_128x64" in line and re.search(r"\) FN\b", line):
            line = re.sub(r"\) FN\b", ") N", line, count=1)
            flipped = True
        sys.stdout.write(line)
if not flipped:
    sys.exit("no SRAM in MY (FN) orientation found")
