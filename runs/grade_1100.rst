1.1 GHz grade
=============

Release 1.3 lays out the 1.1 RTL again so that one layout signs off with
``core_clk`` at 909 ps (configuration ``gtu_1100``) and at the
specification's 1000 ps (configuration ``gtu``). The chip keeps the block's
slot, so the outline, the pins, the M7 bands and the port budgets in ps stay
as they are (specification, section Speed grades).

Release 1.2 at 909 ps
---------------------

Run ``signoff-1.2-909`` timed release 1.2's layout (the build of run
``release-1.2``) in the grade's configuration, ``signoff run --only timing``.
It missed by 57.3 ps at SS on the path from a link's phase register into the
sorter, and the trigger word missed its output budget by 18.1 ps::

    fail setup/func/SS: -0.057292 ns (at least 0), g_link[15].u_ingress.g_shared.phase$_SDFF_PP0_/QN
         to u_sorter.stage_payload[0][7][20]$_DFF_P_/D; 4662 of 38137 endpoints miss, by 105.9 ns in all
    fail output_setup/func/SS: -0.018126 ns (at least 0), u_control.u_sequencer.trig_word[42]$_DFF_P_/QN
         to trig_word[42]; 3 of 135 endpoints miss

That layout was repaired for 1000 ps and then gave its slack above 40 ps to
RVT cells, so these misses say little about what the flow can reach at
909 ps. The trial below asks that.

Trial: the 1.2 flow at 909 ps
-----------------------------

Run ``trial-1.3``: synthesis and the whole layout flow of release 1.2,
unchanged but for the constraints' period (commit d5f2735, 8 threads, about
25 minutes to GDS). Synthesis gave 83,015 cells and estimated a miss of
104 ps, on the reset synchronizer's fan-out to the link ready outputs, which
layout buffers. The flow now writes the setup slack of every endpoint by
path class at placement and at global route (``flow/slack_classes.tcl``,
reports ``3_slack_classes.rpt`` and ``5_slack_classes.rpt``).

Worst setup slack in ps by class, flow estimates at 909 ps:

=================================== ========= ============ ========= ============
Class                               Trial,    Trial,       1.3,      1.3,
                                    placed    global route placed    global route
=================================== ========= ============ ========= ============
sorter into the bank write bits     -1.1      -5.5         -22.6     +1.5
link phase and replay into sorter   +22.1     +16.3        +1.0      +27.2
sorter stages                       +39.6     +49.9        +5.7      +18.2
trigger word                        +75.7     +32.0        +7.7      +25.8
SRAM read data into release         +78.3     +71.2        +2.9      +36.8
link inputs                         +157.9    +22.1        +170.7    +38.1
link outputs (reset to ready)       +61.4     +92.2        +2.4      +55.1
AHB ports                           +228.7    +254.1       +103.0    +101.9
sequencer state loop                +267.0    +223.5       +204.6    +673.2
=================================== ========= ============ ========= ============

The SRAM read data go to release's bucket bitmap, not straight into the
sequencer, so that class is SRAM read data into release. The 1.3 columns
time ``fabric_clk`` at 1818 ps (section Power workload below), which
tightens the AHB ports. Placement is timed with ideal clocks and before
repair, so its slack is only a ranking.

Endpoints by setup slack in ps (38,402 endpoints):

=========== ======= ============ ======= ============
Slack       Trial,  Trial,       1.3,    1.3,
            placed  global route placed  global route
=========== ======= ============ ======= ============
-25 to -10  0       0            4       0
-10 to 0    1       1            6       0
0 to 10     2       3            27      4
10 to 25    10      25           141     22
25 to 50    164     424          541     702
50 to 100   1,982   2,777        1,746   2,391
100 or more 36,243  35,172       35,937  35,283
=========== ======= ============ ======= ============

