Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a clean checkout of commit a761602 (8 threads
for the flow, ``-j 6`` for the sign-off command). It rebuilt synthesis,
floorplan, placement, clock tree, routing and GDS, then ran the whole
sign-off command with ``--record`` and the project's own checks. The flow
took about 5 minutes and the sign-off command 47 minutes.

The sign-off command gave ``SIGNOFF PASS gtu: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Some lines of its
report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      26 of 30 caught (all), 18 of 20 (control)
    PASS  coverage     lines 99.3 %, branches 98.2 %
    PASS  slack        42 of 42 items passed
    PASS  clocks       port skew 19.3 ps (core_clk), clock slew 43.8 ps at TT
    PASS  ir           VDD 1.356 % (8.54 mV at g_bank[9] SRAM), VSS 1.127 %
    PASS  power        69.61 mW on the workload, func, SS
    PASS  drc          0 violations (43,974 stock markers not judged)
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS gtu

==================================== =========================
Figure                               Value
==================================== =========================
setup WNS, worst mode and corner     +72.0 ps
hold WNS, worst mode and corner      +8.5 ps
sign-off clock skew / latency        41.3 ps / 268 ps
static IR drop, VDD / VSS            1.36 % / 1.13 %
power on the workload, SS            69.6 mW (43.3 mW SRAMs)
placed cells / logic cells           111,099 / 87,040
standard-cell area, utilization      15,955 um2, 58.9 %
die                                  267.84 x 133.92 um
==================================== =========================

The own checks then passed the four-state reset simulation (RTL,
synthesized and routed netlists), the scan flush through all 20 chains,
the clock report (core_clk 71.7 ps of skew over 16,357 flops and SRAM pins,
320.4 ps of insertion, SRAM pins 36.1 ps before the flops' mean, all at SS
in ``func``), the SLVT share (2.3 %), hold-buffer area (5.79 %) and the
outline (53.00 % at the floorplan, 2.0000:1, unchanged). The M7 check
missed only because ``make signoff`` had not built the abstract it reads;
after ``make handoff`` in the same checkout it passed, so ``make signoff``
now builds the hand-off views first.

Open after this run: global routing still ends with 129 overflowing gcell
edges (detailed routing is clean), the SRAM offset is 27.3 ps at FF
against the planned 30, and the release latency of 16 clocks with 8 lanes
meets its limit with no margin. Four mutants survive, three of them in
logic that 8 lanes never reach (sorter and bank-select entries 8 to 15) or
that a 32 ns reset hides. The timing models cover ``func`` mode only.

Second run
----------

A second ``make signoff`` on a clean checkout of commit e85e18c, which builds
the hand-off views before the checks, gave the same sign-off figures and
``SIGNOFF PASS``, and this time every own check passed in the same run,
the M7 check included (abstract free of the reserved bands). The recorded
figures in the sign-off table were identical.
