Hold buffers by path class
==========================

The signed-off layout (route11) carries 14,492 hold buffers, 924 um2 or 5.8%
of the standard-cell area, against the specification's limit of 10%. They
were counted by the kind of path they delay, four in five sat on scan shift
paths, and the scan chains were re-ordered after the clock tree to take
about a fifth of those away.

Counting them
-------------

``scripts/hold_buffer_classes.tcl`` takes every cell that hold repair named
``hold<N>`` and follows it back through buffers, delay cells and inverters to
its real driver, and forward to its real loads. A buffer whose loads are all
scan inputs (or a scan output port) is a scan shift buffer. Otherwise it is a
link input buffer if its driver is a ``link*`` port, an SRAM read buffer if
its driver is an SRAM pin, and a functional buffer if it reaches any other
pin. A buffer without a driver or without a load fails the check, and so does
a layout without hold buffers. It reads a DEF (``DEF=``) in OpenROAD, or the
flow's database (``ODB=``) in the router's own shell, and writes its table to
``REPORT``. On the placed DEF (no hold buffers) and on the self-test's DEF with
8,000 unconnected ``hold<N>`` cells it printed, as it must::

    MISS hold_buffer_classes 0 hold buffers, 0 that trace to no driver or no load
    MISS hold_buffer_classes 8000 hold buffers, 8000 that trace to no driver or no load

On route11 it gives:

================ ======= ======== ==============
Class            Buffers Area um2 Endpoints
================ ======= ======== ==============
scan shift        11,637    725.8         11,297
link input            85      7.8            148
SRAM read data         0      0.0              0
other functional   2,770    190.6          3,741
total             14,492    924.2
================ ======= ======== ==============

Of the functional buffers, 1,073 sit in front of SRAM inputs (mostly
``wdata_in`` and ``wmask_in``) and 1,226 in front of register D pins driven
by logic. Neither is large enough to look for a cause in the
flow first.

Cause
-----

The chains are stitched by location after the first global placement, when
no clock tree exists. Of the 17,720 links between neighbours on a chain,
6,969 joined flops on different leaf nets of the tree, and 83% of those links
had hold buffers, against 52% of the links inside one leaf. Across two leaves
the launch and capture clocks part above the leaf buffers, so the 5% derate
counts against the whole unshared part of the tree, and a Q-to-SI path of
30 ps at FF has little to set against it.

Fix
---

``flow/scan_reorder.tcl`` runs in POST_CTS_TCL, after the SRAM clocks and the
port buffers and before timing repair. It traces each chain in the database,
keeps its flops, its first and last flop and its clock, visits the leaf nets
on a nearest-neighbour path from the first flop, and within a leaf goes from
flop to nearest flop. SI pins then move to the new predecessor, and
``scan_chains.txt`` is written again in the same format::

    [INFO FLW-0986] 6969 links between leaf nets before re-ordering
    [INFO FLW-0991] 1650 links between leaf nets after re-ordering

Two first attempts gave the rules that the script now keeps. When the
first flop of a chain changed, the port buffer behind ``scan_in`` still stood
by the old first flop during hold repair, and the placer moved it back to the
port afterwards, so about ten ``scan_in`` paths ended the stage up to 32 ps
below zero.
The first and last flops now stay where the stitch put them, next to their
ports and already held to its end rules. And when SI was joined straight to
the predecessor's QN, it undid the inverter pairs that repair after placement
had put in front of some scan inputs to take them off critical outputs
(setup before repair fell from 28.8 to 0.0 ps on a bank write path). Each flop
now keeps the net that fed its old successor's SI.

Results
-------

Both re-ordered runs (layout-holdfix-leaf2opt and layout-holdfix-leaf) start
from route11's placement and run the clock tree stage onward on four threads.
Leaf2opt improves the leaf path with 2-opt moves, and leaf is the committed
script. Figures are the flow's, the routed
ones after extraction, and the last two rows are sign-off's slack check:

================================== ========= ========= =========
Figure                             route11   leaf2opt  leaf
================================== ========= ========= =========
hold buffers after the tree         13,461    11,304    11,182
hold buffers at global route        14,483    13,920    12,024
of which scan shift                 11,636     9,193     9,083
of which other functional            2,762     4,599     2,854
hold buffer area at global route    5.79 %    5.41 %    4.69 %
hold WNS FF, global route           20.0 ps   20.0 ps   20.0 ps
setup WNS SS, global route          51.1 ps   32.9 ps   -1.7 ps
overflow edges, global route        129       91        121
hold buffers, routed                14,492    13,921    12,026
hold WNS FF, routed                 15.5 ps   15.7 ps   15.2 ps
setup WNS SS, routed                60.9 ps   43.6 ps   55.4 ps
detailed route violations           0         0         0
sign-off setup SS                   72.0 ps   not run   71.5 ps
sign-off hold FF                    8.5 ps    not run   11.7 ps
================================== ========= ========= =========

Routed, the classes of leaf are:

================ ======= ======== ======= ========
Class            route11          leaf
---------------- ---------------- ----------------
..               Buffers Area um2 Buffers Area um2
================ ======= ======== ======= ========
scan shift        11,637    725.8   9,085    538.6
link input            85      7.8      87      8.0
SRAM read data         0      0.0       0      0.0
other functional   2,770    190.6   2,854    194.9
total             14,492    924.2  12,026    741.5
================ ======= ======== ======= ========

Sign-off's slack and electrical checks passed on leaf::

    PASS  electrical   13 of 13 items passed, 625 s
    PASS  slack        42 of 42 items passed, 626 s
    figures: period_ns=1 setup_slack_ns=0.071467 hold_slack_ns=0.011702

Its worst hold path is still ``link2_data[49]`` into its port register, at
+11.7 ps against +8.5 on route11.

Setup at global route is the weak figure. In leaf, setup repair at global
route ended at +45.5 ps, and the 842 hold buffers and the reroute after them
took 47 ps from a sorter-to-bank write path through the crowded middle of the
field. Leaf2opt crosses leaves on nearly as many links as leaf (1,645 against
1,650) and its order inside the leaves differs in most links. Its
global-route hold repair added 2,616 buffers, most at SRAM inputs and
logic-driven D pins, where leaf added 842, and the functional class grew by
1,800 although the order touches no functional path. The runs could not tell how
much of that comes from the order inside the leaves and how much from the
spread of the global-route stage. Routed and extracted, leaf's setup is
5.4 ps below route11's, and sign-off's is 0.5 ps below.

What is left: the hold margin
-----------------------------

Hold is repaired to 20 ps past zero (HOLD_SLACK_MARGIN), and that margin now
sets most of the scan class. The scan shift buffers were taken out of the
global-route databases, and the scan input slack at FF was read on placement
estimates:

======================== ======= =======
Slack without buffers    route11 leaf
======================== ======= =======
below 0 ps                   214      40
0 to 8 ps                  1,668     305
8 to 20 ps                 9,165   8,427
20 ps or more              6,693   8,968
======================== ======= =======