Under zero at global route the trial left one endpoint, 19 cells on its
path; 1.3 left none. After detailed routing the trial's flow read +19.97 ps
before the Vt recovery and +19.14 ps after it, with 2,645 hold buffers and
4,379 SLVT cells. Sign-off timing on the trial (``signoff run --only
timing,power,clocks`` in both configurations):

=========================== ============== ==============
Figure                      ``gtu_1100``   ``gtu``
=========================== ============== ==============
setup, worst at SS          +29.2 ps       +120.2 ps
hold, worst at FF           +10.3 ps       +10.3 ps
power on the workload, SS   67.61 mW       63.95 mW
leakage, SS                 2.65 mW        2.65 mW
=========================== ============== ==============

The grade's power figure comes from a second run (``--only power``), since
the first failed the power check's period item (below). The trial closed
timing at both grades without a lever: placement, repair and the tree of
release 1.2 reach 909 ps once the repair works at that period, and the
release 1.2 misses came from the Vt recovery, not from the logic depth. The
plan was therefore to keep the flow and spend the work on the Vt recovery's
loss, the clock, the power workload and the overflow, each below. Placement
guides, regions, useful skew at the trigger word or the sorter, and more
SLVT were not needed, and were not tried. The worst paths of each class on
the placed block are in ``doc/gtu_paths.png`` (``make picture-paths``).

Power workload
--------------

The grade's power check failed on its period item in the trial::

    fail period/core_clk: the workload test=workload runs core_clk at 1 ns, and the mode func
         signs it off at 0.909 ns; pass the bench that period in power.workload

The testbench takes ``+period_ns`` and runs ``fabric_clk`` at twice that
period, and sign-off allows no clock faster in the workload than in the
SDC. The grade's configuration therefore passes ``+period_ns=0.909`` and
times ``fabric_clk`` at 1818 ps, which covers the chip's 2000 ps. The trial
then passed the power check at 67.61 mW.

Vt recovery
-----------

On release 1.2 the routed Vt recovery took the flow's worst setup from
32.12 to 27.71 ps although each swap kept its own pins at 40 ps or more. A
replay of the recovery on release 1.2's routed database, with the swaps
undone and made again one by one on exact extraction, found the cause. A
cell one Vt step up drives a slower edge, and the timer carries the slowest
edge at each output pin onto every path through it. A swap thus slows a
path that only shares a full adder with the swapped cell. Three swaps
(``u_sorter._10648_``, an INVx1 that went SLVT to LVT and then to RVT, and
``rebuffer5434``, a BUFx6f) took 4.6 ps from the worst path through the
adders they drive, while their own pins kept 68 to 126 ps. The driver's load
was not the cause: the higher Vt's input is 3% lighter.

The recovery now also takes a swap back when an output of a cell that it
drives falls under the margin and loses slack. In the replay that refused
38 of 16,022 swaps and ended at 32.34 ps instead of 27.74 ps. In the 1.3
layout it refused 90 and the worst slack went from 21.64 to 21.76 ps
(``FLW-0960``, ``FLW-0962``). The margin stays at 40 ps: sign-off reads
setup 8 to 10 ps better than the flow's last figure, and the leakage saved
hardly depends on the margin (run record "Release 1.2 power recovery").

SRAM clock offset
-----------------

Run ``layout-1.3-vt`` (commit 40d86ea, the Vt check and ``fabric_clk`` at
1818 ps) placed its tree's root buffer 67 um into the block, so every tree
net within reach of the banks arrived late, and the SRAM branch's tap sat
37.9 ps off its aim::

    [INFO FLW-0976] round 0: tap on clknet_0_core_clk, worst SRAM pin 37.9 ps off, ladder middle 61.9 ps off

On the hand-off's parasitics its SRAM pins came 15.7 ps after the register
mean at SS, against a plan of 30 ps before it, and the skew over flops and
SRAM pins was 69.6 ps. The clock port's own net is now a candidate for the
tap, timed at the root buffer's input. Run ``layout-1.3``, the same layout
from the tree on (commit fc71244):

    [INFO FLW-0976] round 0: tap on core_clk, worst SRAM pin 6.7 ps off, ladder middle 22.6 ps off

