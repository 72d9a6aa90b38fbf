Kniphofia-GTU specification
===========================

Kniphofia-GTU is the global trigger unit of the emulation interconnect chip.
Emulation partitions send it timestamped condition events over 16 links
instead of lockstep trigger bits. The unit writes each event as one bit of a
64-bit bitmap for its design cycle, and evaluates those bitmaps in
design-cycle order with an 8-state trigger sequencer, one design cycle per
clock. It emits one trigger word for every evaluated design cycle.

A design cycle is evaluated only when every enabled link has promised, by a
watermark, that it will send nothing older, and only after every event that
came before that promise has been written.

The block is one flat ASAP7 level (``gtu``) at 1.0 GHz, with about 50,000
standard cells and 16 two-port SRAMs.

Clocks and modes
----------------

=============== ========= ===============================================
Clock           Frequency Use
=============== ========= ===============================================
``core_clk``    1.0 GHz   links, sorter, banks, release, sequencer
``fabric_clk``  500 MHz   AHB-Lite slave and the program shadow
=============== ========= ===============================================

The two clocks are asynchronous. In the ``shift`` mode both run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. The ``func`` mode has both at 0.

Setup uncertainty is 30 ps on ``core_clk`` and 40 ps on ``fabric_clk``, and
hold uncertainty is 8 ps on both. Timing is signed off at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF.

Ports
-----

======================== ====== ========= ==========================================
Port                     Dir    Clock     Description
======================== ====== ========= ==========================================
``core_clk``             in               core clock, west edge
``fabric_clk``           in               fabric clock, west edge
``core_rst_n``           in     async     core reset, active low
``fabric_rst_n``         in     async     fabric reset, active low
``link<N>_valid``        in     core_clk  word offered on link N (N = 0 to 15)
``link<N>_data[63:0]``   in     core_clk  link word
``link<N>_ready``        out    core_clk  link N accepts a word at this edge
``trig_valid``           out    core_clk  trigger word valid (no back-pressure)
``trig_word[63:0]``      out    core_clk  trigger word
``ahb_hsel``             in     fabric    AHB-Lite slave select
``ahb_haddr[31:0]``      in     fabric    address
``ahb_htrans[1:0]``      in     fabric    transfer type
``ahb_hwrite``           in     fabric    write
``ahb_hsize[2:0]``       in     fabric    size, only word (2) is supported
``ahb_hburst[2:0]``      in     fabric    burst type, not used by the slave
``ahb_hprot[3:0]``       in     fabric    protection, not used by the slave
``ahb_hwdata[31:0]``     in     fabric    write data
``ahb_hready``           in     fabric    previous transfer has ended
``ahb_hreadyout``        out    fabric    slave ready
``ahb_hresp``            out    fabric    0 OKAY, 1 ERROR
``ahb_hrdata[31:0]``     out    fabric    read data
``scan_en``              in     test      scan shift enable
``test_mode``            in     test      reset ports bypass the synchronizers
``scan_in[19:0]``        in     test      scan chain inputs
``scan_out[19:0]``       out    test      scan chain outputs
======================== ====== ========= ==========================================

Links 0 to 7 enter on the north edge, links 8 to 15 on the south edge. The
trigger output and AHB are on the east edge, and the clocks, resets and test
ports on the west edge. A link transfer happens at a rising edge of
``core_clk`` where ``link<N>_valid`` and ``link<N>_ready`` are both 1. The
scan ports are present in the RTL with ``scan_out`` at 0. The chains are
stitched in the layout.

Link words
----------

======== =================================================================
Bits     Field
======== =================================================================
[39:0]   design-cycle timestamp ``ts``
[45:40]  condition, 0 to 63
[47:46]  kind: 01 event, 10 watermark, 00 and 11 malformed
[53:48]  even parity: bit 48+k is the XOR of byte k (bits 8k+7 to 8k), k = 0 to 5
[63:54]  reserved, must be 0
======== =================================================================

A word is checked in this order, and counted at most once:

1. A parity mismatch in any of bits [53:48] drops the word and increments
   ``PARITY_COUNT[N]``.
2. A kind of 00 or 11, or a reserved bit at 1, drops the word and increments
   ``MALFORMED_COUNT[N]``.
