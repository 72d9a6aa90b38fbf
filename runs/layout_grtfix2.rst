Soft placement blockages over the field's middle
================================================

With M4 at 15 % (Global route overflow over the field's middle), 33 of the 61
overflowing edges still ran up the north band along bank 3's pin edge. The
wires there pass through the band, so cells were kept off that column, which
frees M2 and M4 from their local wiring. ``flow/macros.tcl`` now puts a soft
placement blockage over the bands north and south of the field, from bank 3's
halo (x = 150.776 um) to the backs of the second and third pairs
(x = 161.136 um), in both bands::

    [INFO FLW-0923] soft placement blockages from x 150.776 to 161.136 um north and south of the field

Global placement and legalization both kept the column empty (0 to 4 % of
the area in its bins). The guides across x = 153.1 um in the north band fell
from 1,308 to 914 nets, and the busiest cut moved to x = 128 to 140 um, at
1,130 to 1,165 nets.

Each variant ran from the floorplan to global route, with M4 at 15 %:

============================= ======== ========== ========== ===========
Figure                        base     column     whole      column and
                                       (grtfix2)  second     channel's
                                                  pair       west side
============================= ======== ========== ========== ===========
overflow, first pass (edges)  135      15         30         24
overflow after repair (edges) 129      6          29         19
setup WNS, SS, placed         +72.3 ps +33.2 ps   +73.2 ps   +91.2 ps
setup WNS, SS, clock tree     +33.5 ps +12.6 ps   +12.6 ps   +35.9 ps
setup WNS, SS, global route   +51.1 ps +39.1 ps   -43.2 ps   +18.4 ps
hold WNS, global route        +20.0 ps +20.0 ps   +20.0 ps   +20.0 ps
cell area after repair (um2)  15,954   16,037     16,000     15,922
============================= ======== ========== ========== ===========

The blockage over the whole second pair (x = 124.4 to 161.1 um) pushed its
cells into the channels and the next columns: the overflow moved to the pin
edges of banks 2 and 4 and to the channels, and setup at global route failed
by 43 ps. A second column over the western halo and first rows of the same
channel (x = 132.776 to 139.096 um), where the base run also had five edges,
left 19 edges spread over the field. Partial blockages at 30 % density over
the second pair stopped the flow in detailed placement, which counts the tap
cells under them as misplaced (DPL-0033), so they have no figures.

The single column gave the least overflow. Its six edges are three in the
north band at x = 136.8 um and three in the first pair's channel and at bank
3's pin edge, one track each. Its placed and clock tree slack came out 40 and
21 ps below the base run, while the variant with two columns came out above
it, so these figures move with each new placement as much as with the
blockage. Overflow did not reach 0, so there was no detailed routing and no
sign-off run. ``make check-floorplan`` passed (19 and 48 items) on a fresh
run of the single-column setting, which placed the cells exactly as before.

Not checked: hold and setup after routing, the SRAM clock offset after
routing, and the column's effect over more than one placement.

Outcome: none of these settings was adopted. The best global route (6 edges)
cost too much placed and clock-tree slack, and none reached zero overflow, so
the flow keeps the earlier settings, whose detailed route closed with no
violation. The global-route overflow stays listed as an open miss.
