Release 1.2 power recovery
==========================

Release 1.2 lays out the 1.1 RTL again with a power plan. Its targets are at
most 65.9 mW on the sign-off workload at SS (5% below release 1.1's
69.36 mW), leakage at SS at most half of 1.1's 3.54 mW, and at most 6,400
hold buffers, with every other target still met. The breakdown of release
1.1 (run record "Power breakdown of release 1.1") ranked the parts by what
they draw at SS, and the work followed that order:

==================================== ======= ============================================
Part                                 mW      Lever
==================================== ======= ============================================
SRAM banks, specification estimate   24.00   none in the layout
SRAM clock pins                      17.17   none: already gated to reads and writes
flop clock pins                      13.53   clock gates on register enables
combinational logic                  5.49    RVT and smaller cells
clock tree buffers and inverters     5.29    tree kept, for skew and insertion
LVT leakage of the standard cells    1.36    RVT
hold buffers                         0.19    hold margin and scan order
==================================== ======= ============================================

The leakage target cannot be met by the layout. Of 1.1's 3.54 mW of leakage,
2.06 mW is the SRAM view's own (128.9 uW a bank), which no layout changes,
and half of 3.54 mW is 1.77 mW. Only the standard cells' part (1.47 mW) is
within reach of the levers.

Runs
----

Each run laid out the design from the floorplan on 8 threads and took 10 to
12 minutes to GDS. Sign-off figures come from ``signoff run --only`` on the
run's layout; the clock figures come from the own clock report on the
hand-off's parasitics, which equal sign-off's.

``layout-1.2-vt``: the 1.1 netlist, with RVT among the libraries, power
recovery after the tree's repair with 10 ps of setup in hand, hold margin
8 ps, and the scan chains ordered by clock arrival. The floorplan's own
repair already moved 78,192 cells to RVT, since paths without wires have
slack to spare. Global routing then read -27.3 ps, and repair on the routed
layout brought the flow's setup back to +26.2 ps. Sign-off: 67.25 mW,
setup +33.3 ps, hold +7.9 ps, 1,945 hold buffers. Leakage fell to
3.07 mW, of which the standard cells drew 1.00 mW: SLVT 0.62, LVT 0.24 and
RVT 0.14 mW. Setup repair had put 6,581 cells on SLVT (6.4%), against 1,472
in 1.1, and each of them leaks about ten times an LVT cell. The flops' clock
pins, 13.43 mW, were almost untouched, so this lever alone misses the power
target by 1.35 mW.

``layout-1.2-gates``: synthesis turns every register enable of eight bits
or more into an ICGx1 gate (859 gates, 6,723 bits, 448 of them keeping their
multiplexer as well), and the scan step opens the gates on ``scan_en``. The
netlist fell from 88,376 to 78,720 cells, and the equivalence check proved it equal to the
RTL. Sign-off: 62.44 mW. The core flops' clock skew came to 87.0 ps at SS,
over the 80 ps limit. Two gated branches in the SRAM channels reached their
registers 38.5 and 21.4 ps later than the tree had planned: the routed
clean-up of ``flow/route_repair_clock.tcl`` had moved their gates, as sinks
across an SRAM, to another leaf, which put a leaf buffer and the gate behind
a second leaf. The router's own clock repair on the routed layout
(``repair_clock_tree``) took its measure of the skew from 105.3 to 96.7 ps
only, and was dropped.

``layout-1.2-nobank``: the same gates without the SRAM banks' write
registers. The tree came out about 12 ps faster, too fast for the SRAM
branch: even on the root net the SRAM pins came 5.6 ps after the register
mean instead of 30 ps before it, and hold repair put in 4,079 buffers,
mostly in front of the SRAM inputs. Dropped.