Its SRAM pins come 25.4 ps before the register mean at SS and 18.0 ps at FF,
with 73.3 ps of skew at SS and 325.4 ps of insertion.

Global-route overflow
---------------------

Global routing of ``layout-1.3`` left 43 gcells over capacity after its
first pass and 40 after repair, each by one track, against 396 gcell edges
in release 1.2. They fall in three places, which the congestion report
gives by location. Vertical wires in the SRAM channel between banks 10 and
11 (x 133 to 153 um, y 48 to 57 um) reach the channel's write registers and
valid bits, which sit densest there. Horizontal wires north of the SRAM
field (x 147 to 170 um, y 105 to 126 um) carry the read buses and the
sequencer's inputs past the field's north-east corner. And M6 over the SRAMs
is the only horizontal layer there. Detailed routing closed on all of them,
so detailed routing started with this overflow and its cause written down,
and no fix was tried.

Hold
----

The flow's hold margins come from release 1.2's measured differences
between the flow and sign-off: 12 ps for the link inputs, 20 ps for the scan
inputs and 12 ps on the extracted layout. The faster cells of the grade did
not change them: on the trial sign-off read +10.3 ps of hold at FF, on
``layout-1.3`` the figures of the record run below. Hold repair inserted
3,604 buffers in ``layout-1.3`` (2,645 in the trial, 1,973 in release 1.2),
under the limit of 6,400. The own SLVT check counts 3,178 SLVT cells, 3.2%
of 98,811 (record runs below).

Record runs
-----------

Run ``signoff-1.3``: ``make signoff`` on the build of ``layout-1.3`` (the
layout that commit fc71244 makes, views committed at d945de1). A first try
ran both configurations side by side at 6 jobs each, and the machine's
memory ran out (the kernel killed both sign-off processes after
``crossings``). The two now run one after the other. ``gtu_1100`` ended::

    PASS  slack        42 of 42 items passed, 541 s
    PASS  power        4 of 4 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  exceptions   3 of 3 items passed, 4212 s
    PASS  clocks       16 of 16 items passed, 4212 s
    PASS  faults       7 of 7 items passed, 220 s
    figures: ... cell_area_um2=15210 wire_length_um=1.0876e+06 power_mw=68.69 period_ns=0.909
             setup_slack_ns=0.032092 hold_slack_ns=0.011282 ...
    SIGNOFF PASS gtu_1100: 30 passed; not applicable: frozen, antenna, levels, record

``gtu`` then ended with the same checks passed::

    figures: ... power_mw=64.95 period_ns=1 setup_slack_ns=0.12309 hold_slack_ns=0.011282 ...
    SIGNOFF PASS gtu: 30 passed; not applicable: frozen, antenna, levels, record

Both runs wrote their figures to ``runs/signoff.csv`` (``record`` is not
applicable on a run that writes it). Power at 1.0 GHz is 64.95 mW against
release 1.2's 64.16 mW, and leakage 2.80 mW against 2.62 mW, since the
grade's repair uses more SLVT and LVT cells and 3,604 hold buffers against
1,973.

The trial's ``exceptions`` check had failed on reasons for 4 of 18
exceptions, at line numbers of the constraints as they were when that run
began; the file was edited while the run went on, and the check passed on
the unchanged file here.

The own checks ran beside the ``gtu`` run on the grade's parasitics, which
equal the ``gtu`` run's past the SPEF header (``diff`` from line 4). Clock
report at SS and FF (ps):