3. An event whose ``ts`` is below the link watermark ``W[N]`` is late. It is
   dropped and increments ``LATE_COUNT[N]``.

Dropped words do not change ``W[N]``. Words on one link carry nondecreasing
timestamps, and timestamps do not wrap within a run.

Ordering rule
-------------

Each link has a watermark ``W[N]``, the oldest design cycle that the link may
still send. A watermark word with value ``w`` sets ``W[N]`` to ``max(W[N], w)``
and an event with timestamp ``t`` sets it to ``max(W[N], t)``. The update
happens when the word enters the sorter, not when it arrives at the port.

The global watermark ``G`` is the minimum of ``W[N]`` over the enabled links.
With no link enabled, nothing is released. The release pointer ``R`` is the
next design cycle to evaluate. Design cycle ``R`` is evaluated, and ``R``
incremented, in a clock in which all of these hold:

* the run is on,
* ``R < G_aligned``, where ``G_aligned`` is the minimum of the ``W[N]``
  registers as they stood exactly five clocks earlier, one clock for each
  sorter stage, so that an event that entered the sorter one clock before a
  watermark is written before that watermark's release reads its row,
* no event that has lost its bank is still in flight with a bucket at or below
  ``R``.

Bucket ``b`` (the design cycle) lives in bank ``b[3:0]``, row ``b[10:4]``. The
16 x 128 rows hold exactly the window ``[R, R+2048)``. An event with
``ts >= R + 2048`` is held off: it waits at the head of its lane queue and the
link's ready falls, so no word is lost. While an event is held off, ``W[N]``
itself is raised to its timestamp, so a held event never stops ``G``. A term
in the minimum alone would not be enough, because it disappears when the
event is admitted, one or more clocks before it enters the sorter, and ``G``
would fall back in between. The copy of ``R`` that the ingress checks use may be a few clocks
old, which only holds events off for longer.

Events for one bucket from several links, or from one link in several
clocks, are merged: the bitmap holds the OR of their condition bits, and the
order of their writes is free. When several buckets of one bank meet in one
clock, the oldest bucket (lowest timestamp) is written, and the entries of
every younger bucket return to their lane's replay register. A replay enters
the sorter again ahead of that lane's next word, with its key recomputed from
the current ``R``, so the oldest bucket of a bank always wins. A bank conflict
delays only the younger bucket. It can delay a release only when ``R`` reaches
the loser's bucket, and then by at most the sorter's five stages plus one
clock. The release also waits in the clock in which the loser finally wins,
because its write lands at the end of the next clock.

Run start, stop and link enable
-------------------------------

A run starts when a commit sets ``CONTROL.run`` from 0 to 1. The core then
takes 16 clocks to start:

1. every ``link<N>_ready`` is 0,
2. every word in the lane queues, the sorter and the replay registers is
   discarded,
3. every valid bit is cleared, ``R``, ``G`` and every ``W[N]`` are set to the
   start cycle ``S`` (``START_CYCLE``), and every copy of ``R`` is refreshed,
4. the counters are cleared, the sequencer state is 0 and its running count
   is ``COUNT[0]``,
5. ready rises on the enabled links.

A commit that clears ``CONTROL.run`` stops the run: ready falls on every link
and no further design cycle is released. Design cycles already released are
still evaluated and get their trigger words. Words already accepted may still
be written, and are discarded at the next run start. While the run is off, ``link<N>_ready`` is
0, so no word is accepted.

A link whose ``LINK_ENABLE`` bit is 0 has ready at 0 and takes no part in the
minimum. When a commit enables a link during a run, the link's watermark
follows the larger of ``G`` and ``R`` upwards (``W[N] = max(W[N], G, R)``) for
16 clocks, until the first
minimum that includes the link has left the watermark pipeline. Only then
does its ready rise. Note that ``G`` can step back for a clock or two just
after an enable, because a minimum taken before the link was included is
still in the pipeline, which is why ``R`` is taken too. ``R`` never steps
back. An event of that link below ``W[N]`` is then late. When a commit
disables a link during a run, its ready falls at once, and its words that have
not entered the sorter are discarded without being counted.

Pipeline and figures
--------------------

Cycle ``c0`` is the clock edge at which a word is transferred at the port.