``layout-1.2-leaf``: all gates, and ``flow/route_repair_clock.tcl`` moves
register clock pins only. Own clock report: skew 76.8 ps, insertion 319.8
ps, SRAM pins 36.3 ps before the register mean. The tree now gives the SRAM
branch the offset it aims at, without the 6 ps that routing used to take
back, so the aim went from 36 to 30 ps. Sign-off missed hold by 0.56 ps at SS
on one path, ``scan_in[12]`` to ``g_link[11].u_ingress.port_word[51]``'s
scan input, which the flow's extraction read at +8.85 ps: sign-off reads
the scan input ports' paths 9.4 ps worse, against 3.6 ps on the worst
internal path of 1.1. The routed repair's margin went to 12 ps.

``layout-1.2-outline``: the configuration of ``layout-1.2-leaf`` with the
SRAM aim of 30 ps and a routed hold margin of 12 ps, started as the whole
sign-off. Its abstract came out 262.98 x 131.49 um, against the locked
267.84 x 133.92 um, and the new pin comparison found 1,280 of 1,282 pins
moved, so the run was stopped. The floorplan script had sized the core for
53% of the netlist at hand, and gating had taken 804 um2 of multiplexers out
of it at synthesis. All the gated layouts above had that smaller die. The
floorplan now sets the locked outline for every netlist and reports the
utilization in it. With every enable gated that is 51.1%, more than the one
point under 53% that the floorplan checks allow.

By the gated run's workload, the ingress buffer entries gave 2.52 mW of the
flops' clock pin savings, on 3,072 of the 6,723 gated bits, and the next
groups far less per bit (SRAM write bits 0.60 mW on 1,024, entry times
0.37 mW on 640). Gating the entries alone takes 337 um2 out at synthesis
(16,851 against 17,188 um2), and gating the next three groups as well
511 um2 (51.5% in the outline). The gates stay on the entries.

``layout-1.2-entries``: the 384 gates on the ingress buffer entries, in the
locked outline at 52.19%. The flow read +29.5 ps of setup and +14.4 ps of
hold, with 3,220 hold buffers and 4 gcell edges over capacity. But the pin
placer had put 386 of the 1,280 signal pins elsewhere than release 1.1, which
the chip's abstract does not allow, so every signal pin is now placed from
1.1's abstract (``flow/pins_locked.tcl``).

``layout-1.2-pins``: with the pins locked, the routed clean-up of clock
leaves moved 119 sinks across the SRAMs and gave one leaf 86 of them, so
bank 11's write registers came 25 ps after the rest, and the flow read
73.1 ps of skew over flops and SRAM pins. A leaf now takes moved sinks only
while it keeps at most 64 (``CLOCK_LEAF_SINKS``), and the same layout read
59.4 ps.

