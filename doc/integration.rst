Integration notes
=================

Kniphofia-GTU is delivered as one flat ASAP7 block, routed on M1 to M7 with
its power mesh on M8 and M9. The die is 267.84 x 133.92 um. It holds about
111,000 standard cells and 16 ``fakeregfile_128x64`` SRAMs, and takes two
asynchronous clocks, ``core_clk`` at 1 GHz and ``fabric_clk`` at 500 MHz.
These notes give the chip team what it needs to place, route and time the
block. The port behaviour is in the Kniphofia-GTU interface document, and the
floorplan in Floorplan, power grid and scan.

The figures below come from the routed layout of run ``layout-route11``
(record: Hold repair on the routed layout). A clean checkout rebuilt the same
layout, with the same slack, and the whole sign-off run on it passed (record:
Whole sign-off from a clean checkout): 72.0 ps of setup slack at SS and
8.5 ps of hold slack at FF, and 1.36% static drop on VDD.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final layout
of the flow folder (``FLOW_DIR``, ``build/flow`` by default). ``make
handoff-check`` reads them back in OpenROAD against each other.

================== ============================================================
File               Content
================== ============================================================
``gtu.gds``        the final GDS, a copy of the flow's merged stream
``gtu.lef``        abstract: pins, obstructions, and the M7 reservation left free
``gtu.v``          the routed netlist, with scan chains and the clock tree
``gtu_SS.lib``     timing model at SS (0.63 V, 100 C), ``func`` mode
``gtu_FF.lib``     timing model at FF, ``func`` mode
``gtu_TT.lib``     timing model at TT, ``func`` mode
``gtu_SS.spef``    parasitics of the routed layout, for the SS corner
``gtu_FF.spef``    parasitics for the FF corner
``gtu_TT.spef``    parasitics for the TT corner
``gtu_func.sdc``   the block's constraints in functional mode (ps, fF)
``gtu_shift.sdc``  the block's constraints in scan shift mode
================== ============================================================

Each timing model is written in a session of its own with only that corner's
libraries loaded. With several corners loaded, the fast model takes the slow
corner's clock-to-output, which would hide hold misses at the chip.
The models are written from the functional SDC without its
``set_driving_cell`` line, because the model would otherwise add the driving
cell's delay to every arc. The chip's own drivers then count once. On the
current layout every clock-to-output and clock tree arc of ``gtu_FF.lib`` is
shorter than at SS, 0.61 times as long on average.

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
resistance and capacitance. They differ only in name, and the corner comes from
the Liberty read with them. Outputs that drive nothing (spare carry outputs of
full adders and 20 unused tie cells, 314 in all) have no wire and so no entry
in the SPEF.

The timing models leave out exceptions with ``-through`` or ``-to``, which
affects one constraint: ``core_rst_n`` to ``link<N>_ready`` within 1000 ps. The
model times that path as an ordinary arc. For flat timing, read ``gtu.v`` with
a SPEF and one of the SDC files. Both SDC files source the sign-off command's
port-budget helper (``at_mean_arrival``), and a chip tool that lacks it needs
the port delays replaced by fixed ones from the table under Port budgets.

The SRAMs have no layout of their own in the kit, so their cells in
``gtu.gds`` are empty. The chip's GDS merge must supply the
``fakeregfile_128x64`` layout.

Pins
----

The abstract has 1,280 signal pins and the two supply pins. Signal pins sit on
the die edge, on M5 for the north and south edges and on M4 for the east and
west edges.

============ ===== ===== ======================================================
Edge         Layer Pins  Ports
============ ===== ===== ======================================================
north        M5    528   ``link0`` to ``link7``, western two thirds, link 0 west
south        M5    528   ``link8`` to ``link15``, in the same slots as links 0-7
east         M4    178   ``trig_*`` on the northern half, ``ahb_*`` on the southern
west         M4    46    clocks near the middle, resets, ``scan_*``, ``test_mode``
top          M9    2     ``VDD`` and ``VSS``
============ ===== ===== ======================================================

Clocks
------

The tree was built to balance the flops and the 32 SRAM clock pins together,
with the SRAM pins about 30 ps ahead of the register mean on purpose. The
figures below are from the flow's final clock report of run ``layout-route11``,
with one corner at a time and the extracted layout. Insertion delay is the
mean arrival at the group's clock pins after the clock port, and skew is the
spread of the arrivals in the group.

=========== =================== ====== ================ ========= =============
Clock       Sinks               Corner Insertion (ps)   Skew (ps) Latest (ps)
=========== =================== ====== ================ ========= =============
core_clk    16,325 registers    SS     264.9            39.7      316.0
core_clk    32 SRAM clock pins  SS     234.8            14.1      263.4
core_clk    registers and SRAMs SS                      63.0
fabric_clk  1,423 registers     SS     261.1            31.5      296.2
core_clk    16,325 registers    FF     174.1            39.4      220.1
core_clk    32 SRAM clock pins  FF     146.8            5.5       160.3
core_clk    registers and SRAMs FF                      61.0
fabric_clk  1,423 registers     FF     169.1            18.1      193.9
=========== =================== ====== ================ ========= =============

The SRAM pins are 30.2 ps ahead of the register mean at SS and 27.3 ps at FF.
Skew across the flops and all SRAM pins stays within the specification's
80 ps, and the latest arrival within its 350 ps insertion delay. The report
has no separate group for the port registers, which are part of the registers
above. The timing models carry the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin.

