SRAM clock offset
=================

The 32 SRAM clock pins must sit about 30 ps before the mean arrival at the
core_clk registers, and within the 80 ps skew limit together with them. The
tree is built without them, and the clock tree step then hangs their clock
gates on the register tree. Five ways of hanging them were run on the trial
netlist, each to GDS; figures are the flow's, on the extracted layout at the
slow corner.

======== ====================================== ======== ======== ========= ========
Run      SRAM gates hung by                     offset   SRAM     skew, all hold
                                                         spread   sinks     buffers
======== ====================================== ======== ======== ========= ========
route1   each on the tree net nearest in        -40.9 ps 50.2 ps  87.5 ps   3.0 %
         arrival
route2   as route1, with a delay cell sized     -27.7 ps 35.3 ps  64.6 ps   3.0 %
         from six (BUFx2 to HB4xp67)
route3   a tap buffer each, at the tree net's   -28.0 ps 81.1 ps  86.7 ps   2.9 %
         nearest pin
route4   as route3, SDC read before hanging     -40.4 ps 31.7 ps  76.6 ps   3.1 %
route5   as route4, two taps a net at most      +45.9 ps 138.9 ps 138.9 ps  4.5 %
route6   one tap, a buffer a column of banks,   -23.4 ps 7.9 ps   46.4 ps   3.1 %
         a delay cell a gate
======== ====================================== ======== ======== ========= ========

In route1 to route5 each gate hung on a tree net of its own choice, and the
nets with the right arrival were the upper ones (``clknet_0_core_clk``,
``clknet_1_0__f_core_clk``). Thirty-two loads and their wires on those nets
slowed every register below them: the register mean moved from 263.5 ps
before hanging to 288 to 301 ps after, so the gates were aimed at a target
that moved, and insertion reached 356 ps in route4. Limiting the taps a net
(route5) sent most gates to leaf nets, which were too late, and the extra
hold repair on the SRAM inputs shows in the hold buffers.

Route6 gives the SRAMs one branch: a BUFx12f tap on the tree net, a BUFx8 for
each column of eight gates, and a delay cell sized for each gate. The
register tree sees one load, so its mean stayed at 268 ps. After the first
round the SRAM pins were within 2 ps of their target::

    [INFO FLW-0976] round 0: tap on clknet_0_core_clk, worst SRAM pin 1.9 ps off, ladder middle 20.3 ps off

After routing and extraction the offset came out at -23.4 ps (SS) and
-26.3 ps (FF), 5 to 8 ps closer to the mean than at the clock tree step
(-30.9 and -30.2 ps). The tree step now aims 36 ps early so that the routed
layout lands near 30.

The branch leaves the register tree at its root net, so the SRAM and
register clocks share little path, and on-chip variation counts against the
SRAM input and output paths. Sign-off timing of the routed layout is the
judge of that; see the later runs.