``signoff-1.2a``: the whole sign-off of that layout, after the scan inputs'
hold had missed once more in a first whole run (-6.6 ps at FF on
``scan_in[1]`` into a gated ingress register, where the routed flow read
+12.1 ps; the flow's constraints now take those inputs 20 ps earlier). Every
check passed but ``clocks``: 14 write registers of bank 11 had 94.2 ps of
clock slew at TT, over the 60 ps limit, since the capped clean-up had left
them across their SRAM pair from their leaf. Power was 64.54 mW by the
instance table of its power check (40.54 mW and the 24 mW estimate), with
3.05 mW of leakage. The run was stopped before its fault and record checks.

``layout-1.2-fallback``: far sinks sent to the emptiest far-side leaf, or
to the nearest even when full. Both put 48 register clock pins over 60 ps at
TT (78.1 ps worst, OpenSTA on the hand-off's TT SPEF), so the clean-up went
back to the cap alone.

``layout-1.2``: the first 1.2 layout, signed off as ``signoff-1.2``. Once the tree stands, the
registers across a macro from their leaf buffer get a copy of that buffer on
the same parent net (``flow/clock_split_leaves.tcl``): 170 registers, 40 new
leaves, and the routed clean-up moves none. The worst register clock slew
at TT fell to 48.7 ps with none over 60, and the flow read +40.4 ps of setup,
+12.1 ps of hold, 1,517 hold buffers and 48.0 ps of skew over flops and SRAM
pins. Global routing left 511 gcell edges over their adjusted capacity, all
with free tracks; detailed routing closed. Its figures are those of the whole
sign-off ``signoff-1.2`` below.

Second 1.2 layout: link-input hold and threshold voltage
--------------------------------------------------------

The layout of ``signoff-1.2``, whose first release run
(``release-1.2-try``, below) failed on disk space, left two things that the
chip would see: 0.7 ps of hold at FF on the link inputs (-0.1 ps in the hand-off's
FF session), and 7,519 SLVT cells, which drew 0.66 mW of the standard cells'
1.08 mW of leakage although sign-off read +47.8 ps of setup. Each run below
starts from that layout's placement, which neither change touches.

``layout-1.2-links``: the flow's constraints take the link inputs' hold
12 ps earlier, since sign-off had read ``link2_data[47]`` 11.3 ps worse than
the routed flow. Sign-off (slack only) read +7.3 ps of hold at FF, now on
``link7_data[60]``, and +38.2 ps of setup at SS; the flow's own figures were
+32.0 and +12.1 ps. The hold buffers rose from 1,517 to 1,973. The input
paths' differences between the flow and sign-off are not the same for every
link (at least 16.8 ps on ``link7_data[60]``), since each side picks the
port budgets' reference register on its own arrivals.

``layout-1.2-vt30``: after the routed hold repair, ``flow/route_repair_vt.tcl``
moves each logic cell one Vt step up where its setup slack stays at 30 ps or
more, and its hold slack at the routed margin or no worse. A trial of the
script on that layout with sign-off's parasitics had given, at 20 and 30 ps,
2.51 and 2.53 mW of leakage by the router's own power report (3.10 before), so the
saving hardly depends on the margin. In the flow it moved 6,703 SLVT cells
to LVT and 10,889 LVT cells to RVT. Sign-off: 64.11 mW, 2.58 mW of leakage,
setup +26.3 ps at SS on a write-mask path of bank 11's SRAM, whose view is
an estimate, and hold +7.3 ps.

``layout-1.2-vt40``: the same at 40 ps moved 6,499 and 10,424 cells, and
sign-off read 64.14 mW, 2.60 mW of leakage and +33.7 ps of setup. But the
hand-off's SS timing session, whose timer reads outputs against the port
budgets' reference register tighter than sign-off, read the trigger word at
+2.2 ps (+38.9 ps on the first layout): the chip would time these outputs
against a model with almost no margin.

``layout-1.2-vt30d``: at 30 ps, judging each swap on a fresh extraction and on
the slack of the cells that drive its inputs as well. In the flow's session
the worst setup still fell from 32.2 to 27.7 ps, as in the runs above, so the
loss does not come from the working parasitics of the routed repair. Its
cause, a path below the margin that lost 4.5 ps although no check saw a
moved cell on it fall under the margin, was not found. The run was not
signed off, and the variant was dropped.

``layout-1.2-vtport``: the release configuration. At 40 ps, with the logic
between the ports and their registers kept at its Vt (24,227 cells, found by
fan-in from the outputs and fan-out from the inputs other than clocks), the
recovery moved 6,247 SLVT cells to LVT and 9,838 LVT cells to RVT, in about
two minutes of the route stage. Sign-off (slack and power only): 64.16 mW,
2.62 mW of leakage, +33.7 ps of setup at SS and +7.3 ps of hold at FF. The
hand-off's sessions read the trigger word at +40.1 ps of setup (SS) and the
link inputs at +3.8 ps of hold (FF). Its views were committed (927a857), and
its figures are those of the whole sign-off below.

Gains by lever
--------------

At global route the flow estimates power on the placed netlist with release
1.1's workload activity, one pin at a time, and the 24 mW SRAM estimate
added. The activity belongs to the 1.1 netlist, so the gated registers'
clock pins still toggle every cycle there, and the new gates and their
buffers only add clock power. The gates' gain shows only at sign-off, whose
workload runs on the new netlist.

============================ ============= =========== ============== =========
Layout                       Global route  Leakage at  Sign-off, SS   Hold
                             estimate (mW) GR (mW)     (mW)           buffers
============================ ============= =========== ============== =========
release 1.1                  70.0          3.54        69.36          12,813
``layout-1.2-vt``            67.0          2.93        67.25          1,945
``layout-1.2`` (with gates)  68.3          2.90        64.80          1,517
``layout-1.2-vtport``        (as above)    (as above)  64.16          1,973
============================ ============= =========== ============== =========

The routed layout's Vt recovery and the link inputs' margin act after global
routing, so ``layout-1.2-vtport`` has no figure of its own there; its
sign-off figure is that of ``signoff-1.2b``. The link inputs' margin alone
(``layout-1.2-links``) was judged on slack only, so the two changes' shares
of the 0.64 mW are not measured apart.

The global route figures for 1.2 come from the current flow on the 1.1
netlist (for the first lever) and from ``layout-1.2``; ``layout-1.2-vt``'s
sign-off figure is that of the first attempt above, whose routed hold margin
was 8 ps and SRAM aim 36 ps. ``layout-1.2``'s sign-off figure is the sum of
the instance table of ``signoff-1.2``'s power check and the 24 mW estimate.

Hold buffers by class
---------------------

By the classes of the run record "Hold buffers by path class", as the power
breakdown traces them:

================== ============= ============== =====================
Class              Release 1.1   ``layout-1.2`` ``layout-1.2-vtport``
================== ============= ============== =====================
scan shift         8,643         462            477
link input         122           3              68
SRAM read data     0             0              0
other functional   4,048         1,052          1,428
total              12,813        1,517          1,973
================== ============= ============== =====================

The link inputs' margin added 65 buffers to the link input class. The other
functional class grew by 376 and the scan class by 15 between the two
layouts, whose trees were repaired again from placement; that growth was not
traced further.

Power at SS
-----------

``scripts/power_breakdown.tcl`` at SS on ``layout-1.2`` with ``signoff-1.2``'s
workload, parasitics and figures (64.778 mW against sign-off's 64.798 mW,
-0.03%; internal, switching and leakage within 0.23%), and on
``layout-1.2-vtport`` with ``signoff-1.2b``'s (run ``power-1.2b``: 64.143 mW
against 64.162 mW, -0.03%; internal, switching and leakage within 0.22%),
beside release 1.1's (run ``power-1.1``), in mW:

===================================== ============= ============== =====================
Group                                 Release 1.1   ``layout-1.2`` ``layout-1.2-vtport``
===================================== ============= ============== =====================
clock tree buffers and inverters      5.293         5.143          5.143
clock gates                           0.145         0.438          0.439
flop clock pins                       13.534        9.815          9.815
SRAM clock pins                       17.172        17.172         17.172
registers, past the clock pin         1.350         1.054          1.059
combinational logic                   5.491         4.965          4.316
hold buffers                          0.187         0.023          0.031
SRAM macros, Liberty, past the clock  2.150         2.150          2.150
spare cells                           0.019         0.018          0.018
SRAM banks, specification             24.000        24.000         24.000
total                                 69.342        64.778         64.143
===================================== ============= ============== =====================

On ``layout-1.2``, the flops' clock pins gave 3.72 mW, the logic 0.53 mW, the
hold buffers 0.16 mW and the registers past their clock pins 0.30 mW, of
which 0.27 mW is leakage; the gates cost 0.29 mW. On ``layout-1.2-vtport``
the logic drew 0.65 mW less again, from the Vt recovery; the clock network
is unchanged.

Leakage at SS by threshold voltage on ``layout-1.2-vtport`` (run
``power-1.2b``):

=================== ====== ======
Cells               Count  mW
=================== ====== ======
RVT standard cells  84,518 0.156
LVT standard cells  12,549 0.253
SLVT standard cells 1,492  0.146
SRAM macros         16     2.062
total                      2.617
=================== ====== ======

The LVT cells left are the flops that setup needs, the clock network, the
spare cells and the logic between the ports and their registers; as RVT
they would save 0.22 mW by Liberty's mean state leakage.

Power at TT
-----------

``make power-breakdown``'s TT pass on ``layout-1.2`` with ``signoff-1.2``'s
workload and parasitics, and on ``layout-1.2-vtport`` with ``signoff-1.2b``'s
(mW):

===================================== ============= ============== =====================
Group                                 Release 1.1   ``layout-1.2`` ``layout-1.2-vtport``
===================================== ============= ============== =====================
clock tree buffers and inverters      6.714         6.438          6.438
clock gates                           0.165         0.495          0.496
flop clock pins                       16.373        12.347         12.347
SRAM clock pins                       17.172        17.172         17.172
registers, past the clock pin         1.203         1.160          1.166
combinational logic                   5.612         5.247          5.093
hold buffers                          0.178         0.027          0.038
SRAM macros, Liberty, past the clock  2.150         2.150          2.150
spare cells                           0.003         0.002          0.002
SRAM banks, specification             24.000        24.000         24.000
total                                 73.571        69.038         68.901
===================================== ============= ============== =====================

The 384 new gates cost 0.33 mW of their own and took 4.0 mW off the flops'
clock pins.

Sign-off of the first 1.2 layout
--------------------------------

Run ``signoff-1.2`` ran ``make signoff`` in a worktree of the project with an
empty home, on the build of commit 040a760 (an empty ``build/`` started at
f8bc3de, and the later commits' stages were rebuilt from the clock tree on).
The sign-off command ended in SIGNOFF PASS with 30 checks passed and wrote
``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS gtu: 30 passed; not applicable: frozen, antenna, levels, record

============================== ==================== ====================
Figure                         ``signoff-1.2``      ``release-1.1``
============================== ==================== ====================
power on the workload at SS    64.80 mW             69.36 mW
internal, switching, leakage   30.71, 6.94, 3.15 mW 34.34, 7.48, 3.54 mW
sign-off's clock group         5.58 mW              5.44 mW
sign-off's sequential group    10.87 mW             14.89 mW
sign-off's combinational group 5.01 mW              5.70 mW
setup slack, worst (SS)        +47.8 ps             +55.3 ps
hold slack, worst              +0.7 ps (FF)         +12.0 ps (SS)
clock slew at TT, worst        48.7 ps              55.9 ps
static IR drop, VDD and VSS    1.34 %, 1.15 %       1.42 %, 1.22 %
synthesis cells, placed cells  84,563, 98,504       88,376, 112,302
cell area                      15,066.9 um2         16,067.5 um2
wire length                    1,079,484 um         1,043,917 um
hold buffers, area share       1,517, 0.60 %        12,813, 4.98 %
SLVT share                     7.8 %                1.3 %
============================== ==================== ====================

The power target (65.9 mW) is met by 1.10 mW and the hold-buffer target
(6,400) by 4,883 buffers. The leakage target (1.77 mW) is missed: 2.06 mW is
the SRAM view's own, and the standard cells leak 1.08 mW (1.47 mW in 1.1),
0.66 mW of it in the 7,519 SLVT cells that setup repair chose. Three layouts
with the levers tried here gave 3.07 (``layout-1.2-vt``), 3.05
(``signoff-1.2a``) and 3.15 mW; none can go under the SRAM's 2.06 mW.

The worst hold is 0.7 ps at FF on ``link2_data[47]`` into its port register.
The flow read the link inputs about 11 ps better than sign-off, as it had the
scan inputs, and repaired them to its 12 ps; taking them earlier in the
flow's constraints is the fix for the next layout.

Own checks
~~~~~~~~~~

After the sign-off command the same ``make signoff`` ran the project's own
checks::

    reset_unknown_outputs: passed (reset_unknown_layout, reset_unknown_outputs,
                                   reset_unknown_rtl, reset_unknown_synth)
    scan_shift: passed (scan_order, scan_shift)
    clock_report: passed (clock_arrivals, clock_groups, clock_insertion_core,
                          clock_report, clock_skew_core, clock_sram_pins)

    timing_paths: passed (state_loop_single_cycle, timing_paths, timing_paths_found)
    vt_share: passed (slvt_share, vt_share)
    hold_buffers: passed (hold_buffer_area, hold_buffer_count, hold_buffers)
    m7_use: passed (m7_abstract_free, m7_reserved_share, m7_signal_wires, m7_use)
    outline: passed (floorplan_utilization, outline, outline_aspect, outline_unchanged)

The scan shift simulation clocks every chain through the new clock gates,
which ``scan_en`` opens. Their figures::

    PASS slvt_share 7.8% of 96908 cells, limit 28%
    PASS hold_buffer_area 0.60% of standard-cell area (1517 buffers, 90.2 of 14912.2 um2), limit below 10%
    PASS hold_buffer_count 1517 hold buffers, limit 6400
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 99399 routed nets on M7 inside the reservation, none allowed
    PASS floorplan_utilization 52.19% at the floorplan, target 53% within 1 point
    PASS outline_unchanged die 267.840 x 133.920 um at 0 0, floorplan 267.840 x 133.920 um at 0 0, rows unchanged

The pin comparison passed (1,282 pins equal to release 1.1's abstract in
direction, use and shapes) and missed on the copy with one pin moved, as it
must. The own checks' self-test failed in that ``make signoff``: its bad
SLVT layout turned only the LVT cells into SLVT, 23% of the 1.2 layout's
cells, under the 28% limit, so the bad input passed. The bad layout now turns
RVT cells into SLVT too (commit aaceb89), and ``make own-checks-selftest`` on
the same build then made all 13 bad inputs miss, as they must (100% SLVT,
9,517 hold buffers, a moved outline and the rest).

Sign-off with the release bars on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the record was committed (02e9c4b), the sign-off command ran once more
on the same build with ``--release`` and its own ``--out``, in the worktree
whose build inputs equal that commit's (its documents were older). It ended
in SIGNOFF PASS with 31 checks passed, ``record`` among them (17 of 17
figures as recorded). This is not the release run: that one starts from a
clean checkout of the release commit with an empty ``build/``.

The first release run
~~~~~~~~~~~~~~~~~~~~~

Run ``release-1.2-try`` checked out commit 7c0c53b into an empty folder with
an empty ``build/`` and an empty home, and ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release``. Synthesis, the layout and the views were rebuilt
and every check of the sign-off command passed but ``faults``, whose seven
runs stopped at once: each copies the project first, and the disk had no
space left, since experiment builds beside the run had filled it. The
command ended in SIGNOFF FAIL (30 passed, ``record`` 17 of 17), and the run
was stopped in the own checks. It is not a release. Old build folders were
removed before the next runs.

Sign-off of the release 1.2 layout
----------------------------------

Run ``signoff-1.2b`` ran ``make signoff`` with an empty home in a worktree
at commit 927a857, on the build of ``layout-1.2-vtport``: synthesis came
from ``signoff-1.2``'s build, the layout was rebuilt from the floorplan by
``layout-1.2-vt40`` in the same folder and from detailed routing on by
``layout-1.2-vtport`` with that commit's flow, and the views are the ones
the commit holds. The sign-off command ended in SIGNOFF PASS with 30 checks passed and
wrote ``runs/signoff.csv`` (commit eff7b69)::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS gtu: 30 passed; not applicable: frozen, antenna, levels, record

============================== ==================== ==================== ====================
Figure                         ``signoff-1.2b``     ``signoff-1.2``      ``release-1.1``
============================== ==================== ==================== ====================
power on the workload at SS    64.16 mW             64.80 mW             69.36 mW
internal, switching, leakage   30.59, 6.95, 2.62 mW 30.71, 6.94, 3.15 mW 34.34, 7.48, 3.54 mW
sign-off's combinational group 4.37 mW              5.01 mW              5.70 mW
setup slack, worst (SS)        +33.7 ps             +47.8 ps             +55.3 ps
hold slack, worst              +7.3 ps (FF)         +0.7 ps (FF)         +12.0 ps (SS)
clock slew at TT, worst        48.4 ps              48.7 ps              55.9 ps
static IR drop, VDD and VSS    1.34 %, 1.09 %       1.34 %, 1.15 %       1.42 %, 1.22 %
synthesis cells, placed cells  84,563, 98,559       84,563, 98,504       88,376, 112,302
cell area                      15,115.6 um2         15,066.9 um2         16,067.5 um2
wire length                    1,086,069 um         1,079,484 um         1,043,917 um
hold buffers, area share       1,973, 0.82 %        1,517, 0.60 %        12,813, 4.98 %
SLVT share                     1.5 %                7.8 %                1.3 %
============================== ==================== ==================== ====================

The worst setup path at SS runs from a link's phase register into the
sorter (``g_link[15].u_ingress.g_shared.phase`` to
``u_sorter.stage_payload[0][7][20]``), and the worst hold path at FF is
``link7_data[60]`` into its port register. The trigger word keeps +72.9 ps
of setup at SS.

The power target (65.9 mW) is met by 1.74 mW and the hold-buffer target
(6,400) by 4,427 buffers. The leakage target (1.77 mW) is missed: 2.06 mW is
the SRAM view's own, and the standard cells leak 0.56 mW (1.47 mW in 1.1).
Four layouts gave 3.07 (``layout-1.2-vt``), 3.05 (``signoff-1.2a``),
3.15 (``signoff-1.2``) and 2.62 mW (``signoff-1.2b``); none can go under the
SRAM's 2.06 mW.

Own checks
~~~~~~~~~~

After the sign-off command the same ``make signoff`` ran the project's own
checks, all passed::

    reset_unknown_outputs: passed (reset_unknown_layout, reset_unknown_outputs,
                                   reset_unknown_rtl, reset_unknown_synth)
    scan_shift: passed (scan_order, scan_shift)
    clock_report: passed (clock_arrivals, clock_groups, clock_insertion_core,
                          clock_report, clock_skew_core, clock_sram_pins)
    timing_paths: passed (state_loop_single_cycle, timing_paths, timing_paths_found)
    vt_share: passed (slvt_share, vt_share)
    hold_buffers: passed (hold_buffer_area, hold_buffer_count, hold_buffers)
    m7_use: passed (m7_abstract_free, m7_reserved_share, m7_signal_wires, m7_use)
    outline: passed (floorplan_utilization, outline, outline_aspect, outline_unchanged)

    PASS scan_order 0 of 20 chains differ from the chain list, 17740 flops traced
    PASS scan_shift 0 of 20 chains wrong, 1035 shift cycles
    func_SS PASS clock_skew_core 67.0 ps at SS func over 16357 flops and SRAM pins, limit 80
    func_SS PASS clock_insertion_core 315.7 ps at SS func over 16357 flops and SRAM pins, limit 350
    func_SS PASS state_loop_single_cycle 158.5 ps slack at SS func, launch core_clk 0.0 ps,
                 capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception
    PASS slvt_share 1.5% of 96963 cells, limit 28%
    PASS hold_buffer_area 0.82% of standard-cell area (1973 buffers, 122.7 of 14960.8 um2), limit below 10%
    PASS hold_buffer_count 1973 hold buffers, limit 6400
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 99454 routed nets on M7 inside the reservation, none allowed
    PASS floorplan_utilization 52.19% at the floorplan, target 53% within 1 point
    PASS outline_unchanged die 267.840 x 133.920 um at 0 0, floorplan 267.840 x 133.920 um at 0 0, rows unchanged

The self-test made all 13 bad inputs miss, as they must (among them 100%
SLVT, 9,973 hold buffers and a die 281.232 um wide), and the pin comparison
passed (1,282 pins equal to release 1.1's abstract) and missed on the copy
with one pin moved. ``make signoff`` ended with status 0 after 85 minutes.

