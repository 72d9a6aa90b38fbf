Timer correlation of the hand-off sessions
==========================================

The hand-off writes each timing model in a session of the router's own timer.
On the release 1.0 layout that session read +19.3 ps of worst setup at SS,
while sign-off, which times the block in OpenSTA, read +55.3 ps. Run
``timer-correlation`` repeated the hand-off sessions on the layout of run
``release-1.0`` (``6_final.odb`` and ``gtu_final.def`` of its build) in a
folder of its own, and timed the worst paths of both timers stage by stage in
both tools, swapping one input at a time.

The run used a checkout of cbf8772 with the changes below, its ``build/`` in
``/var/cache/gtu-corr``, and release 1.0's flow folder, with its final stamp
marked old so that nothing of the layout was rebuilt::

    R=/var/cache/gtu-rel11
    make handoff-check boundary-slack HANDOFF_DIR=build/handoff FLOW_DIR=$R/flow \
      HANDOFF_ODB=$R/flow/results/asap7/gtu/base/6_final.odb -o $R/flow/final.stamp \
      BOUNDARY_SIGNOFF=$R/signoff/gtu

From the release 1.1 Makefile on, ``FINAL_DEF`` names the ECO's layout, so
the same run there also needs ``FINAL_DEF=$R/flow/gtu_final.def``.

Cause
-----

Two settings of the hand-off session made the difference, and both reach the
models' arcs. The router's timer takes the inputs of a gate that carry one
signal as switching together, which OpenSTA never does. The sorter's compare
chains are full of such gates, and on the session's worst path each OA211,
OA222 and AO32 stage took 7 to 18 ps more than in sign-off. With the same
parasitics loaded, the stages read::

    stage                     hand-off  arcs alone  sign-off  (ps)
    u_sorter._09145_/Y          49.82      37.16      37.16
    u_sorter._09149_/Y          54.68      36.84      36.84
    u_sorter._09153_/Y          55.66      37.44      37.44
    u_sorter._09181_/Y          55.40      44.74      44.78
    slack                       19.28     148.27     148.06

The second cause is the extraction. The router's own extractor gave 8.0% more
capacitance than OpenROAD's with the same rules file (202.7 pF against
187.6 pF over the 113,206 nets that both hold, median 17% more on a net),
with Elmore delays 0.4% shorter over all. No option of the router's extractor
brought it closer (model index, coupling reach and context depth, engine and
version were tried). On the worst path of sign-off this took 7.3 ps.

The derates, the SRAM's own derate, the propagated clock and the pessimism
removal all agreed. Both timers give the SRAM's ``rclk`` to ``rdata_out`` arc
as 239.8 ps (218 ps x 1.10), and with the same parasitics and settings no
stage of the two worst paths differed by more than 0.15 ps.

Fix
---

``tools/handoff.mk`` now gives the timing session the router's setting that
times each arc alone (``HANDOFF_TIMER``), and ``scripts/handoff_timing.tcl``
runs it after the libraries. The parasitics session runs in OpenROAD on the
DEF, since OpenROAD can't read the router's database, and
``scripts/handoff_parasitics.tcl`` sets the platform's via resistances from
``setRC.tcl`` before extracting. It also blanks the date in the SPEF header.
The three SPEF files then equal sign-off's ``parasitics/*.spef`` of
``release-1.0`` byte for byte apart from that date.

Results
-------

Worst slack in ``func`` on the release layout (ps). "Before" are the sessions
of ``release-1.0``'s hand-off, which this run reproduced exactly at SS and FF.

====== ======= ========= ========= ==========
Corner Check   Before    After     Sign-off
====== ======= ========= ========= ==========
SS     setup   +19.3     +55.1     +55.3
SS     hold    +9.5      +11.3     +12.0
FF     setup   +225.6    +220.4    +240.7
FF     hold    +12.2     +13.0     +12.9
TT     setup   +175.4    +171.9    +197.4
TT     hold    +12.3     +15.7     +15.9
====== ======= ========= ========= ==========

In ``shift`` the worst setup went from +5307.8 to +5324.1 ps at SS (sign-off
+5315.4), and the worst hold is the same as in ``func`` at each corner. From
``timing_func_SS.log`` and ``timing_func_FF.log`` of this run::

    worst slack max 55.10
    worst slack min 11.34
    worst slack max 220.36
    worst slack min 12.98

