SRAM clock offset at the fast corner
====================================

Route11 put the SRAM clock pins 30.2 ps before the register mean at SS and
27.3 ps at FF. The clock tree step aims at SS only. Between the tree step and
the routed layout the offset shrinks by 7.3 ps at SS (from 37.5) and by 3.7 ps
at FF (from 31.0), so both would land near 30 if the tree step left about
37.5 ps at SS and 33.5 ps at FF, a difference of 4 ps where it now has 6.5.

The tree of the grtfix base run (the same as route11's) was timed at both
corners with every delay cell, and then every column buffer, of the SRAM
branch swapped to one size. The figures are on placement estimates:

================================== ========== ========== ==========
SRAM branch                        offset SS  offset FF  difference
================================== ========== ========== ==========
as built (BUFx2 and BUFx4 delays)  -37.5 ps   -31.0 ps   6.5 ps
all delay cells BUFx2              -40.0 ps   -32.7 ps   7.3 ps
all delay cells BUFx4              -35.5 ps   -29.5 ps   6.0 ps
all delay cells HB1xp67            -28.0 ps   -27.3 ps   0.7 ps
column buffers BUFx12f             -47.5 ps   -35.1 ps   12.4 ps
column buffers BUFx16f             -45.4 ps   -33.0 ps   12.4 ps
column buffers BUFx4               -24.4 ps   -26.0 ps   -1.6 ps
================================== ========== ========== ==========

Weak cells on heavy loads slow down more at SS than the tree's buffers do,
so they narrow the difference, and strong column buffers widen it. The
branch has no room to use them: its tap already sits on the root net
(``clknet_0_core_clk``), and the tree step's log shows the middle of the
delay ladder 24 ps later than wanted, so the fastest delay cells are in use.
A slower branch would need a tap ahead of the root buffer, on the clock
port's net, which ``flow/cts_sram_clock.tcl`` does not offer now. With the
tap there, HB delay cells could make up the time, and the difference would
move towards the 4 ps needed. That change was not made.

Not checked: any of these sizes through routing.

Outcome: the flow was not changed; the FF offset of -27.3 ps stays listed.
