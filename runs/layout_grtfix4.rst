Strap vias at the second pair's pin edge
========================================

The global-route overflow of route11 sits on the gcell column just east of
bank 3's pin edge (x = 152.776 um), over the north band and, less, over banks
3 and 11. Before a fourth setting was tried, what sets that column apart was
looked for. The clock-tree database of the reference run was loaded and routed
again with the flow's settings (the same 135 edges in the first route, to the
track), and the wires that cross each vertical gcell edge on M2, M4 and M6
were counted from the route guides. The router's own capacity per gcell comes from
its congestion reports.

Cause
-----

Two things meet on that column. The first is demand. The bank logic is not
held in the channels: the placer spread it along the north band from
x = 120 to 260 um (the north-band cells of banks 0 to 2 and 8 to 10 have a
median x of 200 to 254 um, far east of their SRAMs), and the drivers of the
broadcast to the banks sit west of the field. The east-west flow through the
north band therefore peaks at the eastern end of the second channel, which
is bank 3's pin edge. Nets crossing the north band at each pin edge
(layout-grtfix-base):

====== ============ ========== ============================
Bank   Pin edge     Side       Nets crossing the north band
====== ============ ========== ============================
0      96.056 um    east (MY)  610
1      116.056 um   west (R0)  734
2      132.776 um   east (MY)  973
3      152.776 um   west (R0)  1,211
4      169.496 um   east (MY)  945
5      189.496 um   west (R0)  423
6      206.216 um   east (MY)  466
7      226.216 um   west (R0)  448
====== ============ ========== ============================

Of the 1,211 nets at bank 3's edge, 878 have every pin in the north band,
428 are broadcasts to the logic of several banks, 37 reach SRAM write or
address pins, 3 carry read data and 1 is a clock net. The SRAM pins
themselves are not the load.

The second is capacity. The core grid's M5 straps are a VDD and VSS pair
every 5.4 um, joined to the M1 and M2 rails through M3 and M4 at every rail.
The rails lie at 0.27 um steps, which are off the 0.048 um M4 track grid, so
pdngen put each 24 nm M4 pad between two tracks, where it blocks both::

    VDD via VIA45_1_2_58_58
       M4 x 153.620-153.724 y 119.058-119.082      (M4 tracks at y 119.052 and 119.100)

Across a strap pair that is four of about 11 M4 tracks in every 0.54 um.
Near bank 3 the pair runs at x = 153.42 to 153.73 um, wholly inside the gcell
column from 153.33 to 153.90 um, so both edges of that column lose the
tracks. In the north band the router gives those edges 23 or 24 tracks a
gcell, against 26 on the edges beside them (congestion reports of route11).
The guides show the same pinch, and the demand that meets it, summed over
the 53 gcell rows of the north band:

============== ====== ====== ====== =======
Edge x (um)    M2     M4     M6     total
============== ====== ====== ====== =======
148.20 strap   456    330    328    1,114
152.76         439    460    319    1,218
153.33 strap   474    392    350    1,216
153.90 strap   470    392    350    1,212
154.47         430    456    330    1,216
159.03 strap   444    327    338    1,109
============== ====== ====== ====== =======

At about 23 wires a row the flow there is right at the pinched capacity, and
below the 26 of a plain column. Every pin edge has a strap column within
2.6 um, so the straps alone do not single out bank 3. At the other edges the
flow is 423 to 973 nets, well below capacity with or without the pinch.

The other candidates were checked too. The SRAM clock branch puts its column
buffer at the middle of each channel (x = 142.9 um, y = 82.1 um in the second
one) and its delay cells beside the gates, the same in every channel, and only
one clock net crosses the column in the north band. Halos, row cuts and tap
columns are alike for all pairs. Bank 3's pin edge lies 16 nm inside a gcell,
closer than any other bank (0.2 to 0.54 um), which may explain the few edges
over the SRAM, but shifting the whole field 0.432 um west made things worse
(table below).

Experiments on the reference placement
--------------------------------------

Each variant rebuilt the grid on the clock-tree database of
layout-grtfix-base and ran the first global route only, without repair:

======================================= =========================
Variant                                 overflow after 30 rounds
======================================= =========================
as built                                135 edges
M2 to M5 vias on the M3 and M4 tracks   12
M5 straps 0.285 um east                 115
M5 straps half a pitch (2.7 um) east    64
on-track vias, straps 0.285 um east     69
on-track vias, straps 2.7 um east       24
on-track vias, field 0.432 um west      50
======================================= =========================

With the placement held, on-track vias alone took away nine tenths of the
overflow, and the M4 crossings at 153.33 and 153.90 um rose from 392 to 413
and 414.
Moving the straps only moves the pinch to another column inside the same
peak, which is about 10 um wide.

Fix
---

``flow/pdn.tcl`` now gives the M2 to M5 connection ``-ongrid {M3 M4}``, so
that every intermediate pad sits on a track and blocks only that one. The
straps and their pitch are unchanged, and the floorplan's grid check still
finds every VDD and VSS shape connected. The flow ran from floorplan to
global route on four threads with the netlist of route11 (layout-grtfix-ongrid):

=============================== ==================== ====================
Figure                          layout-grtfix-base   layout-grtfix-ongrid
=============================== ==================== ====================
overflow, first route (edges)   135                  6
overflow after repair (edges)   129                  4
setup WNS, SS, placed           +72.3 ps             +82.9 ps
setup WNS, SS, tree step repair +32.0 ps             +29.0 ps
setup WNS, SS, global route     +51.1 ps             +23.4 ps
hold WNS, global route          +20.0 ps             +20.0 ps
cell area after repair (um2)    15,954               15,948
design area (um2)               20,603               20,596
=============================== ==================== ====================

Four edges remain, one track each, all on the same column: two in the north
band (capacity 25, usage 26) and two over bank 3, where M6 is the only
horizontal layer (capacity 8, usage 9). ``make check-floorplan`` passed.

Setup at global route came out 28 ps below the base run. The new grid moved
the placement, and the worst path is a sorter broadcast that the repair left
on a weak inverter::

    Startpoint: u_sorter.stage_payload[5][0][4]$_DFF_P_
    Endpoint: g_bank[12].u_bank.write_bits[23]$_DFFE_PP_
         1   32.9  421.7  188.7  876.2 ^ rebuffer5815/Y (INVx1_ASAP7_75t_L)

The repair after global route resized 2,794 cells and added no buffer here,
where the base run added 332. A single placement cannot say how much
of the loss is the scatter between placements (40 ps in the earlier
attempts) and how much the grid.

Not checked
-----------

Detailed routing, sign-off and the static IR drop with the new via stacks
were not run, since neither target was met: 4 edges remain and setup at
global route is below the base run. The effect of the on-track vias over
more than one placement was not measured either.

Outcome: the on-track vias stay in ``flow/pdn.tcl``, because they remove the
capacity pinch behind the overflow. The remaining overflow and the setup at
global route stay open misses until a routed run and a sign-off run have
judged this grid.
