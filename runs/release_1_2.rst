Release 1.2
===========

Release 1.2 is commit eff7b69. It lays out the 1.1 RTL again on every mask
with a power plan, and keeps release 1.1's function, outline and pins (run
record "Release 1.2 power recovery"). Its figures were recorded by the whole
sign-off ``signoff-1.2b`` on the build of commit 927a857; the release commit
adds only that record (``runs/signoff.csv``) to it.

The release run
---------------

Run ``release-1.2`` checked out commit eff7b69 into an empty folder, with an
empty ``build/`` and an empty home, and ran on 26 December 2026::

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release                 # 118 min
    make handoff-check handoff-check-bad handoff-record NUM_CORES=8

``make signoff`` synthesized the 1.1 RTL, built the layout to GDS from the
floorplan, built the hand-off views, ran the sign-off command with the
release bars, then the project's own checks, their self-test and the pin
comparison with release 1.1's abstract. No release 1.0 base or ECO stage
takes part. The final DEF came out byte for byte that of ``signoff-1.2b``'s
build; the GDS differs in its header.

An earlier release run of the first 1.2 layout (``release-1.2-try``, commit
7c0c53b) failed ``faults`` for lack of disk space and is not a release (run
record "Release 1.2 power recovery", section The first release run).

Sign-off
~~~~~~~~