====== ========================================= ==============================================
Cycle  Event path                                Watermark and release path
====== ========================================= ==============================================
c1     port register and ingress buffer          port register
c2     parity, kind and window checks
c3     late check, key = bucket - ``R``; a
       replay takes the slot and the queue holds
c4-c8  bitonic sorter, 2 compare-exchange        ``W[N]`` updated as the word enters c4,
       levels a stage                            16-way minimum, ``G`` delayed to ``G_aligned``
c9     equal buckets merged, each bank takes     release decision on ``G_aligned``
       its oldest bucket, losers to replay
c10    bank write registers, write at the end    read address at the macro pins, read at the end
c11                                              read data through the in-field read mux, registered
c12                                              hit computed for all 8 states
c13                                              sequencer step, trigger word register
c14                                              ``trig_valid`` and ``trig_word`` at the port
====== ========================================= ==============================================

The testbench holds the design to these figures:

=================================== ======= =====================================================
Figure                              Value   Condition
=================================== ======= =====================================================
release latency                     14      clocks from the edge that transfers a releasing
                                            watermark to the first edge at which the receiver
                                            samples the trigger word of that design cycle,
                                            when ``R`` had caught up with ``G`` (limit 16)
sustained ingress                   1.0     events entering the sorter per lane per clock, with
                                            every link offering an event each clock and no bank
                                            conflict (link N at design cycle d + N); with
                                            ``LANES`` = 8 each link gets 0.5
window                              2048    design cycles from ``R``
minimum event-to-trigger distance   14      clocks, so an event must arrive before its bucket's
                                            releasing watermark
=================================== ======= =====================================================

``LANES`` sets the sorter's lanes (8 to 16). With 16, each link owns a lane.
With 8, links 2k and 2k+1 share lane k in alternate clocks, and the sorter is
still built for 16 inputs with the unused ones tied off. The shipped
configuration is given under Sizing.

Sizing
------

The first synthesis of the full RTL (slow corner, LVT, registers kept as
written, no scan, recorded in the run record "Sizing synthesis") gave these
counts. ``LANES`` was then set to the value that comes nearest the planned
50,000 cells.

=================================== ============ ============ =========
Unit                                LANES = 16   LANES = 8    Planned
=================================== ============ ============ =========
16 link ingress units               25,398       24,190       9,600
sorter                              9,335        8,816        11,000
bank select                         197          202          8,000
top-level logic outside the units   8,539        8,544
16 banks with valid bits            24,610       24,521       9,000
watermark                           2,540        2,604        2,400
release                             1,400        1,403        1,000
sequencer                           4,801        4,821        4,500
counters                            8,413        8,040        6,000
AHB registers, crossings and        4,242        4,310        (with
synchronizers                                                 counters)
total cells                         89,491       87,467       52,000
flops                               17,908       17,748       14,500
=================================== ============ ============ =========

Both settings are well above the estimate, which counted too few cells for
the ingress buffers, the 2,048 row valid bits and the 57 counters. Neither
setting reaches 50,000, and 8 lanes comes nearer, so the shipped
configuration is ``LANES`` = 8. Links 2k and 2k+1 then share lane k, each
lane still takes one event per clock, and each link is accepted at up to
half an event per clock. The sorter stays built for 16 inputs with the
unused ones tied off, so the same RTL builds with 16 lanes.

Memories
--------

Each of the 16 banks is a ``fakeregfile_128x64`` behind ``gtu_sram_128x64``.
A valid bit for each of the 2,048 rows, in flops, replaces clearing. A row
whose bit is clear reads as zero, and a read clears its bit. A write to a
valid row writes the merged condition bits with those bits as the mask. A
write to an invalid row writes the merged bits with a full mask and sets the
bit. Reset and run start clear every valid bit in one clock, so stale rows
from power-up, an earlier run or scan shift are never evaluated.

A read and a write of the same row never happen in one clock. Both SRAM
clocks of a bank are gated, and open only in clocks that read or write that
bank, or while ``scan_en`` is 1.

Sequencer
---------

The sequencer has 8 states. State ``s`` holds ``MASK[s]`` and ``VALUE[s]``
(64 bits each), ``NEXT_STATE[s]`` (3 bits) and ``COUNT[s]`` (32 bits). It keeps
the current state and a 32-bit running count.