What remains is explained, and none of it reaches the models, which hold
arcs but no port delays. The session reads the SDC without its driving cells,
as the models need. That leaves the inputs and clock ports without a driver,
so input paths read 3 to 8 ps better at setup and 1 to 11 ps worse at hold
than with the drivers, and the clock arrives about 8 ps earlier. For an output
counted from the port budgets' reference register, OpenSTA takes that
register's late arrival for setup and its early arrival for hold without
pessimism removal, while the router's timer does the opposite with removal.
The session's output slack is thus 33.5 ps tighter at SS and 20.2 ps at FF on
the trigger word, and ``trig_word[30]`` is the worst FF and TT setup path in
both timers. Finally, each timer's helper chooses its own reference register
(at SS, ``u_control.u_counters.g_count[55].lower[1]`` against sign-off's
``g_count[4].lower[10]``). On the worst SS hold path, from ``scan_in[0]``,
that reads 1.2 ps more than sign-off, and the missing driver takes 1.9 ps
off it. No setting of the router's timer was found for the reference
arrival, so that difference stays.

Boundary slack
--------------

``make boundary-slack`` prints each interface's worst setup at SS and hold at
FF, from the hand-off sessions and from OpenSTA on the SPEF of
``release-1.0``'s sign-off. That OpenSTA session read sign-off's own worst
slack exactly (+55.29, +12.00, +240.68 and +12.91 ps), and sign-off's
``sta.tsv`` gives the same figure for every interface to 0.1 ps. The table is
in the integration notes, section Timer correlation and boundary slack. Two
of its lines show the reference register difference on outputs::

    handoff SS trigger_word  setup     84.7 hold    123.0
    signoff SS trigger_word  setup    118.2 hold    156.8

The target's check that the table has all 20 lines failed as it must when
pointed at a folder without sign-off's parasitics::

    make boundary-slack BOUNDARY_SIGNOFF=/tmp/no-signoff
    boundary table incomplete

Other views
-----------

With the new SPEF the hand-off's clock report reads 71.9 ps of skew and
338.6 ps of insertion over all ``core_clk`` sinks at SS, with the SRAM pins
27.7 ps ahead of the core flops (28.6 ps at FF). The release hand-off had read
69.1 ps, 332.6 ps and 26.4 ps on the router's SPEF. The new figures equal the
own clock check's on sign-off's parasitics, and stay within 80 ps and
350 ps.

``make handoff-check`` on the new views failed on one item for each SPEF
and passed every other one::

    MISS spef_SS 8 loaded nets without parasitics {ahb_hburst[0]} {ahb_hburst[1]} {ahb_hburst[2]} {ahb_hprot[0]} {ahb_hprot[1]}, 1855 drivers without load left out
    PASS model_corners_gtu_func 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.62; 0 arcs in one model only

The eight nets are the AHB inputs that the block leaves unconnected
(``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_htrans[0]``). They have no
wire, so OpenROAD's extraction writes no entry for them, as in sign-off's
SPEF, where the router's extraction had written each port's pin capacitance
(0.013 fF).
The check counts them as loaded because it looks each unannotated name up as
a pin, and a port is none. It should count these ports with the drivers
without load. ``scripts/handoff_check.tcl`` was left as it is, so the item
stays open.

Every model changed (76,518 of the 77,195 lines of ``gtu_func_SS.lib``), so
the models committed in ``views/`` are not those that this hand-off builds.
They were not refreshed here, and sign-off's ``rebuilt`` check compares them
with each build, so ``make views`` must follow before the next sign-off.

Not checked
-----------

* The shift models were rebuilt but not compared stage by stage. Their worst
  setup is 4 to 9 ps above sign-off's at each corner, likely from the missing
  input drivers, and that was not traced.
* The 0.2 ps left at SS setup and the 0.1 ps at FF hold were not traced
  beyond single stages within 0.15 ps.
* The models were not read into a chip-level timer against the flat netlist,
  and the whole sign-off was not rerun.
* ``make handoff-check-bad`` was not rerun.
