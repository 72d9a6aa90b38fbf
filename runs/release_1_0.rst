Release 1.0
===========

Release 1.0 is commit 16157a8. Its layout is the one that the flow builds
from commit 5d7978c, on which the whole sign-off ``signoff-closure`` passed
from a clean checkout and recorded ``runs/signoff.csv``. The commits between
change no input of the layout: the hook after detailed routing moved into
``tools/`` (the routed DEF came out bit for bit the same, ``layout-int8``
against ``layout-int7``), the hand-off's timing session reads the SDC again
after the SPEF (its six models came out byte for byte the same, and only the
logged port-budget reference registers changed), and the run records and
documents.

The release run
---------------

Run ``release-1.0`` checked out commit 16157a8 into an empty folder, with an
empty ``build/`` and an empty home, and ran on 25 December 2026::

    make signoff NUM_CORES=8 SIGNOFF_ARGS=--release            # 70 min
    make handoff-check handoff-check-bad handoff-record NUM_CORES=8   # 20 min
    make picture-routed NUM_CORES=8

``make signoff`` rebuilt synthesis, the layout to GDS and the hand-off
views, ran the sign-off command with the release bars, in which an open item
fails and every recorded figure is compared with ``runs/signoff.csv``, and
then ran the project's own checks.

A first call with ``SIGNOFF_ARGS="--release --record"`` was refused by the
sign-off command (``SIGNOFF ERROR``: a release compares figures with the
record, which another run must write), after the build and before any check.
Its build folder was emptied and the run above started again from nothing.
An earlier release run on commit 29adce0 printed the same verdict from the
sign-off command, but the machine was shut down while its own checks ran, and
its logs were lost; ``release-1.0`` replaces it.

Sign-off
~~~~~~~~

The verdict of the sign-off command, without the times and notes of each
check::

    signoff 1.6d: gtu (block, asap7)
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gtu: 31 passed; not applicable: frozen, antenna, levels

Two of its notes bear on the open points: the DRC deck ran on 76 of the
die's 378 windows, and paths that touch ``fakeregfile_128x64`` are estimates,
since its timing views are typical only.

Its figures (``report.json`` of the run):

================================ =================================
Figure                           release-1.0
================================ =================================
setup slack, worst               +55.3 ps (``func``, SS)
hold slack, worst                +12.0 ps (SS), +12.9 ps (FF)
clock slew at TT, worst          55.9 ps
static IR drop                   1.42 % (8.95 mV) ``VDD``
power on the workload at SS      69.36 mW
synthesis cells, placed cells    87,451, 112,302
cell area                        16,067.5 um2
die                              267.84 x 133.92 um, 35,869 um2
mutants                          28 of 30 (93.3 %), control 100 %
coverage                         99.3 % lines, 98.2 % branches
design-review faults             6 of 6 caught
DRC, router violations           0, 0
================================ =================================

Each figure equals the one that ``signoff-closure`` recorded, and the
record check passed on all 17.

Own checks
~~~~~~~~~~

Every own check passed in the same ``make signoff``::

    reset_unknown_outputs: passed (reset_unknown_layout, reset_unknown_outputs,
                                   reset_unknown_rtl, reset_unknown_synth)
    scan_shift: passed (scan_shift)
    clock_report: passed (clock_arrivals, clock_groups, clock_insertion_core,
                          clock_report, clock_skew_core, clock_sram_pins)
    timing_paths: passed (state_loop_single_cycle, timing_paths, timing_paths_found)
    vt_share: passed (slvt_share, vt_share)
    hold_buffers: passed (hold_buffer_area, hold_buffers)
    m7_use: passed (m7_abstract_free, m7_reserved_share, m7_signal_wires, m7_use)
    outline: passed (floorplan_utilization, outline, outline_aspect, outline_unchanged)

    func_SS PASS clock_skew_core 71.9 ps at SS func over 16357 flops and SRAM pins, limit 80
    func_SS PASS clock_insertion_core 338.6 ps at SS func over 16357 flops and SRAM pins, limit 350
    func_SS PASS state_loop_single_cycle 275.3 ps slack at SS func, launch core_clk 0.0 ps,
                 capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception
    PASS slvt_share 1.3% of 110706 cells, limit 28%
    PASS hold_buffer_area 4.98% of standard-cell area (12813 buffers, 791.9 of 15912.8 um2),
         limit below 10%
    PASS m7_reserved_share 1407 of 4185 M7 tracks reserved (33.6%), at least one third
    PASS m7_signal_wires 0 of 113206 routed nets on M7 inside the reservation, none allowed
    PASS floorplan_utilization 53.00% at the floorplan, target 53% within 1 point
    PASS outline_aspect die 267.840 x 133.920 um, 2.0000:1, target 2:1