====== ============ ====== ======== ====== ===== ===== ======
Corner Group        Sinks  Earliest Latest Mean  Skew  Offset
====== ============ ====== ======== ====== ===== ===== ======
SS     SRAM pins    32     252.1    259.8  255.3 7.7   -25.4
SS     port         1,105  262.8    312.4  270.9 49.5  -9.8
SS     core flops   15,220 259.8    325.4  280.7 65.6
SS     all core_clk 16,357 252.1    325.4  280.0 73.3
FF     SRAM pins    32     149.0    161.8  155.3 12.8  -18.0
FF     all core_clk 16,357 149.0    216.5  172.8 67.5
====== ============ ====== ======== ====== ===== ===== ======

The other own checks passed: the four-state reset on RTL, synthesis and
layout netlists, the shift of all 20 chains and their order, the named
timing paths at 1000 ps and at 909 ps (the state loop in one cycle at each),
SLVT 3.2% of 98,811 cells (3,178), 3,604 hold buffers (1.49% of the cell
area), and the M7 reservation. The outline check missed on utilization::

    outline: MISS floorplan_utilization  51.95% at the floorplan, target 53% within 1 point

Synthesis for 909 ps gave 83,403 cells, against 84,563 for release 1.2,
which had 52.19% in the same locked outline. The row stands in
``signoff/pending``. The self-test missed on every bad input as it must, and
the pin comparison found every pin equal to release 1.1's abstract.

Boundary slack and the timing models
------------------------------------

``make boundary-slack`` at 909 ps (parasitics of the ``gtu_1100`` run) and
at 1000 ps (``CORE_CLK_PERIOD=1000 FABRIC_CLK_PERIOD=2000``, parasitics of
the ``gtu`` run) found every interface non-negative: at 909 ps the trigger
word keeps +54.4 ps of setup at SS, the link inputs +46.6 ps, and hold at FF
is +18.1 ps on the link inputs and +13.4 ps on the AHB inputs (Integration
notes, section 1.1 GHz grade). The hand-off's own session, which writes the
models, reads the trigger word at +22.4 ps.

``make model-arcs`` compared the models' arcs with OpenSTA on the same
parasitics and the constraints without the driving cell, 5,064 arcs::

    SS     output link_outputs     16 link5_ready            rise    615.2    545.4   -69.8  over
    SS     output trigger_word     65 trig_word[22]          rise    510.7    461.0   -49.7  over
    FF     output scan             20 scan_out[19]           rise    365.0    382.4   +17.4  over
    SS     setup  link_inputs    1040 link7_data[16]         rise     91.8     92.2    +0.4  within
    FF     hold   link_inputs    1040 link7_data[44]         fall     70.0     69.8    -0.2  within
    MISS model_arcs 8 interfaces over 3 ps, 0 arcs on one side only, 5064 arcs compared

Setup and hold agree within 0.4 ps. Every clock-to-output arc misses: the
model over OpenSTA is about 0.95 at SS and 1.05 at FF, and a diagnostic run
of OpenSTA without the derates brought the median difference to 3.9 ps at
SS and 2.1 ps at FF. Four ports (``link5_ready``, ``scan_out[18]``,
``ahb_hreadyout``, ``trig_word[22]``) stay 25 to 40 ps short even then, and
the cause was not found. ``make model-arcs-bad`` (the SS model compared as
the FF one) failed as it must, on all three FF hold rows. The miss stands in
``signoff/pending`` as ``model_arcs``, and release 1.3 waits on it.

Not run on this layout: the power breakdown at SS and TT beside 1.2's, the
DRC draws beyond sign-off's sample of 76 windows, and the release run.

The timing models' clock-to-output arcs: cause and fix
------------------------------------------------------

Diagnostic runs on the views and parasitics of ``layout-1.3`` (runs
``models-1.3-diag``), taking ``link5_ready`` at SS as the example:

* The hand-off session's own timer, with the models' constraints and SPEF,
  reads the latest arrival at ``link5_ready`` at 615.04 ps, and OpenSTA on the
  flat block 615.17 ps. The timer agrees; the model does not.
