Bank logic fenced beside its SRAMs
==================================

With the strap vias on the M4 tracks (Strap vias at the second pair's pin
edge), global routing still left one track of overflow on 22 gcell edges,
along the column just east of bank 3's pin edge (x = 152.776 um) and mostly in
the band north of the SRAM field. The unchanged flow ran from the floorplan
to global route on four threads (layout-grtfix-base5). It gave the same
figures to the track as the main build::

    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

Where the bank logic sits
-------------------------

The placed DEF of layout-grtfix-base5 was read, and every cell under
``g_bank[k].u_bank`` sorted by band. The north band lies above y = 100.56 um, the
SRAM rows between 33.36 and 100.56 um, and the south band below them. Half of
the bank logic of either row sits in the north band. The south row's logic
never reaches the south band, and much of it sits over the north row:

========== ========== ================ ========== ==========
Bank row   North band Own SRAM row     Other row  South band
========== ========== ================ ========== ==========
0 to 7     51%        45%              4%         0%
8 to 15    51%        30%              18%        1%
========== ========== ================ ========== ==========

The logic also lies far east of its own pins. The medians of banks 0 and 8
are at x = 154 and 149 um, against a pin edge at 96.06 um. The south band
under the field is taken by ``u_control.u_counters`` (8,031 cells, 1,236 um2)
and ``u_control.u_cdc`` (1,204 cells), from x = 135 to 256 um and y = 4 to
25 um. These two connect to little outside each other. Into the counters come
48 event strobes from the links and about 10 nets from the sequencer. Their
57 counts of 32 bits go only to the CDC's read mux (1,824 nets), and about 40
nets leave the CDC for the AHB registers and the control logic.

The route guides of the main build show 1,360 nets crossing x = 153.33 um in
the north band. Each one was traced through the top-level gates and buffers to
the units at its ends:

================================================ =====
Nets crossing x = 153.33 um in the north band    Count
================================================ =====
sorter writes fanned out to several banks        612
local to one bank of the north row               343
local to one bank of the south row               293
link ports to their ingress logic                63
other                                            49
================================================ =====

Nearly half of the traffic is local bank wiring that runs along the band
because the logic is spread east of its SRAMs, and a fifth of the whole
belongs to the south row.

What was tried
--------------

Each attempt created placement regions ahead of the first global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), found the SRAMs and the ``g_bank[k]``
cells by query, and sized the band part of each region for the placement
density. The lanes of 2 um along every pin edge were left outside the
regions, since hold and repair buffers join no group and must still reach the
SRAM pins. A probe on the floorplan database showed that the legalizer treats
INCLUSIVE and EXCLUSIVE regions alike. It moved every other cell out of them.

1. One region per pair and row (layout-grtfix-rows). It held the middle of
   the channel beside the pair's SRAMs and a 12.15 um strip of the band on
   that row's side, across the pair. The bank logic went exactly where it was
   meant to (49 to 51% in the channel, the rest in its own band), but the
   placer moved the sorter from x = 49 to 87 um to the north-east corner
   (median x = 241 um) and the counters to the south-west. Setup after
   detailed placement was -121.6 ps and global routing failed (GRT-0116)::

       [WARNING GRT-9012] 36% of the die asks for more than detailed routing can fill, up to 204% near (189.2, 66.1) um.

2. The same regions and a region for the sorter and bank select west of the
   field, across its height (layout-grtfix-sorter). The sorter stayed in the
   west, but global routing failed again, with 528 gcell edges short and
   1,798,280 um of wire against 1,244,642 um in the base run. From the placed
   DEFs, the nets between bank cells and top-level cells grew from 211,000 to
   391,000 um of half-perimeter. These are mostly the bank select's write
   decode, which synthesis left at the top level and which is shared by
   several banks, so it cannot follow one bank into its region. Splitting the
   banks between both bands gave the sorter's writes two buses and a
   vertical fan-out through every channel.

3. One region per channel, holding all four banks of a pair column in the
   middle of the channel over both rows and in a 23.76 um strip of the north
   band across the pair (layout-grtfix-channels). This keeps the writes on one
   bus in the north band, as in the base run, and ties each bank's logic to
   its own pair. The nets crossing x = 153.33 um in the north band fell from
   1,350 to 884, and only 28 of them were local to one bank. The overflow
   moved to the pin edges of banks 1, 4 and 5 and into the first two
   channels, where bank logic, SRAM pins and the lanes' hold buffers now meet.

Results
-------

All four runs went from the floorplan to global route on four threads, with
the main netlist:

=============================== ========== ============ ============ ============
Figure                          base5      rows         sorter       channels
=============================== ========== ============ ============ ============
overflow after repair (edges)   22         failed       failed       50
setup WNS, SS, placed           +82.4 ps   -121.6 ps    not kept     +26.7 ps
setup WNS, SS, tree step repair +46.0 ps   +22.6 ps     +28.1 ps     +22.7 ps
setup WNS, SS, global route     +19.7 ps   none         none         +44.6 ps
hold WNS, global route          +20.0 ps   none         none         +20.0 ps
slew violations, global route   1          none         none         58
hold buffers, global route      2,388      none         none         3,751
wire after global route (um)    1,244,642  1,792,551    1,798,280    1,467,404
=============================== ========== ============ ============ ============

The placed setup of the sorter run was lost when the channel run reused its
folder.

Outcome
-------

None of the region sets was adopted, and ``flow/config.mk`` is as before. The
spread of the bank logic is real, but holding it beside its SRAMs only moved
the overflow. With the fences on both bands, the writes and the decode spread
over the whole field. With one fence a channel, the channels and pin edges
became the narrow place. The 22 edges of the base run stay an open miss.

Not checked
-----------

Detailed routing, sign-off and ``make check-floorplan`` were not run, since
no attempt reached an overflow of 0. Each variant was run on a single
placement. Under the channel regions the spare groups of the north band row
(y = 116.70 um) were pushed up to about 10 um off their grid points, which
the reach check of the spare cells does not see. A fence for the counters and
CDC alone, which frees the south band without moving the bank logic by force,
was not tried.