Port budgets
------------

A port budget is the share of the period that the logic outside the block may
take. It counts from the mean arrival of the clock at the block's registers,
not from the clock port, so the chip must balance its side of each interface
to that arrival (the clock port plus the insertion delay above). For example,
at SS a link input launched by a chip register whose ``core_clk`` arrives at
the same time as the block's mean (264.9 ps after the block's clock port) may
take up to 350 ps to reach the pin.

============ ================ ============ ============= ============
Interface    Ports            Clock        Input (ps)    Output (ps)
============ ================ ============ ============= ============
links        ``link*``        core_clk     0 to 350      0 to 350
trigger word ``trig_*``       core_clk                   0 to 550
AHB-Lite     ``ahb_*``        fabric_clk   0 to 900      0 to 900
============ ================ ============ ============= ============

The lower figure of each range is the hold side: the chip's path must take at
least that long after the mean arrival. The test ports and their budgets in
both modes are in Timing constraints, section Port budgets.

M7 reservation
--------------

The chip's trigger broadcast crosses the block on M7. The block keeps 67 of
every 200 M7 tracks free for it, in bands 4.288 um wide every 12.8 um from the
die's west edge, over the full height: 21 bands, 1,407 of the 4,185 tracks
(33.6%). In the layout they are routing blockages, and no wire of the block
enters them. The power grid's M7 straps run between the bands.

The abstract must show the chip router the block's own M7 metal and nothing
over the bands. The router's abstract writer, with occupied layers bloated,
covers every layer in use over the whole die, M7 included. ``make handoff``
therefore reads the bands from the layout's M7 blockages and cuts them out of
the M7 obstruction (``scripts/abstract_m7.py``). The abstract then has 21 M7
obstructions, one between each pair of bands, and M1 to M6 and M8 are
obstructed over the whole block. The chip routes only the reserved M7 tracks
over the block, on track, so its wires keep their spacing to the block's
metal at the band edges.

The project's own M7 check (``make own-m7``) reads the abstract and passes:
no reserved track lies under an M7 obstruction. On the abstract as written
before the cut, the same check misses with all 1,407 reserved tracks covered.

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, one of each net every 21.6 um
(``VSS`` from x = 4.28 um, ``VDD`` from x = 7.48 um), running from
y = 1.071 um to 132.849 um. The abstract has no M9 obstruction, so the chip
connects to the straps from its own M9 or through V9 from the pad layer. The
block's M8 mesh is obstructed in the abstract.

The block's static drop limit is 2% of 0.63 V (12.6 mV) at SS, with each SRAM
bank at 1.5 mW. The chip's drop to the block's M9 pins adds to the block's
own, so the chip must budget its grid and bumps for the sum. The floorplan's
estimate for the block's straps was 0.65%. The sign-off run measured 1.36% on
VDD (8.54 mV, worst at bank 9's SRAM) and 1.13% on VSS, fed at the M9 pins
with ideal supplies, at 69.6 mW on the testbench's workload. That leaves the
chip about 0.64% of the 2% for its own grid, if the block's limit is read as
the whole budget.

Reset
-----

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through a synchronizer of their own clock. Each must be held low
for at least 32 ns with both clocks running, so that the other domain sees it.
The release has no hold requirement, and each reset port is bound to one
period of its own clock (1000 ps and 2000 ps). The Kniphofia-GTU interface
document, section Resets, gives what each reset alone does.

Scan
----

The block has 20 scan chains of SDFH flops, with no chain mixing clocks:

======== ============ ======================================================
Chains   Clock        Flops
======== ============ ======================================================
0 to 17  core_clk     906 or 907 each
18, 19   fabric_clk   709 and 710
======== ============ ======================================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. SDFH has only an
inverted output, so every stage inverts. Shift runs both clocks at 100 MHz
with ``scan_en`` and ``test_mode`` at 1, as ``gtu_shift.sdc`` sets them. In
functional mode both are 0. ``test_mode`` makes the reset ports bypass the
synchronizers, and the tester holds both resets inactive while the chains
shift. ``scan_en`` feeds a buffer tree inside the block. The reset
synchronizer flops are not on any chain, since no ASAP7 scan flop has an
asynchronous clear. The chain order is written to ``scan_chains.txt`` in the
flow's results folder, which is not one of the hand-off views.

SRAM figures
------------

The kit gives the ``fakeregfile_128x64`` SRAM a typical Liberty view only.
The block's constraints derate its delays by 10% instead of 5% at every
corner, but every figure that touches an SRAM (its paths in the timing models,
the SRAM clock pins' insertion and skew above, and the drop from its 1.5 mW)
is an estimate.

Checks on the views
-------------------

``make handoff-check`` reads the abstract with the kit's technology LEF, each
timing model, and the netlist with both SPEF files and ``gtu_func.sdc``, all in
OpenROAD. It checks that the abstract is a block with its supply pins on M9
only, its signal pins on M4 and M5, M1 to M6 and M8 obstructed over the die,
no M9 obstruction and no M7 obstruction over the whole die, that the pins of
every model and the ports of the netlist equal the abstract's pins, and that
every loaded net has parasitics. It then holds every clock-to-output and
clock tree arc of the FF model below the same arc at SS. On the current views
all of these pass, and the netlist with ``gtu_SS.spef`` reads 67.3 ps of setup
slack at SS. ``make handoff-check-bad`` runs the same check on the abstract
before the cut and with the SS model in place of the FF one, and fails as it
must.
