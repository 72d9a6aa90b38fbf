Clock report on one definition
==============================

The clock tree balances the core_clk flops and the 32 SRAM clock pins
together, with the SRAM pins set early on purpose. Until now two reports gave
different figures for that tree on the same layout. The project's own check
quoted 71.7 ps skew, 320.4 ps insertion and SRAM pins 36.1 ps early at SS,
while the integration notes quoted 63.0 ps, 316.0 ps and 30.2 ps from the
flow's final clock report. Both were right by their own rules, so there is now
one script (``scripts/clock_report.tcl``) that the own check, the run records
and the hand-off all call through ``make clock-report``.

Definition
----------

The arrival at a sink is the latest rising clock arrival at its pin from the
clock port, with propagated clocks, the mode's SDC with its OCV derates, and
extracted parasitics. A group's insertion delay is its latest and its mean
arrival, and its skew is the latest less the earliest arrival. For a pair of
groups the skew runs from the earliest of either to the latest of either. The
offset of the SRAM pins is their mean arrival less the mean of the core group.

===================== ========================================================
Group                 Sinks
===================== ========================================================
``sram``              the ``rclk`` and ``wclk`` pins of the 16 SRAMs
``port``              core_clk registers on a timing path from a ``link*``
                      input or to a ``link*`` or ``trig_*`` output
``core``              the other core_clk flops
``core_clk_all``      every core_clk sink, flops and SRAM pins together
``ahb_port``          fabric_clk registers on a timing path from or to an
                      ``ahb_*`` port
``fabric``            every fabric_clk register
===================== ========================================================

Clock gates are not sinks. The specification's 80 ps skew and 350 ps
insertion limits are checked on ``core_clk_all`` at SS in both modes, and
the FF figures are reported beside them. A missing SPEF, an empty group, an
SRAM pin count other than 32 or a register without a clock arrival is a miss.
The script leaves ``scan_en`` free in both modes. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, so in shift mode the
gated flops and the SRAM pins would have no arrival, and the gate's clock arc
is the same either way.

Why the old figures differed
----------------------------

The flow's report took the midpoint of the early and late arrival at each
pin. Its skew was the spread of those midpoints, and its SRAM offset came
from them too. The own check took the late arrival alone, which carries the
full 5% late derate on every stage. On layout-route11 the flow's 6_final
extraction is byte for byte the hand-off FF SPEF, and the hand-off SS SPEF
holds the same values under other node numbers, so the parasitics were not
the cause there. The old own script on the hand-off SS SPEF gave::

    core_clk: 16357 sinks, insertion 316.0 ps, skew 70.2 ps, SRAM pins -35.5 ps from the flops' mean

Its latest arrival agrees with the flow's 316.0 ps, so the skew and offset
differ only by the midpoint rule. The README's 71.7 ps and 320.4 ps came
from the sign-off command's own extraction in run ``signoff-clean2``. That
SPEF is not kept, so it was not rerun here.

============================== ========= ========= ==========
Report (SS, func)              skew      latest    SRAM offset
============================== ========= ========= ==========
flow report, midpoints         63.0 ps   316.0 ps  -30.2 ps
old own check, sign-off SPEF   71.7 ps   320.4 ps  -36.1 ps
old own check, hand-off SPEF   70.2 ps   316.0 ps  -35.5 ps
new clock report, hand-off     70.2 ps   316.0 ps  -35.8 ps
SPEF
============================== ========= ========= ==========

The new offset is taken against the core group, while the old one was
against all registers (core and port), which moves it by 0.3 ps.

Figures of layout-route11 (reference layout)
--------------------------------------------

