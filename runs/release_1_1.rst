Release 1.1
===========

Release 1.1 is commit d87104c. It makes ``TRIGGER_COUNT`` saturate at all
ones (specification, section Sequencer) as a metal-only ECO on release 1.0's
routed layout, with 18 spare cells (run record "Release 1.1 ECO"). Its
figures were recorded by the whole sign-off ``signoff-1.1`` on commit
0e68f27, a clean checkout with an empty home, whose ``make signoff`` rebuilt
both layouts from nothing and wrote ``runs/signoff.csv``. The commits between
0e68f27 and the release commit change no input of the build: the record, the
run records, the documents and a script that reads DRC windows.

The release run
---------------

Run ``release-1.1`` checked out commit d87104c into an empty folder, with an
empty ``build/`` and an empty home, and ran on 25 December 2026::

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release                 # 73 min
    make handoff-check handoff-check-bad handoff-record NUM_CORES=8

``make signoff`` synthesized release 1.0's RTL and the 1.1 RTL, built release
1.0's layout to GDS, held its netlist to release 1.0's checksum, applied the
ECO, built the hand-off views, ran the sign-off command with the release
bars, then the project's own checks and the ECO record.

The whole sign-off ``signoff-1.1`` that wrote the record ran twice in the
same checkout. The first attempt's sign-off command was killed by the kernel
for memory after its coverage check, while three extra DRC runs (run record
"Release 1.1 ECO") went on beside it. Its build was kept, nothing else ran
beside the second attempt, and ``make signoff`` then passed with every own
check. The record moved by at most 1.06% (synthesis cells 87,451 to 88,376
for the 1.1 RTL; hold 0.011995 to 0.011987 ns, power 69.3609 to 69.3617 mW,
wire length +0.03%).

Sign-off
~~~~~~~~

The verdict of the sign-off command, without the times and notes of each
check::

    signoff 1.6d: gtu (block, asap7)
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       13 of 13 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gtu: 32 passed; not applicable: antenna, levels

The ``frozen`` check compared the ECO's final DEF with release 1.0's, which
the same run built from ``base/`` and held to release 1.0's netlist checksum
(``make base-check``: ``1298ced7...``, as in runs "Release 1.0")::

    PASS  frozen       13 of 13 items passed
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/V6: 0 changes
            pass layer/M7: 0 changes
            pass layer/V7: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

``equiv`` proved 17,780 register next states, 115 outputs and 2,336 macro
inputs of the ECO's netlist equal to the resynthesized 1.1 netlist, and
``rtl`` 18,345 register next states equal to the 1.1 RTL, both with
``scan_en`` at 0. ``faults`` caught all seven planted faults, among them
``trigger_count_wraps``, the wrapping count, which the saturation run fails.
The DRC deck ran on the draw of seed 1, 76 of the die's 378 windows, 4 of
them among the 12 that the ECO changed (run record "Release 1.1 ECO", which
gives the draws that checked the other 8).

Its figures (``report.json`` of the run):

================================ ================================= =================
Figure                           release-1.1                       release-1.0
================================ ================================= =================
setup slack, worst               +55.3 ps (``func``, SS)           +55.3 ps
hold slack, worst                +12.0 ps (SS), +12.9 ps (FF)      +12.0, +12.9 ps
setup and hold at TT             +197.2 ps, +16.9 ps               +197.4, +15.9 ps
clock slew at TT, worst          55.9 ps                           55.9 ps
static IR drop                   1.42 % (8.95 mV) ``VDD``,         1.42 %
                                 1.22 % ``VSS``
power on the workload at SS      69.36 mW                          69.36 mW
synthesis cells, placed cells    88,376, 112,302                   87,451, 112,302
cell area                        16,067.5 um2                      16,067.5 um2
wire length                      1,043,917 um                      1,043,596 um
mutants                          28 of 30 (93.3 %), control 100 %  the same
coverage                         99.3 % lines, 98.2 % branches     the same
faults                           7 of 7 caught                     6 of 6
DRC, router violations           0, 0                              0, 0
frozen                           0 cells added, removed, resized   not judged
                                 or moved; 40 nets rerouted
