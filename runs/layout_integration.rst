Layout with spare cells, on-track strap vias and re-ordered chains
==================================================================

Three changes were made side by side on separate copies of the flow and
then joined on the main build: spare cells after global placement (Floorplan,
power grid and scan, section Spare cells), the M2 to M5 strap vias on the M3
and M4 tracks (Strap vias at the second pair's pin edge), and scan chains re-ordered
by clock-tree leaf after the tree is built (Hold buffers by path class). Each run
went from synthesis to GDS at 8 threads in three to four minutes.

``layout-int1`` had the spare cells and the strap vias. ``layout-int2`` added
the chain re-order on the placement of ``layout-int1``, since the re-order
runs in the clock-tree step. Sign-off was run on ``layout-int2`` with
``--only slack,electrical,drc,lvs,antenna,placement``::

    PASS  placement    4 of 4 items passed, 27 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  slack        42 of 42 items passed, 329 s
    PASS  drc          3 of 3 items passed, 728 s
    figures: die_area_um2=35869 core_area_um2=35006 cell_area_um2=16068 period_ns=1 setup_slack_ns=0.055293 hold_slack_ns=0.012928

====================================== ============== ============== ==============
Figure                                 layout-route11 layout-int1    layout-int2
====================================== ============== ============== ==============
global route overflow (gcell edges)    129            22             107
flow's setup slack after extraction    +21.6 ps       +58.2 ps       +47.2 ps
sign-off setup slack, SS               +72.0 ps       not run        +55.3 ps
sign-off hold slack, FF                +8.5 ps        not run        +12.9 ps
hold buffers                           14,483         15,495         12,813
router DRC after detailed routing      0              0              0
====================================== ============== ============== ==============

The clock report of the hand-off of ``layout-int2`` gives 69.1 ps of skew
and 332.7 ps of insertion delay at SS over all ``core_clk`` sinks, in both
modes, against 70.2 ps and 316.0 ps on ``layout-route11``. The core flops now
spread over 61.0 ps where they spread over 42.3 ps, and the latest flop is
16.7 ps later. That was not traced to one of the three changes. The SRAM
pins lie 26.4 ps (SS) and 27.1 ps (FF) before the core flops' mean.

The overflow rose from 22 to 107 edges between the two runs, on the same
column at bank 3's pin edge (66 of the 107 edges at x = 152.76 and
153.33 um). Only the clock-tree step and the repairs after it differ, so this
column moves by tens of edges with the repair, as the earlier attempts
already showed. Detailed routing was clean in both.

Not run on these two layouts: the whole sign-off and the project's own
checks, which the clean run of the release does.
