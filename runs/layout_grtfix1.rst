Global route overflow over the field's middle
=============================================

Route11 left global routing with one track of overflow on 129 gcell edges.
It was repeated on four threads (grtfix base), with the same figures to the
track. Its final congestion report::

    [INFO GRT-9010] 129 gcell edges exceed the adjusted capacity by 129 tracks; all have free tracks.

Of the 111 gcells in the report, 100 are horizontal, and 87 lie in the two
gcell columns from x = 152.76 to 153.90 um. That is the western (pin) edge of
bank 3, the eastern bank of the second pair, and of bank 11 below it. Only 16
of them are over the SRAMs, where M6 alone gives 6 to 9 tracks a gcell. The
other 71 run up the band north of the field, from y = 100.9 um to the top of
the core, at 23 to 24 tracks a gcell::

    violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (152.7600, 114.0000) - (153.3300, 114.5700) on Layer -

The north band is where the east-west wires of the field's middle pass. The
route guides give 1,403 nets crossing x = 153.1 um in that band, against
1,207 at x = 140 and 1,258 at x = 160. The placer had filled the band east of
x = 120 um with the logic of both bank rows (banks 8 to 15 included), since
the channels hold only part of it and control logic took the south band. The
nets over the column are the broadcast to all 16 banks from the sorter and
bank select (about 200), the banks' own local nets, and the bank logic of the
north band. Over the SRAMs, about a fifth of the 1,168 nets across the same
line are read data, which run west on M6 to the release logic that the placer
put in the first pair's channel. The cell density in the column was 39 to
47 %, below the average, so it is the wires passing through, not the cells
there, that fill it.

M4 adjustment
-------------

In the first pass of the base run, M4 had 94 of the 136 overflowing edges.
The platform keeps a quarter of M4 for pin access, but M4 carries no cell
pins, only the SRAM pins and the landing pads of via stacks to M5. The
routing step now keeps 15 % of M4 (``flow/route_prepare.tcl``), on the
placement and clock tree of the base run:

================================ ========== ==========
Figure                           base       M4 at 15 %
================================ ========== ==========
overflow after repair (edges)    129        61
setup WNS, SS, placed            +72.3 ps   +72.3 ps
setup WNS, SS, clock tree        +33.5 ps   +33.5 ps
setup WNS, SS, global route      +51.1 ps   +29.7 ps
hold WNS, global route           +20.0 ps   +20.0 ps
================================ ========== ==========

The lower setup slack at global route comes from the repair on new routes,
since placement and tree are the same. What remains lies on the same column
(33 gcells in the north band at x = 152.8 and 153.3 um).

Also tried
----------

More rounds for the router (``-congestion_iterations 100`` for 30) changed
nothing: it stopped after 26 rounds in both cases, with the same 15 edges in
the first pass. M4 at 10 % gave 18 edges on the placement of grtfix2 where
15 % gave 6, and 22 where 15 % gave 29 on a placement with a wider blockage,
so that step is within the router's scatter and was not taken.

Not checked: detailed routing and sign-off, which wait for an overflow of 0.

Outcome: none of these settings was adopted. The best global route (6 edges)
cost too much placed and clock-tree slack, and none reached zero overflow, so
the flow keeps the earlier settings, whose detailed route closed with no
violation. The global-route overflow stays listed as an open miss.
