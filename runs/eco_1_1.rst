Release 1.1 ECO
===============

From release 1.1 the trigger count (``TRIGGER_COUNT``) holds at all ones
instead of wrapping. The RTL change is in the counter block alone: the
count's clock gate stays closed on a fire once ``full`` and the upper half
are all ones. The change is made as a metal-only ECO on release 1.0's routed
layout, with 18 of the spare cells that 1.0 carries.

How it is built
---------------

``make signoff`` now builds two layouts. Release 1.0's RTL (the counter
block kept in ``base/gtu_counters.sv``) is synthesized into
``build/synth_1_0`` and laid out in ``build/flow`` exactly as before, and
``make base-check`` holds that layout's netlist to the SHA-256 that the
release 1.0 record lists for ``gtu.v``. The 1.1 RTL is synthesized into
``build/synth``, and that netlist is sign-off's reference for equivalence.
The ECO stage (``flow/eco.tcl``) reads the routed 1.0 database, connects the
spare cells as the patch ``flow/eco_trigger_count.txt`` lists, destroys the
wires of every net whose pins changed, and routes those nets again on M2 to
M6 with the incremental global router and the detailed router. All other
wires stay as they are. The stock final report and GDS steps then run on the
patched database in ``build/eco``, which holds the 1.1 layout.

In the first attempt the whole database was limited to M2 to M6 for the
detailed router. It then took every net with wire on M7 (4,342 nets) as
unrouted and routed the block again, and ended with 1,757 violations. The
stage now leaves the block's layers alone and gives only the touched nets
the range M2 to M6.

The patch
---------

The flops have only QN, so the patch works on the inverted upper half and the
inverted ``full`` flag. With ``old_enable`` the AO21 output that fed the
clock gate (fire or clear), the gate now gets::

    enable = old_enable and (not all-ones upper or not full or clear)

which is (fire and not saturated) or clear. Eight NOR2 gates pair the upper
bits, four NAND2 and three OR2 gates reduce them to "upper not all ones", an
OR2 in group 4_0 joins "not full" and the clear net, an OAI22 in group 4_0
(its B2 input stays on the tie-low net) combines the terms with
``old_enable``, and an inverter drives the clock gate's ``ENA``. Every input
that the patch takes had been tied to its group's TIELO or TIEHI net.

Run ``eco-1.1`` (``make eco`` and ``make eco-record`` on commit db8f791,
eight threads) gave the figures below. The ECO routed without a violation in
1.7 s of detailed routing.

=========================== ====== =========================================== =====
Spare cell                  Group  Base logic that it joins                    um
=========================== ====== =========================================== =====
``spare_3_0_nor2x1_0``      3_0    ``upper[0]`` and ``upper[1]`` flops (QN)    23.5,
                                                                               19.0
``spare_3_0_nor2x1_1``      3_0    ``upper[2]``, ``upper[3]``                  15.5,
                                                                               11.2
``spare_3_0_nor2x1_2``      3_0    ``upper[4]``, ``upper[5]``                  11.1, 8.7
``spare_3_0_nor2x1_3``      3_0    ``upper[6]``, ``upper[7]``                  9.8, 12.7
``spare_3_0_nor2x1_4``      3_0    ``upper[8]``, ``upper[9]``                  12.2,
                                                                               12.5
``spare_3_0_nor2x1_5``      3_0    ``upper[10]``, ``upper[11]``                11.5,
                                                                               12.9
``spare_3_0_nor2x1_6``      3_0    ``upper[12]``, ``upper[13]``                14.6,
                                                                               12.8
``spare_3_0_nor2x1_7``      3_0    ``upper[14]``, ``upper[15]``                12.5,
                                                                               12.3
``spare_3_0_nand2x1_0`` - 3 3_0    patch cells only                            \-
``spare_3_0_or2x2_0`` - 2   3_0    patch cells only                            \-
``spare_4_0_or2x2_0``       4_0    ``full`` flop (QN), clear driver            34.7,
                                   ``rebuffer8873``                            20.8
``spare_4_0_oai22x1_0``     4_0    the count's AO21 (``u_gate._02_``)          15.4
``spare_3_0_invx2_0``       3_0    the count's clock gate (``u_gate.u_cell``)  19.6
=========================== ====== =========================================== =====

Distances are Manhattan, from the spare cell's centre to the centre of the
cell it joins. The upper-half flops lie 9 to 24 um from the NOR2 gates of
group 3_0. The clock gate lies between groups 3_0 and 4_0,
and the enable logic east of them at x = 186 to 195 um, so the three cells
that join it come from whichever group is nearer.

Forty nets were routed again: the 18 new nets, the 16 upper-half nets and
the ``full`` net (each gained a load), the old enable net and the clear net,
and the tie nets of both groups (each lost pins). Their wire went from 235.7
to 556.1 um, 320.3 um more. The layers that changed are M1 (only under the
new vias into cell pins) to M6 and the vias V1 to V5. No other net's wiring
changed, and no cell was added, removed, moved or resized.

