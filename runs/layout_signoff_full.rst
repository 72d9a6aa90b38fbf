Whole sign-off of the first routed block
========================================

Route9 is the netlist with 20 scan ports taken through the whole flow (clock
tree with the SRAM branch, repair at both corners with 20 ps of hold margin,
global and detailed routing on M2 to M7, fill, GDS). It is route8 with new
names for the SRAM clock cells: the first whole run on route8 stopped in
every check that reads the final netlist, because a cell and the net that it
drives had one name::

    ERROR equiv        0 of 1 items passed, 54 s
            error run: yosys exited with 1: .../layout/final.v:451285: ERROR: Cannot add cell `\sram_clock_column_0' because a signal with the same name was already created at .../layout/final.v:83492.7-83492.26!

The cells now end in ``_buffer``. Route9 came out with the same figures as
route8 in the flow.

Layout figures
--------------

The flow's figures are on the extracted layout; sign-off's are from its own
extraction, in each mode at each corner.

=========================================== ============= =============
Figure                                      slow (SS)     fast (FF)
=========================================== ============= =============
setup WNS, func (sign-off)                  +72.0 ps      +250.8 ps
hold WNS, func and shift (sign-off)         +2.7 ps       +2.4 ps
setup WNS, shift (sign-off)                 +5,315 ps     +5,597 ps
core_clk register mean (flow)               264.9 ps      174.1 ps
core_clk insertion, latest register (flow)  316.0 ps      220.1 ps
core_clk skew, registers (flow)             39.7 ps       39.4 ps
core_clk skew, registers and SRAMs (flow)   63.0 ps       61.0 ps
SRAM pins against the register mean (flow)  -30.2 ps      -27.3 ps
SRAM pins, spread among them (flow)         14.1 ps       5.5 ps
fabric_clk skew (flow)                      31.5 ps       18.1 ps
=========================================== ============= =============

====================================== ================================
Figure                                 route9
====================================== ================================
global route overflow                  136 tracks on 135 edges
detailed route violations              0
standard cells                         110,876 cells, 15,945 um2
SLVT share                             2.3 % of cells
hold buffers                           14,483, 924 um2, 5.8 % of cell area
design area (cells and SRAMs)          20,603 um2, 59 % of the core
====================================== ================================

The worst hold end is an input port register,
``g_link[12].u_ingress.port_word[46]`` from ``link12_data[46]``, at +2.4 ps
at FF: its minimum input delay of 0 counts from a register at the mean
(164.5 ps), and its own clock arrives 25 ps later (189.7 ps). The flow read
+7.1 ps on the same end.

Sign-off
--------

The command ran with ``-j 8`` on ``build/route/run9`` and took 41 minutes,
most of it in the clocks and constraints audit (about 16 minutes for each
mode at SS). Its verdict was SIGNOFF FAIL, with 20 checks passed.

Every layout and timing check passed: placement, macros, grid, routing (no
marker), drc (no marker beyond the 43,974 in the 13 rules that stock blocks
break too, on 76 of 378 windows), lvs, parasitics, corners, slack,
electrical, clocks, constrained, exceptions, sdc, and the netlist checks
equiv, rtl and crossings. Its own figures:

=============================== ==================
Figure                          sign-off
=============================== ==================
setup_slack_ns (func, SS)       0.072
hold_slack_ns (FF)              0.0024
clock_latency_ns (mean, SS)     0.268
clock_skew_ns                   0.041
clock_slew_ps (TT)              43.8
port_skew_ns                    0.020
utilisation_pct                 58.9
die_area_um2                    35,869
=============================== ==================

The checks that failed:

=========== ===========================================================
Check       Cause
=========== ===========================================================
bench       the testbench does not build: ``tb/gtu_tb.sv`` imports
            ``gtu_model_pkg``, which no file of the bench list declares
coverage    the same
mutants     the same
gatesim     the same, on both netlists
power, ir   no activity, since the workload is the bench's; the IR
            drop was therefore not measured
goals       no bench figures (``bench_events_per_lane_cycle``,
            ``bench_release_latency_cycles``)
structure   the ``[[allow]]`` entry for ``constant_output scan_out``
            matches nothing now that the chains drive ``scan_out``
record      runs/signoff.csv has no row: the run was not made with
            ``--record`` (make signoff now passes it)
=========== ===========================================================

None of these is a fault of the layout. The hold slack at the input port
registers (2.4 ps) is thin for a block whose flat timing at the chip can read
a few ps worse. Route10 and route11 repair hold again on the extracted
layout (Hold repair on the routed layout).