* The model's late clock-to-output table for that port starts its load axis
  at 13.18 fF, which is also the pin's ``capacitance`` in the model: the
  block's own wire to the port. OpenSTA reading the model as a chip would (one
  instance of the model, propagated clocks, the constraints' 4 fF on the port)
  puts 17.18 fF on the arc and reads 585.96 ps (``report_dcalc``). The
  comparison script had read the table at the 4 fF of the load alone, below
  the axis, which gave 545.39 ps. That is the 25 to 40 ps that stayed
  unexplained on four ports: the ports with the longest wires inside the
  block.
* 585.96 ps is OpenSTA's figure without the derates (585.87 ps). The model
  writer leaves the constraints' 5% derates out of its delay arcs (clock to
  output, combinational, clock tree paths) and keeps them in its setup and
  hold arcs, which is why those agreed. It has no option for it.
* OpenSTA's own ``write_timing_model`` on the same DEF, parasitics and
  constraints was tried as the alternative. Read the same way, its models
  were 22 ps early to 20 ps late at SS and 26 to 143 ps late at FF, so they
  were not taken.

The fix has two parts. ``scripts/model_derate.py`` scales each delay arc of
the written model by the constraints' late factor (1.05), or by the early
factor (0.95) for the early arcs, and notes that in the model's second line.
It stops on constraints whose cell and net derates differ, since one factor
could not stand for both; it did so on a copy with the late net derate at
1.04 and on one without it. ``scripts/model_arcs.py`` reads an output
table at the pin's capacitance plus the load. On the views of ``layout-1.3``
with both fixes::

    FF     output link_outputs     16 link6_ready            rise    277.5    277.2    -0.3  within
    SS     output ahb              34 ahb_hreadyout          rise    545.9    542.9    -2.9  within
    SS     output link_outputs     16 link6_ready            fall    600.3    599.4    -0.9  within
    SS     setup  link_inputs    1040 link7_data[16]         rise     91.8     92.2    +0.4  within
    PASS model_arcs 0 interfaces over 3 ps, 0 arcs on one side only, 5064 arcs compared

OpenSTA reading the derated models in the one-instance wrapper agreed with
the script: every output within -2.94 to +0.93 ps of the flat block at SS
and -0.37 to +0.14 ps at FF, over 270 arcs each. With ideal clocks OpenSTA
takes the model's clock tree arc out of the clock-to-output (306.40 ps in
place of 585.96 ps), so the chip must time the block's clocks propagated
(Integration notes, section Timing models). The SS model compared as the FF
one still fails (``make model-arcs-bad``: 7 interfaces over 3 ps). ``make
signoff`` now runs ``model-arcs`` and ``model-arcs-bad`` after the own
checks, and ``model-arcs`` keeps its row in ``signoff/pending``.

Utilization: four syntheses
---------------------------

The outline is locked, so the utilization at the floorplan follows from the
netlist alone, and the netlist of ``layout-1.3`` filled it to 51.95%, 0.05
points under the own band of 53% within one point. Synthesis takes under two
minutes, and the flow's floorplan prints the utilization (FLW-0910), so each
candidate was judged at the floorplan (runs ``util-1.3``):

=============================== ======= ========== ============= ===========
Synthesis of the 1.1 RTL        Cells   Area um2   Utilization   Taken
                                        (with the  at the
                                        SRAMs)     floorplan
=============================== ======= ========== ============= ===========
909 ps, balanced goal, medium   83,419  16,786.1   51.95%        layout-1.3
909 ps, balanced goal, high     80,537  16,598.1   not run       no
1000 ps, balanced goal, medium  84,579  16,850.8   52.10%        no
909 ps, speed goal, medium      84,184  16,812.8   52.08%        layout-1.3b
=============================== ======= ========== ============= ===========

Synthesis's own estimate missed the clock by 95 to 105 ps in every case, all
on the reset synchronizer's fan-out to the link ready outputs, which the
layout buffers. High effort rated 2.6% better than medium and built a
smaller netlist, which lowers the utilization further. The 1000 ps netlist
is release 1.2's synthesis and reaches 52.10%, but it is made for the other
clock. The speed goal, which synthesis rated 4.3% better than the balanced
one at 909 ps, reaches 52.08% and is made for the grade, so the grade now
synthesizes with it (``tools/synth.tcl``). Its layout is ``layout-1.3b``
below.