For each evaluated design cycle ``d`` with bitmap ``B``, the current state
``s`` hits when ``(B & MASK[s]) == VALUE[s]``. On a hit with a running count of
0 or 1, the sequencer fires: the state becomes ``NEXT_STATE[s]`` and the
running count is loaded with ``COUNT`` of that next state. On a hit with a
larger running count, the count decreases by 1. Without a hit nothing
changes. A count of 0 behaves as 1. At run start the state is 0 and the
running count is ``COUNT[0]``.

For example, with ``MASK[0] = VALUE[0] = 0x1`` (condition 0 alone decides),
``COUNT[0] = 3`` and ``NEXT_STATE[0] = 1``, the third design cycle that holds
condition 0 fires and moves to state 1.

The state and the running count are updated every clock from their own
values. The hits of all 8 states are computed a clock ahead, so the state
loop is an 8:1 select, a zero test and the next-state select, within one
clock.

Trigger word
~~~~~~~~~~~~

One trigger word is emitted for every evaluated design cycle, with
``trig_valid`` at 1 for one clock. Design cycles come out in order, one per
clock at most. ``trig_word`` holds its last value while ``trig_valid`` is 0.

======== ====================================================
Bits     Field
======== ====================================================
[39:0]   design cycle ``d``
[42:40]  state before the step
[45:43]  state after the step
[46]     hit of the state before the step
[47]     fire
[55:48]  hit of each state ``s`` for ``B``, bit 48+s
[63:56]  running count after the step, bits [7:0]
======== ====================================================

Program commits during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit loads the whole program. There is one design cycle ``D``, reported in
``PROGRAM_CYCLE``, such that every design cycle before ``D`` is evaluated
entirely with the old program, and ``D`` and every later one entirely with
the new. The state is kept. Before the step of ``D``, the running count is
reloaded with the new ``COUNT`` of the current state. In the hardware the mask
and value load one clock before the next state and the count, and the reload
takes priority over that clock's decrement. A commit that starts a run has
``D = S``. The trigger word of ``D - 1`` shows the count left by the old
program's step, not the reloaded one.

Control interface
-----------------

The AHB-Lite slave runs on ``fabric_clk``. It holds a shadow of the program
and of the control registers. A commit copies the whole shadow into the core's
active copy through a four-phase handshake. Status and counters are read from
the core by a second four-phase handshake, one word at a time.

Every register is 32 bits wide, and only word accesses are supported. The
block decodes ``ahb_haddr[31:0]``. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY transfers get a
zero-wait OKAY.

Register map
~~~~~~~~~~~~

============ =================== ==== ============================================
Address      Name                Kind Description
============ =================== ==== ============================================
0x000        CONTROL             rw   [0] run
0x004        LINK_ENABLE         rw   [15:0] one bit per link
0x008        START_CYCLE_LO      rw   start cycle ``S``, bits [31:0]
0x00C        START_CYCLE_HI      rw   [7:0] start cycle bits [39:32]
0x010        COMMIT              rw   write 1 to bit 0 to commit; read: [0] commit
                                      busy, [1] core domain in reset
0x100+0x20s  MASK_LO[s]          rw   ``MASK[s]`` bits [31:0], s = 0 to 7
0x104+0x20s  MASK_HI[s]          rw   ``MASK[s]`` bits [63:32]
0x108+0x20s  VALUE_LO[s]         rw   ``VALUE[s]`` bits [31:0]
0x10C+0x20s  VALUE_HI[s]         rw   ``VALUE[s]`` bits [63:32]
0x110+0x20s  NEXT_STATE[s]       rw   [2:0]
0x114+0x20s  COUNT[s]            rw   [31:0]
0x200        RELEASE_LO          ro   ``R`` bits [31:0]
0x204        RELEASE_HI          ro   [7:0] ``R`` bits [39:32]
0x208        WATERMARK_LO        ro   ``G`` bits [31:0]
0x20C        WATERMARK_HI        ro   [7:0] ``G`` bits [39:32]
0x210        SEQUENCER           ro   [2:0] state, [8] run on
0x214        RUNNING_COUNT       ro   running count
0x218        TRIGGER_COUNT       ro   fires since run start
0x21C        PROGRAM_CYCLE_LO    ro   ``D`` of the last commit, bits [31:0]
0x220        PROGRAM_CYCLE_HI    ro   [7:0] ``D`` bits [39:32]
0x240+4s     HIT_COUNT[s]        ro   design cycles in which state s was current and hit
0x280+4N     LATE_COUNT[N]       ro   late events of link N
0x2C0+4N     PARITY_COUNT[N]     ro   parity errors of link N
0x300+4N     MALFORMED_COUNT[N]  ro   malformed words of link N
============ =================== ==== ============================================