================================ ================================= =================

The worst TT hold path is the same in both runs (``scan_in[0]`` to the
``SI`` pin of ``g_link[7].u_ingress.port_word[60]``); its 1.0 ps difference
at TT, where SS and FF moved by under 0.01 ps, was not traced.

Own checks and the ECO record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed in the same ``make signoff``, with the figures of
release 1.0::

    reset_unknown_outputs: passed (reset_unknown_layout, reset_unknown_outputs,
                                   reset_unknown_rtl, reset_unknown_synth)
    scan_shift: passed (scan_order, scan_shift)
    clock_report: passed (clock_arrivals, clock_groups, clock_insertion_core,
                          clock_report, clock_skew_core, clock_sram_pins)
    timing_paths: passed (state_loop_single_cycle, timing_paths, timing_paths_found)
    vt_share: passed (slvt_share, vt_share)
    hold_buffers: passed (hold_buffer_area, hold_buffers)
    m7_use: passed (m7_abstract_free, m7_reserved_share, m7_signal_wires, m7_use)
    outline: passed (floorplan_utilization, outline, outline_aspect, outline_unchanged)

    PASS scan_order 0 of 20 chains differ from the chain list, 17740 flops traced
    PASS scan_shift 0 of 20 chains wrong, 1035 shift cycles
    func_SS PASS clock_skew_core 71.9 ps at SS func over 16357 flops and SRAM pins, limit 80
    func_SS PASS clock_insertion_core 338.6 ps at SS func over 16357 flops and SRAM pins, limit 350
    func_SS PASS state_loop_single_cycle 275.3 ps slack at SS func, launch core_clk 0.0 ps,
                 capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception
    PASS slvt_share 1.3% of 110706 cells, limit 28%
    PASS hold_buffer_area 4.98% of standard-cell area (12813 buffers, 791.9 of 15912.8 um2),
         limit below 10%
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 113224 routed nets on M7 inside the reservation, none allowed
    PASS floorplan_utilization 53.00% at the floorplan, target 53% within 1 point
    PASS outline_aspect die 267.840 x 133.920 um, 2.0000:1, target 2:1

The clock report equals release 1.0's own check group for group (SRAM pins
27.7 ps ahead of the core flops at SS and 28.6 ps at FF). ``make
eco-record`` passed, and its record equals that of run ``eco-1.1`` line for
line (runs "Release 1.1 ECO"): 18 spare cells, 40 nets, +320.3 um of wire,
and the new logic's timing::

    func   SS     setup into the clock-gate enable                       283.2
    func   SS     setup worst through the ECO's nets                     283.2
    func   FF     hold  into the clock-gate enable                       147.3
    func   FF     hold  worst through the ECO's nets                      24.9

Views
-----

``make handoff-record`` listed each view of ``build/handoff/``:

========================= =========== ================================================================
View                      Bytes       SHA-256
========================= =========== ================================================================
gtu.gds                   177,427,240 a5308a024f81764a9e3003a6e8eab8ac82cd885da10781112b96e7379c29b40c
gtu.lef                       203,304 d1bb580bdb91a5fa774603c15f4c943e92691ddd1913906fab15e6b16b2251b0
gtu.v                      21,583,699 a1d763f947d93456e95a8e3fcf234ce815ea8e3ce95197b2d011b7fa457445d9
gtu_func.sdc                    5,386 70cefb02fbe8d4e61d0a20a76a2de7620cd3ad946a05c75241c5fe68896d2368
gtu_shift.sdc                   4,754 21def94e3a8f88c95a89a9618dd6d2cea9ef6524cf9ffff8f71860312d73c1c7
gtu_func_SS.lib             3,342,558 2be12cbb132e60aeeab917358c965dd23189b6e4dc915d73963948d49dc4f089
gtu_func_FF.lib             3,345,319 0bca536579a3b5cb624c45f82fcf1f042adf92fe7f047f5cdcd6e90fdfe26c04
gtu_func_TT.lib             3,354,649 0337802ab1f41bd23beba4eba59ea852e20217a04fc321261c5994fee1924b00
gtu_shift_SS.lib            3,358,453 5b2ff7c31c8e42f831ec5e266f7949ac8c735cc9adade425c8eb9ebe3d8a347a
gtu_shift_FF.lib            3,361,862 64c579903b0c33984e84c56c5acf670b3cee97df7ec3935514c52f7c33e1747b
gtu_shift_TT.lib            3,367,985 c0068f7601099d1371e437be43625d0d628679f88bbb6b86d1dc953979bff3d4
gtu_SS.spef               226,769,527 5d299d6883c29526118b0329a2863a60ca6e5e024de296d80a9122b6a86e18dc
gtu_FF.spef               226,769,527 5d299d6883c29526118b0329a2863a60ca6e5e024de296d80a9122b6a86e18dc
gtu_TT.spef               226,769,527 5d299d6883c29526118b0329a2863a60ca6e5e024de296d80a9122b6a86e18dc
gtu_scan_chains.txt           929,410 43023bbb78df6379e6ff97d0d60f21400cb32062f8848536ca040a8b314dc65e
gtu_clock_report.txt            5,137 320bb218f7dbaf8875ae18147044bec0df75550d3b28feb0a294f5d8688fadac
========================= =========== ================================================================