Layout 1.3b
-----------

``layout-1.3b`` is the whole flow of commit fc71244 (8 threads, 16 minutes
to GDS) on the speed-goal netlist (commit aaa5c52). Nothing else changed, so
it shows what the netlist does. Flow figures at 909 ps against
``layout-1.3``:

=================================== ============ ============
Figure                              layout-1.3   layout-1.3b
=================================== ============ ============
utilization at the floorplan        51.95%       52.08%
worst class at placement            -22.6 ps     -38.0 ps
(sorter into the bank write bits)   10 endpoints 56 endpoints
routed setup, before Vt recovery    (21.64 ps)   +15.66 ps
routed setup, after Vt recovery     +21.76 ps    +16.78 ps
global-route overflow, final        40 edges     38 edges
hold buffers                        3,604        2,752
=================================== ============ ============

The speed goal's netlist places the sorter's last stage slightly worse
against the bank write bits (``doc/gtu_paths.png`` draws the worst path of
each class on the placed block), and the routed layout keeps 5 ps less
setup slack. The global-route overflow stays where ``layout-1.3`` had it.

Run ``signoff-1.3b``: ``make signoff NUM_CORES=8`` on the build of commit
9e8534b (the views of ``layout-1.3b`` committed with it). ``gtu_1100``
ended::

    PASS  slack        42 of 42 items passed, 619 s
    PASS  power        4 of 4 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1587 s
    PASS  exceptions   3 of 3 items passed, 4516 s
    PASS  clocks       16 of 16 items passed, 4517 s
    PASS  faults       7 of 7 items passed, 208 s
    figures: ... synth_cells=84168 ... cell_area_um2=15155 wire_length_um=1.0972e+06 power_mw=67.913
             period_ns=0.909 setup_slack_ns=0.020465 hold_slack_ns=0.011491 ...
    SIGNOFF PASS gtu_1100: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path at SS is the sorter into the bank write bits
(``u_sorter.stage_payload[5][2][7]`` to ``g_bank[6].u_bank.write_bits[45]``,
+20.5 ps), the trigger word keeps +75.9 ps, and the worst hold at FF is a
scan link between two ingress buffer entries (+11.5 ps). Power on the
workload is 67.91 mW at 1.1 GHz (``layout-1.3``: 68.69 mW; the grade's
target 70.6 mW), with 2.80 mW of leakage; IR drop 1.39% on VDD; clock slew
at TT 46.0 ps.

``gtu`` then ended with the same checks passed::

    PASS  exceptions   3 of 3 items passed, 5809 s
    PASS  clocks       16 of 16 items passed, 5810 s
    figures: ... power_mw=64.242 period_ns=1 setup_slack_ns=0.11146 hold_slack_ns=0.011491 ...
    SIGNOFF PASS gtu: 30 passed; not applicable: frozen, antenna, levels, record

At 1000 ps the worst setup path is the same (+111.5 ps) and the trigger
word keeps +166.9 ps. Power at 1.0 GHz is 64.24 mW against release 1.2's
64.16 mW (``layout-1.3``: 64.95 mW), leakage 2.80 mW, IR drop 1.33% on VDD.
Both runs wrote their figures to ``runs/signoff.csv``. The ``gtu`` run took
about 100 minutes and the ``gtu_1100`` run about 80, with DRC draws and the
power breakdown running beside them (below).

Power by group
--------------

``make power-breakdown`` on ``layout-1.3b`` with each record run's workload
and parasitics (``POWER_SIGNOFF=build/signoff/gtu_1100``, and
``build/signoff/gtu`` with the periods at 1000 and 2000 ps; runs
``power-1.3b``), at SS, beside release 1.2's layout at 1.0 GHz (run
``power-1.2b``), in mW:

