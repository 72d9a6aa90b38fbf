Clock slew across an SRAM pair
==============================

The first whole sign-off of the joined layout (run ``signoff-release``,
``make signoff`` on a clean checkout of commit c93c6c8, which rebuilt
``layout-int2`` bit for bit) passed every check but one::

    FAIL  clocks       14 of 16 items passed, 2443 s
      slew/func/TT   60.443 ps (at most 60), g_bank[3].u_bank.write_bits[23]$_DFFE_PP_/CLK; 4 of 17748 pins over
    SIGNOFF FAIL gtu (not signed off): 29 passed; failed: clocks

The own checks of the same run passed but for the scan shift simulation,
whose chain script counted the 28 spare flops as scan flops on no chain.
The script now leaves ``spare_`` flops out and fails if one is on a chain.
The other own figures of that run were 69.1 ps of skew and 332.7 ps of
insertion at SS, 4.98% hold buffers, 1.3% SLVT and +275.3 ps on the
sequencer's state loop.

Cause
-----

The four pins hang on ``clknet_leaf_164_core_clk``, a leaf of 64 sinks
whose BUFx12f sits east of the bank 3 and 4 SRAM pair at x = 174 um. Seven of
its sinks lie west of the pair at x = 147 um, so the leaf's wire crosses the
pair and comes back. Sixteen other leaves cross an SRAM in the same way, but
with shorter wires or fewer far sinks. To judge fixes quickly, the slew at every
register clock pin at TT was read with the flow's own extraction, in a
one-off timing session that was not committed. It read 61.9 ps where sign-off
read 60.4 ps, so it errs on the safe side by about 1.5 ps.

Attempts
--------

================================================= ============ ============= ==========================
Variant                                           worst TT     own skew, SS  outcome
                                                  slew (own)
================================================= ============ ============= ==========================
``layout-int2``, as signed off above              61.9 ps      69.1 ps       sign-off clocks FAIL
``layout-int3``: BUFx16f on the 28 crossing       55.9 ps      88.6 ps       own skew MISS, dropped
leaves, in the clock tree step
``layout-int5``: BUFx16f on the 5 full crossing   60.8 ps      not run       too little, dropped
leaves, after routing
``layout-int6``: as int5 with BUFx24              62.9 ps      not run       worse, dropped
``layout-int7``: far sinks moved to the nearest   57.8 ps      69.1 ps       adopted
leaf on their side, after routing
================================================= ============ ============= ==========================

Resizing in the clock tree step changed every later step. The SRAM branch's
offset went from 26.4 ps to 40.7 ps early at SS, and the skew over all
``core_clk`` sinks rose past the specification's 80 ps. After routing, a
larger leaf buffer barely helped and BUFx24 made it worse. The far sinks sit
behind the wire, and the larger input pin slowed the parent net. So the fix
moves the far sinks instead.

``flow/route_repair_clock.tcl`` runs right after detailed routing and ahead
of the routed repair. For every leaf and every SRAM, it takes the sinks
across the SRAM from the leaf buffer within the SRAM's rows. If there are at
most ``CLOCK_LEAF_MOVE`` (16) of them, it moves them to the nearest leaf of
the same parent net on their side. It then routes the changed leaf nets
again on the clock layers. On ``layout-int7`` it moved 100 sinks and changed
59 leaf nets, and detailed routing ended with no violation. The tree's
insertion delay and skew did not move (332.6 ps and 69.1 ps at SS in both
modes, clock report of its hand-off), because each far sink joins a leaf of
the same parent.

Sign-off on ``layout-int7`` with ``--only slack,clocks,electrical,routing,drc,lvs``::

    PASS  lvs          7 of 7 items passed, 194 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        42 of 42 items passed, 417 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  routing      6 of 6 items passed, 987 s
    PASS  clocks       16 of 16 items passed, 2658 s
      slew/func/TT   55.891 ps (at most 60), g_bank[3].u_bank.write_bits[23]$_DFFE_PP_/CLK; 0 of 17748 pins over
    figures: wire_length_um=1.0436e+06 period_ns=1 setup_slack_ns=0.055293 hold_slack_ns=0.011995

Not checked here: the whole sign-off and the own checks, which the clean
runs that follow do on this layout.