The abstract is byte for byte release 1.0's (same size and SHA-256), and it
and the six timing models equal the copies in ``views/``: sign-off's
``rebuilt`` check passed on all seven. The scan chain order and both SDC
files are release 1.0's as well. The netlist, the GDS, the models, the SPEF
files and the clock report are new. The three SPEF files are byte for byte
one file: since release 1.1 the hand-off extracts as sign-off does, and that
extraction gives the same parasitics at every corner, as sign-off's own show
(187.68 pF of wire capacitance at SS, FF and TT in ``report.json``).

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` passed every item::

    PASS abstract_class class BLOCK, BLOCK wanted
    PASS supply_pin_VDD VDD on M9, M9 wanted
    PASS supply_pin_VSS VSS on M9, M9 wanted
    PASS signal_pin_layers 0 of 1280 signal pins off M4 and M5
    PASS abstract_lower_layers layers not obstructed over the whole block: 0 ()
    PASS abstract_m9_free 0 M9 obstructions, none wanted over the supply pins
    PASS abstract_m7_open 21 M7 obstructions, none over the whole block
    PASS model_pins_gtu_func_SS 1280 pins in .../gtu_func_SS.lib against 1280 in the abstract
    (the same for gtu_func_FF, gtu_func_TT, gtu_shift_SS, gtu_shift_FF, gtu_shift_TT)
    PASS netlist_ports 1280 ports in the netlist against 1280 in the abstract
    PASS spef_SS 0 loaded nets without parasitics , 1845 drivers without load left out
    PASS spef_FF 0 loaded nets without parasitics , 1845 drivers without load left out
    PASS model_corners_gtu_func 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.62
    PASS model_corners_gtu_shift 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.62

The SPEF items count the eight unread AHB inputs among the drivers without
load: OpenROAD's extraction writes no entry for a port without wire, and the
check, which took them for loaded nets, was changed for that (commit
1cfaf35). That change was not tried on a bad SPEF. ``make
handoff-check-bad`` failed the same check on the bad views, as it must, with
all four expected misses::

    MISS abstract_m9_free 1 M9 obstructions, none wanted over the supply pins
    MISS abstract_m7_open 1 M7 obstructions, none over the whole block
    MISS model_corners_gtu_func 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00
    MISS model_corners_gtu_shift 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00

Pictures
--------

``make picture-eco`` on the run's build drew the ECO pictures. The zoom came
out byte for byte the same as the one drawn on the build of ``eco-1.1`` from
the same DEF, and the whole-block picture differed in a few bytes; the
release run's copy is the one committed (``doc/gtu_eco.png``).

To rebuild
----------

Release 1.1, from a clean checkout of commit d87104c::

    make signoff SIGNOFF_ARGS=--release
    make handoff-check handoff-check-bad handoff-record
    make eco-record picture-eco

Release 1.0, from a clean checkout of commit 16157a8, as its record says.

