Timing constraints
==================

Kniphofia-GTU has two clocks from the west edge, ``core_clk`` for the links,
the reorder buffer and the sequencer, and ``fabric_clk`` for the AHB-Lite
slave. They are asynchronous to each other. The block is timed in two modes,
each with its own constraint file: ``func`` (constraints/gtu_func.sdc) and
``shift`` (constraints/gtu_shift.sdc). Times are in ps and capacitances in fF,
as the ASAP7 libraries use them.

Clocks
------

============== ======== ============ ============= ============= ============
Clock          Port     ``func``     ``shift``     Setup uncert. Hold uncert.
============== ======== ============ ============= ============= ============
``core_clk``   west     1000 ps or   10000 ps      30 ps         8 ps
                        909 ps
``fabric_clk`` west     2000 ps or   10000 ps      40 ps         8 ps
                        1818 ps
============== ======== ============ ============= ============= ============

The ``func`` period of ``core_clk`` is 1000 ps for the 1.0 GHz part and
909 ps for the 1.1 GHz grade (specification, section Speed grades). The
grade also times ``fabric_clk`` at 1818 ps, twice its ``core_clk`` period,
because the testbench that gives sign-off its power workload clocks it so.
The chip runs it at 2000 ps at both grades. The file reads both periods in
ps from the environment variables ``CORE_CLK_PERIOD`` and
``FABRIC_CLK_PERIOD`` and stops with an error when one is missing, so that
no tool times the block at a period nobody chose. Each sign-off
configuration sets them in its ``func`` mode, and the Makefile passes the
grade's to synthesis, layout and the hand-off. Every bound that follows a
clock is derived from its period, and the tables below call the
``core_clk`` period P and the ``fabric_clk`` period F.

The mode is set by case analysis on the test ports. In ``func`` both
``scan_en`` and ``test_mode`` are held at 0, so the scan paths and the reset
bypass are not timed there. In ``shift`` both are held at 1: every flop loads
from its chain and the reset ports reach the flops without the synchronizers.
Before the clock tree the clocks are ideal. Once the flow has built the tree
it sets ``::clock_tree_built`` and sources the file again, and the clocks are
then propagated.

Port budgets
------------

A port budget is the share of the period that the logic outside the block
takes. It is counted from the mean arrival of the clock at the block's own
registers, not from the clock port, so that the budget does not move when the
tree gets deeper. The constraint files take the clock argument of every
``set_input_delay`` and ``set_output_delay`` from ``at_mean_arrival`` of the
sign-off helper. Before the tree this is only ``-clock``. After the tree it
adds ``-reference_pin``, naming the register whose clock arrives closest to
the mean at every corner, and the port delay then counts from that pin.

For example, a link input with a budget of 350 ps arrives 350 ps after the
mean clock edge at the registers. The first register behind the pin has
P - 350 - 30 ps, less its setup time, for the input buffer and the wire from
the north or south edge: 620 ps at 1.0 GHz and 529 ps at 1.1 GHz. The
budgets of the links and the trigger word stay the same in ps at both
grades, because the chip's logic beyond the ports does not get faster.

====================== ================ ================ =========== =========== ========
Interface              Ports            Clock            Input (ps)  Output (ps) Load
====================== ================ ================ =========== =========== ========
links                  ``link*``        ``core_clk``     0 to 350    0 to 350    4 fF
trigger word           ``trig_*``       ``core_clk``                 0 to 550    10 fF
AHB-Lite               ``ahb_*``        ``fabric_clk``   0 to 900    0 to 900    4 fF
scan chains 0 to 17    ``scan_*[k]``    ``core_clk``     0 to 0.4 P  0 to 0.4 P  4 fF
scan chains 18 and 19  ``scan_*[k]``    ``fabric_clk``   0 to 0.4 F  0 to 0.4 F  4 fF
test controls          ``scan_en``,     ``core_clk``     0 to 0.4 P
                       ``test_mode``
====================== ================ ================ =========== =========== ========

The figures hold for ``func``. In ``shift`` every port except the resets
has 0 to 4000 ps (40% of the test period) against the clock of its interface.
Every input is driven by a ``BUFx4_ASAP7_75t_L``, the clocks included.

The scan ports have no function in ``func``, but the chains' last flops also
drive the block's logic, so their outputs are timed in both modes. A chain
holds flops of one clock only, and its ports take that clock. The split of
chains 0 to 17 on ``core_clk`` and 18 and 19 on ``fabric_clk`` must match the
stitching of the layout flow.

On-chip variation
-----------------

Every cell and net delay is derated by 5%, late paths up and early paths down.
The register file ``fakeregfile_128x64`` has only a typical Liberty view, so
its own delays are derated by 10% in both directions. Every figure that rests
on the register file's timing is therefore an estimate.

Exceptions
----------

Each exception in the files carries its reason as a comment. The table
collects them.

================================== ========= ===================================================
Exception                          Mode      Reason
================================== ========= ===================================================
case analysis on ``scan_en``,      both      selects the mode (0 in ``func``, 1 in ``shift``)
``test_mode``
``sta_preset_clear_arcs_enabled``  both      reset assertion reaches the flops and
                                             ``link<N>_ready`` through the synchronizers' clear
                                             pins, which the timer skips by default
max delay from ``core_rst_n``, P;  ``func``  asynchronous input, bounded by one period of its
from ``fabric_rst_n``, F                     own clock
max delay from ``core_rst_n`` to   ``func``  ready must be low at the first edge after the reset
``link*_ready``, P                           asserts, which leaves P - 350 - 30 ps (620 or
                                             529 ps) inside the block
max delay from either reset,       ``shift`` the tester holds the resets inactive while the
10000 ps                                     chains shift
false hold from both resets        both      the release passes a synchronizer, so the ports
                                             have no hold requirement
max delay between the clocks, P,   ``func``  every crossing ends at a synchronizer or at data
with                                         that a synchronized handshake qualifies
``-ignore_clock_latency``
max delay between the clocks,      ``shift`` the same crossings, bounded by one test period
10000 ps
false hold between the clocks      both      unrelated edges have no hold relation
================================== ========= ===================================================

The resets are asynchronous inputs. They have no input delay, and a maximum
delay bounds every path from them instead. That is where the assertion of
``core_rst_n`` reaches ``link<N>_ready``, which is the ready register ANDed
with the synchronized core reset. The output delay of 350 ps is subtracted
from the bound, so the path through the synchronizer's clear pin, the AND and
the output buffer must fit in P - 350 - 30 ps.

Between ``core_clk`` and ``fabric_clk`` the constraints use a maximum delay with
``-ignore_clock_latency`` and a false path for hold, never clock groups, so
every crossing keeps a bound. The crossings are the reset levels passed to the
other domain, the four-phase commit and snapshot requests and acknowledges,
each through a two-flop synchronizer, and the program and status words that
the handshakes qualify. One ``core_clk`` period is shorter than the two
synchronizer stages that any qualified word waits for, so the data is stable
before it is loaded. The bound only gets tighter at 909 ps, and the
handshake's timing does not depend on it, so the argument holds at both
grades.