``make clock-report`` ran on ``gtu_final.def`` with the hand-off SPEF files
``gtu_SS.spef`` and ``gtu_FF.spef``. Every run passed, and the four runs took
6 minutes 41 seconds at two sessions at a time. Both modes give the same
arrivals, since the clock network does not depend on ``scan_en`` once it is
left free. Excerpt of the combined table (ps)::

    mode   corner clock       group         sinks  earliest    latest      mean      skew    offset
    func   SS     core_clk    sram             32     245.8     263.3     250.7      17.5     -35.8
    func   SS     core_clk    port           1105     275.8     306.9     282.8      31.1      -3.7
    func   SS     core_clk    core          15220     273.7     316.0     286.5      42.3         -
    func   SS     core_clk    core_clk_all  16357     245.8     316.0     286.1      70.2         -
    func   SS     fabric_clk  ahb_port       1408     260.7     296.1     282.8      35.4         -
    func   SS     fabric_clk  fabric         1423     260.7     296.1     282.6      35.4         -
    func   SS     core_clk    sram+port      1137     245.8     306.9     281.9      61.1         -
    func   FF     core_clk    sram             32     153.4     160.3     156.6       7.0     -30.9
    func   FF     core_clk    port           1105     179.0     204.1     184.8      25.1      -2.6
    func   FF     core_clk    core          15220     178.5     220.1     187.5      41.5         -
    func   FF     core_clk    core_clk_all  16357     153.4     220.1     187.2      66.7         -
    func   FF     fabric_clk  fabric         1423     173.8     193.9     182.0      20.2         -

``core_clk_all`` has 70.2 ps skew and 316.0 ps insertion at SS in both modes,
within the 80 ps and 350 ps limits. At FF it has 66.7 ps and 220.1 ps. Most
fabric_clk registers (1408 of 1423) load from an AHB input through logic, so
``ahb_port`` is nearly all of ``fabric``.

Named timing paths
------------------

``make timing-paths`` runs ``scripts/timing_paths.tcl`` in four sessions of
its own (5 minutes 59 seconds). At SS in ``func`` it reports the worst path from the current-state
register of ``u_sequencer`` back to itself. The check passes if that path
exists, has its capture edge exactly one core_clk period after launch (so no
multicycle path), has no max_delay exception, and meets setup. On
layout-route11 the path runs from ``state[1]`` through 16 cells back to
``state[1]``::

                            1251.8   data required time
                            -1004.6   data arrival time
    -------------------------------------------------------------------------
                             247.3   slack (MET)

    PASS state_loop_single_cycle 247.3 ps slack at SS func, launch core_clk 0.0 ps, capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception

Worst slack of the paths that each clock captures, port and crossing paths
included (ps):

=========== ====== ============ ===========
Clock       Mode   setup at SS  hold at FF
=========== ====== ============ ===========
core_clk    func   67.3         9.6
fabric_clk  func   408.6        19.2
core_clk    shift  5499.4       8.4
fabric_clk  shift  5327.4       14.2
=========== ====== ============ ===========

These slacks come from the hand-off SPEF and the mode's SDC as written, so
in shift mode ``scan_en`` is held at 1. Sign-off's +72.0 ps setup and +8.5 ps
hold come from its own extraction and were not compared path by path.

Self-test
---------

The clock and timing cases of ``make own-checks-selftest`` ran on the
reference layout with the hand-off SPEF (10 minutes 22 seconds). Each bad
input missed as it must:

============================================= ===================================================
Bad input                                     Miss
============================================= ===================================================
six buffers before one SRAM read clock pin,   clock_skew_core 188.8 ps at SS func, and the
through ``make clock-report`` (four runs)     target failed
SDC without the link and trigger delays       clock_groups, 1 empty sink group (port 0)
multicycle path of 2 on the state loop        state_loop_single_cycle, capture edge 2000.0 ps
============================================= ===================================================

The other cases of the self-test (reset, scan, layout checks) were not rerun,
since nothing they read has changed.

Not checked
-----------

The sign-off parasitics of ``signoff-clean2`` were not at hand, so the
figures above rest on the hand-off SPEF. The flow's own clock report
(``flow/clock_arrival.tcl``) still uses midpoints at the clock tree step,
where it steers the SRAM branch. It is no longer quoted for the tree's
figures.