===================================== ============= ============= ============
Group                                 1.3b, 1.1 GHz 1.3b, 1.0 GHz Release 1.2
===================================== ============= ============= ============
clock tree buffers and inverters      5.570         5.073         5.143
clock gates                           0.473         0.432         0.439
flop clock pins                       10.716        9.743         9.815
SRAM clock pins                       18.859        17.172        17.172
registers, past the clock pin         1.095         1.009         1.059
combinational logic                   4.975         4.585         4.316
hold buffers                          0.046         0.043         0.031
SRAM macros, Liberty, past the clock  2.159         2.150         2.150
spare cells                           0.018         0.018         0.018
SRAM banks, specification             24.000        24.000        24.000
total                                 67.911        64.224        64.143
===================================== ============= ============= ============

Each pass agreed with its sign-off run within 0.5% (total 67.911 against
67.913 mW, and 64.224 against 64.242 mW). At 1.0 GHz the grade's layout
takes 0.08 mW more than release 1.2: its combinational logic 0.27 mW more,
for the faster cells and the speed goal's netlist, and its clock tree
0.07 mW and flop clock pins 0.07 mW less. Leakage at SS is 2.80 mW against
2.62 mW, 0.29 mW of it in 3,286 SLVT cells. At TT the layout takes 73.03 mW
at 1.1 GHz and 68.82 mW at 1.0 GHz (release 1.2: 68.90 mW).

Hold buffers by class
---------------------

``scripts/hold_buffer_classes.tcl`` on the final DEF of ``layout-1.3b``::

    class               buffers   area um2    share  endpoints
    scan_shift              515       30.7    18.7%        404
    link_input              102        7.7     3.7%        191
    sram_read                 0        0.0     0.0%          0
    other_functional       2135      137.0    77.6%       1930
    total                  2752      175.4    1.16% of 15155.3 um2 of standard cells

Of the functional class, 1,433 buffers sit between logic and register
inputs and 605 in front of SRAM write and read inputs, which need hold at
every corner. Release 1.2 had 1,973 hold buffers and ``layout-1.3`` 3,604.

Own checks of ``layout-1.3b``
-----------------------------

The own checks of ``make signoff`` ran after both configurations, on the
``gtu`` run's parasitics (the grade's equal them past the SPEF header).
Clock report at SS and FF (ps):

====== ============ ====== ======== ====== ===== ===== ======
Corner Group        Sinks  Earliest Latest Mean  Skew  Offset
====== ============ ====== ======== ====== ===== ===== ======
SS     SRAM pins    32     251.5    271.3  258.9 19.8  -19.5
SS     port         1,105  255.8    294.2  269.5 38.4  -8.9
SS     core flops   15,220 250.3    308.8  278.4 58.4
SS     all core_clk 16,357 250.3    308.8  277.8 58.4
FF     SRAM pins    32     148.7    169.3  159.5 20.6  -23.4
FF     all core_clk 16,357 148.7    206.3  182.5 57.7
====== ============ ====== ======== ====== ===== ===== ======

Every other own check passed::

    PASS reset_unknown_rtl 0 unknown samples: ... none allowed
    PASS reset_unknown_synth 0 unknown samples: ... none allowed
    PASS reset_unknown_layout 0 unknown samples: ... none allowed
    PASS scan_shift 0 of 20 chains wrong, 1035 shift cycles
    PASS scan_order 0 of 20 chains differ from the chain list, 17740 flops traced
    PASS state_loop_single_cycle 246.3 ps slack at SS func, ... one period 1000.0 ps, no max_delay exception
    PASS state_loop_single_cycle_1100 155.3 ps slack at SS func, ... one period 909.0 ps, no max_delay exception
    PASS slvt_share 3.3% of 98910 cells, limit 28%
    PASS hold_buffer_area 1.17% of standard-cell area (2752 buffers, 175.4 of 15000.6 um2), limit below 10%
    PASS hold_buffer_count 2752 hold buffers, limit 6400
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 101412 routed nets on M7 inside the reservation, none allowed
    PASS m7_abstract_free 0 reserved M7 tracks under the 21 M7 obstructions of build/handoff/gtu.lef, none allowed
    PASS floorplan_utilization 52.08% at the floorplan, target 53% within 1 point
    PASS outline_unchanged die 267.840 x 133.920 um at 0 0, floorplan 267.840 x 133.920 um at 0 0, rows unchanged