The verdict of the sign-off command, without the times and notes of each
check::

    signoff 1.6d: gtu (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gtu: 31 passed; not applicable: frozen, antenna, levels

``lock`` compared the nine locked files (the bench among them) and the
pending list, ``rebuilt`` the abstract and the six timing models with
``views/``, and ``record`` each of the 15 recorded figures with
``runs/signoff.csv``: all equal. Of the 94 figures in the run's
``report.json``, all but the RTL simulation's run time equal those of
``signoff-1.2b``. ``equiv`` proved 17,780 register next states, 115 outputs
and 2,336 macro inputs of the layout's netlist equal to the synthesized
netlist, and ``rtl`` 18,345 register next states equal to the 1.1 RTL, both
with ``scan_en`` at 0. ``lvs`` found no short and none of 99,765 nets open.
The DRC deck ran on the draw of seed 1, 76 of the die's 378 windows, and
44,977 markers lie in 14 rules that stock blocks break too, which the check
does not judge.

Its figures (``report.json`` of the run):

================================ ================================= =================
Figure                           release-1.2                       release-1.1
================================ ================================= =================
setup slack, worst               +33.7 ps (``func``, SS)           +55.3 ps
hold slack, worst                +7.3 ps (FF), +27.3 ps (SS)       +12.9, +12.0 ps
setup and hold at TT             +156.5 ps, +16.0 ps               +197.2, +16.9 ps
clock slew at TT, worst          48.4 ps                           55.9 ps
static IR drop                   1.34 % (8.43 mV) ``VDD``,         1.42 %, 1.22 %
                                 1.09 % ``VSS``
power on the workload at SS      64.16 mW (leakage 2.62 mW)        69.36 (3.54) mW
synthesis cells, placed cells    84,563, 98,559                    88,376, 112,302
cell area                        15,115.6 um2                      16,067.5 um2
wire length                      1,086,069 um                      1,043,917 um
mutants                          28 of 30 (93.3 %), control 100 %  the same
coverage                         99.3 % lines, 98.2 % branches     the same
faults                           7 of 7 caught                     7 of 7
DRC, router violations           0, 0                              0, 0
================================ ================================= =================

Own checks
~~~~~~~~~~

Every own check passed in the same ``make signoff``, with the figures of
``signoff-1.2b``::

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

    func_SS PASS clock_skew_core 67.0 ps at SS func over 16357 flops and SRAM pins, limit 80
    func_SS PASS clock_insertion_core 315.7 ps at SS func over 16357 flops and SRAM pins, limit 350
    func_SS PASS state_loop_single_cycle 158.5 ps slack at SS func, launch core_clk 0.0 ps,
                 capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception
    PASS slvt_share 1.5% of 96963 cells, limit 28%
    PASS hold_buffer_area 0.82% of standard-cell area (1973 buffers, 122.7 of 14960.8 um2), limit below 10%
    PASS hold_buffer_count 1973 hold buffers, limit 6400
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 99454 routed nets on M7 inside the reservation, none allowed
    PASS m7_abstract_free 0 reserved M7 tracks under the 21 M7 obstructions of build/handoff/gtu.lef, none allowed
    PASS floorplan_utilization 52.19% at the floorplan, target 53% within 1 point
    PASS outline_aspect die 267.840 x 133.920 um, 2.0000:1, target 2:1
    PASS outline_unchanged die 267.840 x 133.920 um at 0 0, floorplan 267.840 x 133.920 um at 0 0, rows unchanged

The own checks' self-test made all 13 bad inputs miss, as they must, and the
pin comparison passed and missed on the copy with one pin moved::

    PASS abstract_pins_equal 1282 pins with equal direction, use and shapes, size 267.84 BY 133.92 ;
    MISS abstract_pins_equal 1 differences between ... gtu_reference.lef and ... gtu_moved.lef,
         such as: ahb_haddr[0] shapes differs

The clock report put the SRAM clock pins 35.7 ps (SS) and 30.2 ps (FF)
before the core flops' mean, against the planned 30 ps.

Views
-----

``make handoff-record`` listed each view of ``build/handoff/``:

========================= =========== ================================================================
View                      Bytes       SHA-256
========================= =========== ================================================================
gtu.gds                   171,177,464 de5a4d4e6edb73d5084930773bb3cc063edf08b897196893726030c434098131
gtu.lef                       203,400 0c9b504fd7119627520e054eb2f1ba2dc90ef588489017aa36128233df8f6253
gtu.v                      19,892,810 cd984994501c4890a37e0b2ed3d419bf71ca4a0919a7fec078861fee401e211c
gtu_func.sdc                    5,386 70cefb02fbe8d4e61d0a20a76a2de7620cd3ad946a05c75241c5fe68896d2368
gtu_shift.sdc                   4,754 21def94e3a8f88c95a89a9618dd6d2cea9ef6524cf9ffff8f71860312d73c1c7
gtu_func_SS.lib             3,272,654 1f0ba360ce981a12ee298a976fbf826a15e0c90d2aa0fe5aacec9e58014a858a
gtu_func_FF.lib             3,298,933 ea3ee4d15cfcf049d6a0e22048a4395d54da215231463d79c5891b4bcd229d3f
gtu_func_TT.lib             3,304,149 07bd4dd2b1705ec5a4b2bc33b3c392acf6488041346f51789584c460df2ba3b2
gtu_shift_SS.lib            3,288,293 1e6f59813aa60aa106b8740fced6fa323a1307034e05249719b50759e1133d30
gtu_shift_FF.lib            3,313,629 0afe083308f8f0f6087171a20008c34609112d7a2c96d2e11c7323c06b113413
gtu_shift_TT.lib            3,316,623 7543f1b96d85476dfb84c9f22b39c38cef329ff6713ad631155ca0f20d625af0
gtu_SS.spef               221,511,409 c800ad08775fd5150fc4014da084784f7774dda1082c10b22c63a378b5fda90a
gtu_FF.spef               221,511,409 c800ad08775fd5150fc4014da084784f7774dda1082c10b22c63a378b5fda90a
gtu_TT.spef               221,511,409 c800ad08775fd5150fc4014da084784f7774dda1082c10b22c63a378b5fda90a
gtu_scan_chains.txt           929,410 7092c66cbcfcf41ce84a5bc1ff30991dd6b6e527f662c17f52c0028e04815cba
gtu_clock_report.txt            5,138 bab7195c9add95a2969a23b17db4f516eae1805181b99b00143e485a767c5223
========================= =========== ================================================================

The abstract and the six timing models equal the copies in ``views/``
(sign-off's ``rebuilt`` check, and byte for byte). The abstract differs from
release 1.1's (SHA-256 d1bb580b...) in its obstructions only: its 1,282 pins
are equal (the pin comparison above). The netlist, the GDS, the models, the
SPEF files, the scan chains and the clock report are new; both SDC files are
release 1.1's. The three SPEF files are one file, since the extraction gives
the same parasitics at every corner (194.92 pF of wire capacitance at SS, FF
and TT in ``report.json``).

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` passed every item::

    PASS abstract_class class BLOCK, BLOCK wanted
    PASS supply_pin_VDD VDD on M9, M9 wanted
    PASS supply_pin_VSS VSS on M9, M9 wanted
    PASS signal_pin_layers 0 of 1280 signal pins off M4 and M5
    signal pins by side: north 528 south 528 east 178 west 46
    PASS abstract_lower_layers layers not obstructed over the whole block: 0 ()
    PASS abstract_m9_free 0 M9 obstructions, none wanted over the supply pins
    PASS abstract_m7_open 21 M7 obstructions, none over the whole block
    PASS model_pins_gtu_func_SS 1280 pins in .../gtu_func_SS.lib against 1280 in the abstract
    (the same for gtu_func_FF, gtu_func_TT, gtu_shift_SS, gtu_shift_FF, gtu_shift_TT)
    PASS netlist_ports 1280 ports in the netlist against 1280 in the abstract
    PASS spef_SS 0 loaded nets without parasitics , 1849 drivers without load left out
    PASS spef_FF 0 loaded nets without parasitics , 1849 drivers without load left out
    PASS model_corners_gtu_func 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.60; 0 arcs in one model only
    PASS model_corners_gtu_shift 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.60; 0 arcs in one model only

``make handoff-check-bad`` failed the same check on the bad views (the
abstract before its M7 and M9 cuts, and each mode's slow model in place of
its fast one), as it must, with all four expected misses::

    MISS abstract_m9_free 1 M9 obstructions, none wanted over the supply pins
    MISS abstract_m7_open 1 M7 obstructions, none over the whole block
    MISS model_corners_gtu_func 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00; 0 arcs in one model only
    MISS model_corners_gtu_shift 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00; 0 arcs in one model only

The hand-off's own timing sessions (the models' writer) read the link inputs
at +3.8 ps of hold at FF and the trigger word at +40.1 ps of setup at SS on
``signoff-1.2b``'s build, whose views equal these (Integration notes,
section Release 1.2).

Pictures
--------

The placement of the release layout is byte for byte that of the first 1.2
layout (``3_place.def``), so the placed picture (``doc/gtu_placed.png``)
stands. The routed picture (``doc/gtu_routed.png``) was drawn with ``make
picture-routed`` from the final DEF of ``layout-1.2-vtport``, which equals
the release run's.

To rebuild
----------

Release 1.2, from a clean checkout of commit eff7b69::

    make signoff SIGNOFF_ARGS=--release
    make handoff-check handoff-check-bad handoff-record
    make power-breakdown