========= ================ ==============
Layer     Wire change (um) Vias changed
========= ================ ==============
M1        0                90 (V1)
M2        +49.5            103 (V2)
M3        +76.5            64 (V3)
M4        +171.6           56 (V4)
M5        +46.8            8 (V5)
M6        -24.1            0
M7 to M9  0                0
========= ================ ==============

The new logic's timing, in OpenSTA on sign-off's parasitics of the ECO
layout (``make eco-record``, func mode), and the same endpoint on release
1.0's layout and parasitics:

=================================== ========== ==========
Check into the clock gate's ``ENA`` Release 1.0 Release 1.1
=================================== ========== ==========
setup at SS                         +338.9 ps  +283.2 ps
hold at FF                          +139.9 ps  +147.3 ps
=================================== ========== ==========

The SS path runs from the run-start register through the clear net into the
old AO21 and on through the OAI22 and the inverter; the two new stages cost
79 ps. The worst hold through any touched net is +24.9 ps at FF, on
``upper[5]``'s own paths, which existed before. Sign-off's worst slack is
unchanged by the ECO (+55.3 ps setup at SS, +12.0 ps hold at SS).

Spares left after the ECO: group 3_0 keeps 39 of 55 logic cells (no NOR2x1,
4 NAND2x1, 4 NAND2x2, 1 OR2x2, 7 INVx2 and all its other cells), group 4_0
keeps 53 (one OAI22x1 and three OR2x2 among them), and the other 26 groups
keep all 55. ``make eco-record`` lists every group.

Checks of the ECO
-----------------

A probe of sign-off's ``frozen`` check with every layer held (run
``eco-1.1``) reported changes on M1 to M6 and V1 to V5 and none from V6 up,
so ``[frozen]`` holds V6, M7, V7, M8, V8 and M9 and names M1 to M6 as the
ECO's masks. ``frozen`` then passed with ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept::

    PASS  frozen       12 of 12 items passed, 181 s
            pass base_layers: 0 changes
            pass layer/M7: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

``equiv`` against the 1.1 netlist and ``rtl`` against the 1.1 RTL passed
(17,780 and 18,345 register next states proved), as did ``structure``.
``make eco-record`` and ``scripts/eco_timing.tcl`` were each run once on
release 1.0's DEF in place of the ECO's, and failed as they must: 56 patch
connections missing, and no ECO net on the clock gate's enable.
``make base-check-bad`` holds the 1.1 netlist to 1.0's checksum and fails.

The clock tree and its wires are release 1.0's. On the router's extraction,
the ECO layout's clock report equalled release 1.0's but for the latest port
register at SS, 313.9 ps against 313.8 ps (and the ``sram+port`` mean, 285.4
against 285.3 ps); the 0.1 ps was not traced to a net. Since the hand-off
reads sign-off's extraction, its report on the ECO layout gives the own clock
check's figures of release 1.0 for every group (71.9 ps of skew and 338.6 ps
of insertion at SS, the SRAM pins 27.7 ps and 28.6 ps ahead). The abstract
``gtu.lef`` is byte for byte release 1.0's, and the rebuilt timing models
came out byte for byte the same at four and at eight threads.

``make own-checks-selftest`` on the ECO build, with sign-off's parasitics of
the ECO layout (run ``own-selftest-1.1``, 14 minutes), made every bad input
miss as it must, the twelve of release 1.0 (runs "Release 1.0", section After
the release).

DRC of the changed windows
--------------------------

Sign-off's DRC on this kit runs the deck on 76 of the die's 378 windows,
drawn by the run's seed. The rerouted wires touch 12 windows
(``scripts/drc_eco_windows.py``). The draws of release 1.0's seeds 1 to 15
were placed on the grid, and seeds 1, 2, 5 and 10 together hold all 12. The
DRC check alone ran on the ECO build with seeds 2, 5 and 10 (``--only drc
--seed N -j 2``, 25 minutes each, side by side); each drew the same 76
windows as on release 1.0's layout and passed with 0 violations. Those three
draws hold 8 of the 12 windows, and the script failed on them alone, as it
must::

    windows touched by the ECO: 12: 13_1 13_2 14_1 14_2 15_1 15_2 16_2 17_1 17_2 18_1 19_0 19_1
    touched windows checked: 8 of 12
    never checked: 13_1 14_2 15_2 17_1

The other four are in the draw of seed 1, which every whole sign-off run
makes. With the DRC folder of the whole sign-off ``signoff-1.1`` (seed 1,
passed with 0 violations), all 12 were checked::

    /var/cache/gtu-rec/signoff/gtu/drc: 76 windows, 4 touched: 13_1 14_2 15_2 17_1
    /var/cache/gtu-eco/drc/seed2/drc: 76 windows, 4 touched: 13_2 17_2 18_1 19_1
    /var/cache/gtu-eco/drc/seed5/drc: 76 windows, 3 touched: 14_1 16_2 19_1
    /var/cache/gtu-eco/drc/seed10/drc: 76 windows, 2 touched: 15_1 19_0
    touched windows checked: 12 of 12

The windows that release 1.0's fifteen draws left unchecked (43) were not
drawn again on the 1.1 layout. None of them holds a wire that the ECO
changed.