Unused bits read as 0 and are ignored on writes. Registers 0x000 to 0x1FC
reset to 0 with ``fabric_rst_n``. The counters are 32 bits, wrap, and are
cleared by ``core_rst_n`` and by run start. ``PROGRAM_CYCLE`` reads 0 after
``core_rst_n``. Each word of 0x200 to 0x3FC is captured on its own, so the
two halves of ``R``, ``G`` or ``PROGRAM_CYCLE`` can come from different
clocks while a run is on.

Responses
~~~~~~~~~

Shadow reads and writes (0x000 to 0x1FC) complete with zero wait states. A
commit is in flight from the write to ``COMMIT`` until its handshake is back
to idle, and ``COMMIT`` bit 0 reads 1 for that time. The write to ``COMMIT``
itself holds the bus (``ahb_hreadyout`` at 0) until the core acknowledges, so
that it can end with ERROR, about 7 fabric clocks. A write to the shadow or
to ``COMMIT`` while a commit is in flight waits in the same way. A read of
0x200 to 0x3FC waits while the core captures the word, 5 wait states with
the clocks at their nominal frequencies.

Each of these gets the two-cycle ERROR response, and changes nothing:

* an address that the map does not name, including bits [31:10] not 0,
* ``ahb_hsize`` other than 2, or an address not word aligned,
* a write to 0x200 to 0x3FC,
* a commit or a core read while the core domain is in reset, and an access
  that is waiting on the core domain when its reset asserts.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a synchronizer of its own clock, so its
domain stays in reset for two more edges after the port rises. Each reset
must be held low for at least 32 ns (32 ``core_clk`` and 16 ``fabric_clk``
periods), with both clocks running, so that the other domain has seen it.

Each domain receives the other's reset as a level through a reset synchronizer
and two more flops of its own clock, so it sees both edges of that level
synchronously. It acts on a handshake request only while that level is clear.

================= ==============================================================
Reset alone       Effect
================= ==============================================================
``core_rst_n``    The run stops and the counters, valid bits, ``R``, ``G`` and
                  every ``W[N]`` are cleared. The active program and start
                  cycle keep their values, since every run start reloads
                  them. Every
                  ``link<N>_ready`` is 0 from the moment the reset asserts,
                  because it is the ready register ANDed with the reset level.
                  ``trig_valid`` is 0. The shadow keeps its contents. A commit
                  or a core read that is in flight ends with ERROR, and no
                  commit is half loaded.
``fabric_rst_n``  The shadow is cleared and ``ahb_hreadyout`` is 0 while the
                  fabric domain is in reset. The core keeps running on its
                  active program. A commit in flight loads either the whole
                  program or nothing, never a part. The shadow clears 4 to 5
                  fabric clocks after the reset asserts, so that a load the
                  core has already begun still reads a stable shadow.
================= ==============================================================

After ``core_rst_n`` the run is off, so the links stay not ready until a
commit starts a run. After ``fabric_rst_n`` the first AHB transfer is taken
once ``ahb_hreadyout`` is 1, two or three fabric clocks after the port rises.

Test
----

Every flop is a scan flop except the asynchronously cleared stages of the
reset synchronizers. There are 20 chains of at most 1,000 flops, and no chain
mixes clocks: chains 0 to 17 are on ``core_clk`` and chains 18 and 19 on
``fabric_clk``. The first synthesis gave about 18,000 flops, so the planned
16 chains could not stay under 1,000 flops each.

Every clock gate's test enable is ``scan_en``. With ``test_mode`` at 1 the
reset ports drive the resets directly, bypassing the synchronizers.