The row ``floorplan_utilization`` left ``signoff/pending`` with this run.

The self-test missed on every bad input as it must, and the pin comparison
found all 1,282 pins equal to release 1.1's abstract. ``make model-arcs``
on the run's views and the ``gtu_1100`` run's parasitics, then
``model-arcs-bad``::

    FF     hold   link_inputs    1040 link15_data[24]        rise     84.7     84.5    -0.2  within
    FF     output link_outputs     16 link7_ready            rise    304.0    305.4    +1.4  within
    SS     output link_outputs     16 link4_ready            fall    594.2    591.5    -2.7  within
    SS     output trigger_word     65 trig_word[21]          rise    513.1    513.7    +0.6  within
    SS     setup  link_inputs    1040 link3_data[29]         rise     52.2     52.6    +0.4  within
    PASS model_arcs 0 interfaces over 3 ps, 0 arcs on one side only, 5064 arcs compared
    FF     hold   link_inputs    1040 link7_data[46]         rise     24.4    -56.1   -80.4  over   (bad input)

The row ``model_arcs`` left ``signoff/pending`` with this run, which is now
empty. ``make boundary-slack`` on the same parasitics gave every interface
non-negative slack at both periods (Integration notes, section 1.1 GHz
grade). The whole ``make signoff`` took 246 minutes, with DRC draws and
other runs beside it.

DRC draws
---------

Sign-off's DRC on this kit runs the deck on 76 of the die's 378 windows of
about 10 um, drawn by the run's seed. The DRC check alone ran 13 more times
on the build of ``signoff-1.3b`` (runs ``drc-1.3b``), each into a folder of
its own, up to three side by side beside the record runs::

    signoff run signoff/gtu_1100.toml -D synth_dir=build/synth -D flow=build/flow \
        --only drc --seed N -j 3 --out .../drc/seedN       # N = 2 to 14, -j 4 for 2 and 3

Each passed (``PASS  drc  3 of 3 items passed``, 17 to 36 minutes each).
``scripts/drc_window_union.py`` placed each window file on the die's 27 x
14 grid and counted the windows that the fourteen draws covered together::

    build/signoff/gtu_1100/drc: 76 window files, 76 distinct windows
    .../drc/seed5/drc: 76 window files, 75 distinct windows
    .../drc/seed9/drc: 76 window files, 75 distinct windows
    (the other eleven folders: 76 window files, 76 distinct windows)
    union: 333 of 378 windows
    not covered (45, column_row, column c spans x 9.92 c to 9.92 (c+1) um, row r spans y 9.57 r to 9.57 (r+1) um):
    0_2 0_7 1_4 3_10 3_13 4_1 6_1 6_8 6_11 8_5 9_5 9_6 9_7 9_8 12_3 12_4 12_6 12_7 12_8 12_9 15_7 15_9 16_3 16_4 16_8 16_10 19_2 19_5 19_6 19_7 19_8 19_9 19_13 20_3 20_5 20_7 20_10 21_1 22_6 23_4 23_7 23_8 23_9 25_0 26_12

Those 45 windows were not checked on this layout. Most lie in columns 9,
12, 16, 19 and 23, over the SRAM columns; whether the draw or the
placement of a window file over an SRAM favours others was not looked into.
Two draws placed two window files in one window, since a window file holds
the shapes that touch it and its place is read from them.