The SRAM clock pins' offset from the core flops' mean was -27.7 ps at SS and
-28.6 ps at FF in both modes.

State loop
~~~~~~~~~~

The own timing check's path report of the sequencer's state loop, at SS in
``func`` on sign-off's parasitics: the state register through the hit logic
back to itself in one ``core_clk`` period, with no multicycle path and no
maximum-delay exception::

    Startpoint: u_control.u_sequencer.state[1]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_control.u_sequencer.state[1]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.4   15.8    4.3    4.3 ^ core_clk (in)
         2   22.8   17.8   28.6   32.9 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
         6   61.2   61.1   63.7   96.6 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    6.2   17.8   82.5  179.1 ^ clkbuf_2_4__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
        24   91.4   90.7   45.7  224.8 ^ clkbuf_leaf_4_core_clk/Y (BUFx16f_ASAP7_75t_L)
        49   42.6   43.2   69.7  294.5 ^ clkbuf_leaf_182_core_clk/Y (BUFx24_ASAP7_75t_L)
                    46.5    6.6  301.2 ^ u_control.u_sequencer.state[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.3   17.8   62.7  363.9 ^ u_control.u_sequencer.state[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.2   26.3   29.4  393.3 ^ hold23051/Y (HB1xp67_ASAP7_75t_L)
         7    5.9   30.2   22.0  415.3 v u_control._3969_/Y (INVx2_ASAP7_75t_L)
        10   10.7   68.5   40.5  455.8 ^ rebuffer3989/Y (INVx2_ASAP7_75t_L)
        12   10.9   72.2   61.0  516.8 ^ u_control._4080_/Y (OR2x2_ASAP7_75t_L)
         5    5.7   40.3   51.1  567.8 ^ u_control.u_sequencer._07174_/Y (OR2x2_ASAP7_75t_L)
         1    0.5   14.8   12.9  580.7 v u_control.u_sequencer._07175_/Y (INVx1_ASAP7_75t_L)
         1    2.2   25.0   31.6  612.4 v u_control.u_sequencer._07176_/Y (AND5x1_ASAP7_75t_L)
         1    0.7   11.6   29.2  641.6 v u_control.u_sequencer._07177_/Y (AND5x1_ASAP7_75t_L)
         1    0.6   16.7   40.5  682.1 v u_control.u_sequencer._07184_/Y (OR4x1_ASAP7_75t_L)
         1    1.0   17.8   36.6  718.6 v u_control.u_sequencer._07185_/Y (OR3x1_ASAP7_75t_L)
         4    2.8   35.3   47.1  765.8 v u_control.u_sequencer._07329_/Y (AO221x1_ASAP7_75t_L)
         2    3.1   20.2   36.5  802.3 v u_control.u_sequencer._07330_/Y (AND2x2_ASAP7_75t_L)
        20   14.8   93.9   46.3  848.6 ^ u_control.u_sequencer._07331_/Y (INVx2_ASAP7_75t_L)
         8    7.5   55.7   43.3  891.9 v rebuffer7541/Y (INVx2_ASAP7_75t_L)
         2    1.3   35.3   25.8  917.7 ^ u_control.u_sequencer._07462_/Y (OAI21x1_ASAP7_75t_L)
         1    0.5   15.8   28.4  946.1 ^ u_control.u_sequencer._07546_/Y (AND3x1_ASAP7_75t_L)
         1    0.6   17.9   27.2  973.3 ^ u_control.u_sequencer._07574_/Y (AO32x1_ASAP7_75t_L)
                    17.9    0.0  973.3 ^ u_control.u_sequencer.state[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                 973.3   data arrival time
        ... capture clock path through the same buffers ...
                    41.2    5.3 1255.7 ^ u_control.u_sequencer.state[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1225.7   clock uncertainty
                           45.5 1271.2   clock reconvergence pessimism
                          -22.6 1248.6   library setup time
                                1248.6   data required time
    -------------------------------------------------------------------------
                                1248.6   data required time
                                -973.3   data arrival time
    -------------------------------------------------------------------------
                                 275.3   slack (MET)

    PASS state_loop_single_cycle 275.3 ps slack at SS func, launch core_clk 0.0 ps, capture core_clk 1000.0 ps, one period 1000.0 ps, no max_delay exception

Views
-----

``make handoff-record`` listed each view of ``build/handoff/``:

========================= =========== ================================================================
View                      Bytes       SHA-256
========================= =========== ================================================================
gtu.gds                   177,401,288 81de2b9f4d7037cc3e415da27e5e9f3569efb70faa17677afe70a052625b0148
gtu.lef                       203,304 d1bb580bdb91a5fa774603c15f4c943e92691ddd1913906fab15e6b16b2251b0
gtu.v                      21,582,623 1298ced74d3ede414e74875ba84ecd56c55c8f09ca4e8a00f16c6a7a77dbaff6
gtu_func.sdc                    5,386 70cefb02fbe8d4e61d0a20a76a2de7620cd3ad946a05c75241c5fe68896d2368
gtu_shift.sdc                   4,754 21def94e3a8f88c95a89a9618dd6d2cea9ef6524cf9ffff8f71860312d73c1c7
gtu_func_SS.lib             3,331,533 b9d4098bb82b80acf0ec4ab53b6a1a9b4cfab063831f2a191f174791d5bd9299
gtu_func_FF.lib             3,345,749 52e8967658a254afedcf7c9424c511b28a70425df6af974fd1d2383112a3f287
gtu_func_TT.lib             3,353,918 401c5a8e6cb49f9742f5e9a79a5a43db38dd3a95971643500cc82603e8641cdf
gtu_shift_SS.lib            3,348,039 3f293bc16401f425b7ecc52aad2fd4a59c1dc3bacc11527c91d9fe9ba2879786
gtu_shift_FF.lib            3,363,284 eb6c3eee41cb27885ccdd5aa5ef802b6395d5fd407f913aee336bea7927a6afd
gtu_shift_TT.lib            3,367,761 d7ff2761325e4afae318f277737383c8a743ff2cd1a18f75409274ca034c1a0b
gtu_SS.spef               181,204,079 f7fb4c20bc786df5075e3f15b560324fc1933c15262232d94a15dd86d4a3be9b
gtu_FF.spef               181,204,305 896a3893f2687d6622d5902b99de8afff1e0d8c578ddad26a6a53c46b22e3893
gtu_TT.spef               181,204,176 124a3f87d99fcb20f26d7d13c3596f5bf96ec295873eb37b041b21ec4ca24803
gtu_scan_chains.txt           929,410 43023bbb78df6379e6ff97d0d60f21400cb32062f8848536ca040a8b314dc65e
gtu_clock_report.txt            5,138 190a53f739b274ce2c6449c871badeda07fab8bae5a6c7b37b34dd5af4f4a20e
========================= =========== ================================================================

The abstract and the six timing models equal the copies in ``views/``: the
sign-off's ``rebuilt`` check passed on all seven.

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
    PASS spef_SS 0 loaded nets without parasitics , 1855 drivers without load left out
    PASS spef_FF 0 loaded nets without parasitics , 1855 drivers without load left out
    PASS model_corners_gtu_func 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.61
    PASS model_corners_gtu_shift 0 of 548 output and clock tree arcs not faster at FF, mean FF/SS 0.61

``make handoff-check-bad`` failed the same check on the bad views, as it
must, with all four expected misses::

    MISS abstract_m9_free 1 M9 obstructions, none wanted over the supply pins
    MISS abstract_m7_open 1 M7 obstructions, none over the whole block
    MISS model_corners_gtu_func 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00
    MISS model_corners_gtu_shift 548 of 548 output and clock tree arcs not faster at FF, mean FF/SS 1.00

The hand-off's clock report (``gtu_clock_report.txt``, on the router's
extraction) reads 69.1 ps of skew and 332.6 ps of insertion delay over all
``core_clk`` sinks at SS, and 71.3 ps of skew at FF; the integration notes'
clock table is an excerpt of it. The hand-off's timing sessions logged a
worst setup slack of +19.3 ps at SS in ``func`` on the router's own timer,
against sign-off's +55.3 ps.

Layout picture
--------------

``make picture-routed`` drew ``doc/gtu_routed.png`` from the run's routed
DEF. It came out byte for byte the same as the committed picture, which the
README shows.

After the release
-----------------

Two changes to the project's own checks came after the release commit and
change nothing that the layout or the views are built from.

The own scan check of the release simulated each chain's length and
inversion, not the order of its flops. Commits dce468b and 554e910 add a
trace of every chain through the netlist (``scripts/scan_chain_trace.py``):
from ``scan_in`` through buffers, delay cells and inverters to each SI pin,
and on to ``scan_out``, compared flop by flop with the chain list. On the
release run's netlist and chain list (``make own-scan-shift`` with
``FLOW_DIR`` set to that run's build)::

    scan_chain_expect: 20 chains, 17740 flops, longest 907, 28 spare flops off the chains
    PASS scan_order 0 of 20 chains differ from the chain list, 17740 flops traced
    PASS scan_shift 0 of 20 chains wrong, 1035 shift cycles
    scan_shift: passed (scan_order, scan_shift)

A first version of the trace missed chains 8 and 9: timing repair had put
``CKINVDCx16`` and ``CKINVDCx20`` inverters on two links, which the trace
did not yet take for inverters. Each of those links holds two inverters, so
the chain list's inversions stand.

``make own-checks-selftest`` on the same build (16 minutes) then found that
the M7 bad inputs could not be made: the router's final DEF carries no
blockages, and the generator looked for the reservation there. Commits
64697cc and d552ffd take it from the floorplan DEF. With that, every bad
input missed as it must, the swapped chain list among them::

    selftest reset_unknown_synth: missed as it must
    selftest scan_shift: missed as it must
    selftest scan_order: missed as it must
    selftest slvt_share: missed as it must
    selftest hold_buffer_area: missed as it must
    selftest m7_reserved_share: missed as it must
    selftest m7_signal_wires: missed as it must
    selftest m7_abstract_free: missed as it must
    selftest clock_skew_core: missed as it must
    selftest clock_groups: missed as it must
    selftest state_loop_single_cycle: missed as it must
    selftest outline_unchanged: missed as it must

``make port-budget-fixed`` (commit 8c9dfef) ran on the release run's build
with ``FLOW_DIR`` and ``HANDOFF_DIR`` set to it and its inputs held as built
(``-o``), in 9 minutes 38 seconds beside other runs. Its table is in the
integration notes, section Port budgets. The session stopped with an error,
as it must, on a copy of ``gtu_func.sdc`` without port budgets::

    Error: port_budget_fixed.tcl, 53 no max path -from link*_valid link*_data[*]

Sign-off's DRC on this kit runs the deck on 76 of the die's 378 windows of
about 10 um, drawn by the run's seed. To see more of the release layout,
the DRC check alone ran fourteen more times on the release run's build, from
its checkout, each into a folder of its own::

    signoff run signoff/gtu.toml -D synth_dir=build/synth -D flow=build/flow \
        --only drc --seed N -j 4 --out .../drc/seedN       # N = 2 to 15, -j 3 for 12 and 13

Each passed with 0 violations (``PASS  drc  3 of 3 items passed``, 16 to 21
minutes each, up to three side by side). ``scripts/drc_window_union.py``
placed each window file on the die's 27 x 14 grid from its own shapes and
counted the windows that the fifteen draws (the release run's and these)
covered together::

    release-1.0 signoff/gtu/drc: 76 window files, 76 distinct windows
    drc/seed2/drc: 76 window files, 76 distinct windows
    drc/seed3/drc: 76 window files, 76 distinct windows
    drc/seed4/drc: 76 window files, 76 distinct windows
    drc/seed5/drc: 76 window files, 76 distinct windows
    drc/seed6/drc: 76 window files, 76 distinct windows
    drc/seed7/drc: 76 window files, 76 distinct windows
    drc/seed8/drc: 76 window files, 76 distinct windows
    drc/seed9/drc: 76 window files, 76 distinct windows
    drc/seed10/drc: 76 window files, 76 distinct windows
    drc/seed11/drc: 76 window files, 76 distinct windows
    drc/seed12/drc: 76 window files, 76 distinct windows
    drc/seed13/drc: 76 window files, 76 distinct windows
    drc/seed14/drc: 76 window files, 76 distinct windows
    drc/seed15/drc: 76 window files, 76 distinct windows
    union: 335 of 378 windows

The other 43 windows were not checked by any draw.
