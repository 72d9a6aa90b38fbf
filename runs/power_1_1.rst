Power breakdown of release 1.1
==============================

Sign-off puts release 1.1 at 69.36 mW on its workload at SS, and splits that
only into the timer's four groups. Run ``power-1.1`` breaks the same figure
down by what draws it, at SS and at TT, so that the next release can go after
the largest parts first. It read the layout of run ``release-1.1`` (the ECO
build's ``6_final.def``), and the workload activity, the parasitics and the
figures that the run's sign-off wrote, with ``scripts/power_breakdown.tcl``
and ``scripts/power_breakdown.py`` at commit 03d5481::

    make power-breakdown POWER_DEF=$R/eco/results/asap7/gtu/base/6_final.def \
      POWER_SIGNOFF=$R/signoff/gtu POWER_DIR=/var/cache/gtu-power11/rel11
    make power-breakdown-bad POWER_DEF=... POWER_SIGNOFF=... POWER_DIR=/var/cache/gtu-power11/badrun

with ``R=/var/cache/gtu-rel12``. The Makefile did not carry the two targets
yet, so they ran from a makefile of their own (``make -f``) with the same
rules. The two corners ran side by side on one thread each and took 614 s
together, about 10 minutes each. The bad-input target took 107 s.

How the power is split
----------------------

The script reads the corner's Liberty files, the layout, the functional SDC
and then the SPEF, and sets every pin's activity from the sign-off workload.
One power pass gives each instance its internal, switching and leakage power,
and each instance falls into one group, in this order:

================================ ==============================================
Group                            Instances
================================ ==============================================
SRAM macros                      the 16 ``fakeregfile_128x64`` banks
taps, fill and decap             cells of the LEF classes SPACER and WELLTAP
spare cells                      ``spare_*``, used by the ECO or not
hold buffers                     ``hold<N>``, by the path classes of the run
                                 record "Hold buffers by path class"
clock gates                      the ICG cells
clock tree buffers and inverters cells that drive a net the layout marks as
                                 a clock net
registers                        cells with a clock pin
combinational logic              the rest
================================ ==============================================

A second pass sets the activity of every pin of the registers and SRAMs to
zero but the clock pins', and keeps each pin's duty, which the Liberty
conditions on the clock pin read. What is left of a cell's internal power is
then its clock pins' share, which moves to the rows "flop clock pins" and
"SRAM clock pins". The hold buffer classes came out as in the hold buffer
check on the same layout (8,643 scan shift, 122 link input, 0 SRAM read data,
4,048 other functional). The clock tree and gates drew 5.438 mW at SS, which
is exactly the timer's clock group, so both ways of finding the clock
network agree.

Every line of the run passed at both corners, for example at SS::

    PASS power_activity 100.00% of 479279 connected pins and ports have an activity, at least 95%
    PASS power_activity_names 0 of 480801 activity entries name no pin or port of the layout
    PASS power_parasitics 100.00% of 113224 nets with a driver and a load have parasitics, at least 95%
    PASS power_liberty 0 instances without a Liberty cell, apart from taps, fill and decap
    PASS power_clock_pins 0 of 17764 registers and SRAMs have more internal power on their clock pins alone than in full
    PASS power_sums groups 45.3423 mW, kinds 34.3389 + 7.4682 + 3.5352 mW, leakage by Vt 3.5352 mW, against the instances' 45.3423 mW
    PASS power_timer_total instances 45.3423 mW, the timer's design total 45.3369 mW, within 0.1%

The timer adds its design total up in single precision, which leaves it
0.012% below the sum of its own instance figures. The script therefore holds
the groups to the instance sum and the timer to 0.1%. Nets without a driver
or without a load are left out of the parasitics count.

Results
-------

Power in mW and as a share of each corner's total. The last row but one is
the specification's 1.5 mW per SRAM bank (sign-off limits, section power),
which sign-off adds on top of the macro's Liberty power:

========================================= ====== ======== ====== ========
Group                                     SS mW  SS share TT mW  TT share
========================================= ====== ======== ====== ========
clock tree buffers and inverters           5.293    7.6 %  6.714    9.1 %
clock gates                                0.145    0.2 %  0.165    0.2 %
flop clock pins                           13.534   19.5 % 16.373   22.3 %
SRAM clock pins                           17.172   24.8 % 17.172   23.3 %
registers, past the clock pin              1.350    1.9 %  1.203    1.6 %
combinational logic                        5.491    7.9 %  5.612    7.6 %
hold buffers, scan shift                   0.071    0.1 %  0.050    0.1 %
hold buffers, link input                   0.003    0.0 %  0.003    0.0 %
hold buffers, SRAM read data               0.000    0.0 %  0.000    0.0 %
hold buffers, other functional             0.113    0.2 %  0.125    0.2 %
SRAM macros, Liberty, past the clock pins  2.150    3.1 %  2.150    2.9 %
spare cells                                0.019    0.0 %  0.003    0.0 %
taps, fill and decap                       0.000    0.0 %  0.000    0.0 %
SRAM banks, specification, 16 x 1.5 mW    24.000   34.6 % 24.000   32.6 %
total                                     69.342  100.0 % 73.571  100.0 %
========================================= ====== ======== ====== ========

========================= ====== ======== ====== ========
Kind                      SS mW  SS share TT mW  TT share
========================= ====== ======== ====== ========
internal                  34.339   49.5 % 37.704   51.2 %
switching                  7.468   10.8 %  9.645   13.1 %
leakage                    3.535    5.1 %  2.222    3.0 %
SRAM banks, specification 24.000   34.6 % 24.000   32.6 %
total                     69.342  100.0 % 73.571  100.0 %
========================= ====== ======== ====== ========

Leakage by threshold voltage, as a share of each corner's leakage:

=================== ====== ===== ======== ===== ========
Cells               Count  SS mW SS share TT mW TT share
=================== ====== ===== ======== ===== ========
RVT standard cells       0 0.000    0.0 % 0.000    0.0 %
LVT standard cells  110830 1.357   38.4 % 0.141    6.3 %
SLVT standard cells   1472 0.116    3.3 % 0.018    0.8 %
SRAM macros             16 2.062   58.3 % 2.062   92.8 %
=================== ====== ===== ======== ===== ========

TT draws more than SS, since its libraries run at 0.7 V against 0.63 V. The
SS libraries are characterized at 100 °C and TT at 25 °C, so the LVT cells
leak ten times as much at SS. The SRAM rows are the same at both corners,
because their view is typical only.

Against sign-off
----------------

Sign-off reports power at SS only. Each figure must lie within 0.5% of its
own, and sign-off's total holds the same 24.0 mW of SRAM banks:

========= =========== ======= ==========
Figure    Sign-off mW Here mW Difference
========= =========== ======= ==========
total          69.362  69.342    -0.03 %
internal       34.345  34.339    -0.02 %
switching       7.481   7.468    -0.18 %
leakage         3.535   3.535    -0.01 %
========= =========== ======= ==========

Sign-off also writes its power per instance. Set against that table, 422 of
the 112,318 cells with a Liberty view differ by more than 0.1 nW, and all but
20 of them hang on the SRAM read data. The 16 banks lack 0.013 mW of switching
power on ``rdata_out``, and the 386 cells that load those nets 0.006 mW,
nearly all of it internal power. The SRAM view kept in sign-off's power
folder times the read data combinationally from ``rclk``, where the kit's
view has a ``rising_edge`` arc, and with the kit's view the timer gives the
read data outputs no switching power at all. The remaining 20 cells are
``fabric_clk`` tree buffers, 0.00001 mW apart in total.

Bad inputs
----------

``power-breakdown-bad`` ran the script at SS on the workload cut to its first
240,403 of 480,807 lines, and on the layout with its first hold buffer
(``hold11438``) taken out of the components and the nets. Both stopped
before the power pass with exit status 1, and the target passed::

    MISS power_activity 50.16% of 479279 connected pins and ports have an activity, at least 95%, none on g_link[3].u_ingress._2028_.B3, ...
    MISS power_activity_names 2 of 480801 activity entries name no pin or port of the layout, such as hold11438.A, hold11438.Y

A small test layout of 18 instances, with at least one in every group, also
saw the script fail on a missing SPEF, a SPEF cut in the middle of a net (read
error), a SPEF with 7 of its 18 nets (38.89%), a corner other than SS or TT,
and sign-off figures that did not match.

Not included
------------

- Glitch power. Sign-off's activity comes from a simulation without cell
  delays, so each net toggles at most once per clock edge.
- A real SRAM model. The macro's power is its Liberty view plus the
  specification's flat 1.5 mW per bank, 24.0 mW or a third of the total, and
  that view is typical only, so the SRAM rows do not move with the corner.
- Scan shift. The workload runs in functional mode with ``scan_en`` at 0.
- IR drop, which sign-off checks on its own.
- Any comparison at TT, where sign-off reports no power.

Levers
------

The parts of the power that a change to the design or the layout could
reach, ranked by the milliwatts at stake at SS. The figures are what the
part draws now, not what a change would save:

============================ ======== ======= =====================================================
Part                         SS mW    TT mW   What the data shows
============================ ======== ======= =====================================================
SRAM clock pins              17.17    17.17   Already gated to the accesses. In every bank
                                              ``wclk`` toggles in 37.5% of the cycles, the duty
                                              of ``wen_in``, and ``rclk`` in 2.4%, the duty of
                                              ``ren_in``.
flop clock pins              13.53    16.37   12,996 flops clocked in every cycle draw 13.40 mW.
                                              11,041 of them change their output in under 1% of
                                              the cycles (11.53 mW), and 6,826 of those are
                                              enable flops by their synthesis names (7.09 mW).
                                              The 4,752 gated flops draw 0.13 mW.
combinational logic          5.49     5.61    3.17 mW of it is switching.
clock tree buffers           5.29     6.71    3.79 mW of it is switching on the clock nets.
and inverters
registers, past the clock    1.35     1.20    0.41 mW of it is leakage.
pin
LVT standard cells as RVT    1.16     0.13    As RVT the same cells would leak about 0.199 mW at
                                              SS instead of 1.357 mW, by the ratio of each cell
                                              pair's mean Liberty leakage. The timing cost was
                                              not looked at.
hold buffers                 0.19     0.18    The 12,813 buffers take 4.93% of the cell area but
                                              0.27% of the power, 0.07 mW of it scan shift.
spare cells                  0.02     0.003   Nearly all of it is leakage.
============================ ======== ======= =====================================================

Not checked: the flop and SRAM clock pin rows rest on the Liberty conditions
of the clock pins under the second pass's duties, and no other split was
tried against them. The threshold swap figure is a ratio of library tables,
not a power pass on a swapped netlist.