In leaf, 8,427 scan inputs meet hold by 8 to 20 ps without a buffer and get
one only for the margin. A typical one inside a leaf, from leaf2opt's global
route::

    28.96  204.72 v g_link[1].u_ingress.buffer_entry[0][9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    12.17  216.89 v hold15228/Y (HB1xp67_ASAP7_75t_L)
   204.18  204.18   clock network delay (propagated)
   -26.89  185.29   clock reconvergence pessimism
     7.59  192.88   library hold time
                     24.04   slack (MET)

Without the HB1xp67 it has about 12 ps. A Q-to-SI path is a few microns of
wire between neighbours, so routing and extraction move it far less than the
port paths that the margin was set for. A margin of its own for the
scan inputs was tried in two runs on top of leaf (layout-holdfix-margin10 and
layout-holdfix-margin10r), with the tree and routing hooks
changed in a copy only (not committed). Every other end is repaired to 20 ps
first, with the scan inputs held out by a hold false path, and then the
exception is removed and all ends are repaired to 10 ps (5 ps in the repair
after detailed routing, against 15). Margin10 held out every scan input, and
margin10r only the paths from registers, so that ``scan_in`` keeps the full
margin:

============================ ========= ========= =========
Figure                       leaf      margin10  margin10r
============================ ========= ========= =========
hold buffers, global route   12,024    3,880     5,035
of which scan shift          9,083     853       854
hold buffer area             4.69 %    1.69 %    2.14 %
setup WNS SS, global route   -1.7 ps   59.5 ps   12.1 ps
setup WNS SS, routed         55.4 ps   65.6 ps   35.3 ps
hold WNS FF, routed          15.2 ps   6.2 ps    9.1 ps
sign-off setup SS            71.5 ps   77.0 ps   45.4 ps
sign-off hold FF             11.7 ps   -0.9 ps   8.5 ps
============================ ========= ========= =========

Margin10 failed sign-off's hold check on one end of 36,441::

    fail hold/func/FF: -0.000855 ns (at least 0), scan_in[6] to g_link[4].u_ingress.port_word[63]$_DFFE_PP_/SI

That is a port path, which sign-off read 7 ps worse than the flow's
extraction, as the routed repair's own comment expects of port ends. Hence
margin10r. It passed sign-off's slack check, with hold at +8.5 ps on a scan
input (``g_link[9].u_ingress.buffer_entry[0][36]`` into ``[3][43]``) and
setup at +45.4 ps, 27 ps below route11's on a sorter-to-bank write path. The
functional class and the setup figures of these trials spread as widely as
those of leaf and leaf2opt, so only the scan class is a firm result of them.

Not checked
-----------

- No whole sign-off was run on any of these layouts. Leaf and the two margin
  trials had sign-off's slack and electrical checks only, and leaf2opt had
  none. No GDS was written, so DRC, LVS and the clock, IR and antenna checks
  are open.
- The scan shift simulation passed on leaf's routed netlist with its chain
  list (20 chains, 1,035 shift cycles, no wrong bit). It checks length and
  inversion only, so the order in the list was compared with a trace of the
  routed database (20 of 20 chains in the listed order).
- ``scripts/check_floorplan.tcl`` compares the list with the placed DEF by
  chain membership, which the re-order keeps, and passes with the new list.
  Its chain trace stops at the CKINVDC buffers that repair puts in some scan
  paths after the tree, on route11's final DEF as on ours, so it was not used
  on the routed layouts.
- Equivalence, the reset simulation and the other own checks were not run on
  the new netlists.
- Setup at global route is below route11's in both re-ordered runs, and
  negative in leaf. No setting was found that makes that stage repeat
  closely enough to separate the order's effect from the spread.

On the release layout
---------------------

The re-order is in the flow from commit e49d871 on. The lower scan-input
margin was not adopted, since its trials moved setup by as much as the
placement spread does and the 20 ps margin is what the chip's flat timing
relies on. On ``layout-int2``, which the release run rebuilt bit for bit,
the same script (``DEF=build/flow/gtu_final.def REPORT=... openroad -exit
-no_init scripts/hold_buffer_classes.tcl``) gives:

================ ======= ======== =========
Class            Buffers Area um2 Endpoints
================ ======= ======== =========
scan shift         8,643    514.8     8,468
link input           122     10.8       225
SRAM read data         0      0.0         0
other functional   4,048    266.3     4,282
total             12,813    791.9
================ ======= ======== =========

That is 4.93% of 16,067.5 um2 of standard cells, against 5.8% on route11.
Of the functional class, 1,342 buffers sit in front of SRAM write inputs
(data, mask, address and enable), which need about 50 ps of hold at every
corner, and 1,944 between logic and register inputs. The scan class still
holds two thirds of the buffers, because a chain also crosses from one leaf
to the next about 1,650 times and the 20 ps margin applies to every link.
