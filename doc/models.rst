Protocol models
===============

The ordering rule is the main job of Kniphofia-GTU, so two
Murphi models check it before and alongside the RTL. Both run at the smallest size at
which requests collide, under Rumur, with ``make model`` (``make -C model``).
The first model, ``model/links.m``, follows the messages of the rule: words
on the links, the lane queues, watermarks, the minimum, the release and the
banks, in any interleaving. The second, ``model/release_pipeline.m``, is one
rule per ``core_clk`` cycle and holds every register from the lane queue to
the bank write and the release read. Every rule that the models needed and
the specification did not state is listed under `Decisions`_, and every
counterexample under `Counterexamples`_, each with the test that must repeat
it on the RTL.

Running the models
------------------

``make -C model`` generates the C verifier of each model into
``build/model/``, compiles it with ``-O2 -mcx16`` and runs it on 2 threads. It
fails on a violated assertion or invariant, a deadlock, or a run longer than
300 s. ``make -C model variants`` builds each model once for every decision
in the table below with that decision turned off, and fails unless every such
variant gives an error. This shows that each check can fail.

================== ====================== ============ ========= =========
Model              Level                  States       Rules     Run time
================== ====================== ============ ========= =========
links              message                2,031,980    8.2 M     44 s
release_pipeline   cycle                  3,580,181    24.8 M    147 s
================== ====================== ============ ========= =========

These are the figures of the last run of ``make model``, on 2 threads. The 12 variants take
about 4.5 minutes together. An unexpected message
is an error in both models: a loser that finds its lane's replay register
full, a write to a row that holds another bucket, a word of an earlier run
that reaches the sorter, and a read of an undefined field. Fields that carry
nothing (empty queue slots, idle pipeline entries, rows whose valid bit is
clear, released buckets' reference bits) are undefined, so they do not
multiply the states.

Message model
-------------

Two links carry words with design cycles 0 to 2 and close with a watermark
of 3. Link 0 is enabled from the start. Link 1 is enabled at any point of the
run by the model. The window is 2 design cycles in 2 rows, so the rows alias
after one step of ``R``. Each link has a lane queue of one word. The sorter
and the bank write path are one queue of 2 entries that carries events and,
behind them, the samples of ``G`` that become ``G_aligned`` when they leave.
The watermark minimum is a pipeline of 2 samples, each of which records the
links that it includes. The ingress copy of ``R`` is refreshed at any time
after ``R`` moves. Any one event may lose its bank once, at any time, and
then waits in its lane's replay register, which enters the sorter ahead of
the lane's next word. The run can be restarted once, at start cycle 0, while
words are still queued.

The model checks:

* order: no event is written into a bucket that has been released,
* data: each released bucket holds exactly the bits of the events accepted
  for it, and no others,
* ownership: every valid row holds one bucket of ``[R, R+2)``, so a row is
  never shared by two buckets, and ``R`` moves by one at a time,
* deadlock: a state with no enabled rule other than the end of the run is an
  error, and from every state a state with ``R`` at the final watermark can be
  reached (a Rumur liveness property).

It leaves out the timing of the pipeline (the next model has it), the bank
arbitration itself (any event may lose, which covers the real one), a third
link, disabling a link, start cycles other than 0, and parity and malformed
words.

Release pipeline model
----------------------

Two links own two lanes and write one bank of 2 rows, so any two buckets in
the window meet in that bank. The sorter has 2 register stages in place of
the 5 of ``c4`` to ``c8``, followed by the bank select register (``c9``), the
bank write register and the release read register (``c10``). Each lane has a
queue of 2 words with a registered ready, so a link can send a word every
clock, and a replay register. Design cycles run from 0 to 2, with a closing
watermark of 3, and each link sends its watermarks one design cycle at a
time. The model advances every register once per rule, with both links'
port actions as the rule's parameters.

The model follows the plan's timing and has no stall or bypass beyond those
that the plan states. A replay takes its lane's sorter slot and the queue
holds. ``W[N]`` is updated as a word enters the sorter. The minimum of the
``W`` registers is delayed by as many clocks as the sorter has stages, and
the release decision in the bank select clock uses it as ``G_aligned``. Each
bank takes its oldest bucket, equal buckets merge, and losers go to their
lanes' replay registers. A release reads the row at the end of the next
clock, the same edge at which the bank write register writes.

The model checks:

* order and data: when a bucket is read, no event for it is in the replay
  registers, the sorter, the bank select or the bank write registers, no
  queued event that is not late has a timestamp at or below it, and the row
  holds exactly the bits of the events that entered the sorter for it,
* ownership: no read and write of one row in one clock, every valid row
  holds one bucket of the window, the sort key (bucket minus the ingress copy
  of ``R``) stays in ``[0, 2 x window)``, and an entry loses its bank only to
  an older bucket,
* progress: a release is held back only by an entry of a bucket at or below
  ``R``, for at most ``STALL_LIMIT`` = 3 clocks in a row, and ``R`` moves
  within 8 clocks whenever no link can send.

Rumur's liveness proof did not finish within the time limit at this size,
so this model uses the two bounded counters in its place. It leaves out the
``c1`` and ``c2`` stages, link enable and disable, run start, a second bank
(all conflicts are then in one bank, which is the worst case), ``LANES`` = 8,
and the read path after ``c10``. Sort keys are compared as buckets. That is
exact because the entries that meet in one clock entered the sorter in one
clock and took their keys from the same copy of ``R``, but it means that the
model cannot show a stale key (design review finding 4).

Decisions
---------

Each of these is a rule that the specification must state. The variant name
is the model constant that turns it off.

=== ============================================================= ====================================
#   Rule                                                          Variant that fails
=== ============================================================= ====================================
1   While an event is held off, ``W[N]`` is raised to its         links ``HELD_PROMISE`` = 1 and 0,
    timestamp. A term in the minimum is not enough, because it    release_pipeline ``HELD_PROMISE`` = 0
    disappears when the event is admitted, before it enters.
2   A joining link's ``W[N]`` follows ``G`` upwards only:         links ``JOIN_FOLLOWS_MAX``
    ``W[N] = max(W[N], G)``.
3   A joining link stays not ready until the first minimum that   links ``JOIN_WAITS``
    includes it has left the minimum pipeline.
4   Release waits while a loser of a bucket at or below ``R`` is  links ``LOSER_GATE``
    in flight.
5   That wait includes the clock in which the loser wins, since   release_pipeline ``GATE_WINNING_CLOCK``
    its write lands at the end of the next clock.
6   Only such losers stop release. A loser of a younger bucket    release_pipeline ``GATE_ANY_LOSER``
    never does.
7   ``G_aligned`` in a clock is the minimum of the ``W``          release_pipeline ``ALIGN_DELAY``
    registers exactly as many clocks earlier as there are sorter
    stages (5). One clock less reads a row in the clock that
    writes it.
8   A conflict delays a release by at most the sorter stages      release_pipeline ``STALL_LIMIT``
    plus 1 clock, which is 6 clocks at full size. The model
    reaches this bound: with a limit of 2 it fails.
9   Run start discards every queued, sorted and replayed word.    links ``RESTART_DISCARDS``
10  Run start refreshes every copy of ``R``.                      links ``RESTART_REFRESHES_R``
=== ============================================================= ====================================

Rule 1 changes the specification. Rules 2, 7 and 8 make its wording exact:
it says that a joining link follows ``G``, that ``G`` is delayed by the depth
from the sorter input to the SRAM write, and that a conflict costs at most one
pass. The others confirm it. Two further results follow from the
models and need no variant. One replay register per lane is enough, because a
replay always enters the sorter in the clock after it loses. ``G`` can step
back for as long as the minimum pipeline is deep after a link is enabled (rule
2 makes this safe), so the testbench must not expect ``G`` to be monotonic
then, while ``R`` never steps back.

Counterexamples
---------------

Each trace below is the shortest that Rumur found. Each becomes a directed
test of the RTL testbench, with the same words scaled to the real window.

**Held event's promise lost on admission** (links, ``HELD_PROMISE`` = 1, the
rule as the specification stated it). Only link 0 is enabled, with ``R`` = 0.
Link 0 sends an event at 2, which is held off. Its timestamp stands in the
minimum, so ``G`` and then ``G_aligned`` become 2 and bucket 0 is released.
The ingress sees ``R`` = 1 and admits the event. From then until it enters the
sorter, it is neither held nor counted, so the minimum falls back to
``W[0]`` = 0 and ``G`` becomes 0. Link 1 is enabled in that gap, its watermark
is raised to 0, and its first minimum leaves the pipeline. Link 1 sends an
event at 0. It is not late, and it is written into bucket 0, which was
released. With rule 1, ``W[0]`` is already 2 when the event is admitted, the
minimum stays at 2, and the event from link 1 is late. Test: hold an event off
on the only enabled link, enable a second link in each of the clocks around
the event's admission, and send an event at ``R`` on it. It must be counted as
late.

**Joining link lowered by a stale minimum** (links, ``JOIN_FOLLOWS_MAX``).
Link 0's held event raises ``W[0]`` to 2, and a minimum of 2 without link 1
is in the pipeline. Link 1 is enabled at ``W[1]`` = ``G`` = 0, and the next
minimum, of 0, includes it. The first minimum leaves, ``G`` is 2 and ``W[1]``
follows to 2. The second leaves, ``G`` is 0, ``W[1]`` is set to 0 and link 1
becomes ready. Its event at 0 is accepted, but ``G_aligned`` is already 2 and
bucket 0 is released without it. Test: enable a link in the clock after
another link's watermark enters the sorter, and send an event at a design
cycle between the two minima. It must be counted as late.

**Join without waiting** (links, ``JOIN_WAITS``). Link 1 becomes ready as soon
as it is enabled, at ``W[1]`` = ``G`` = 1, while a minimum of 2 without it is
still in the pipeline. Its event at 1 is accepted after that minimum has
reached ``G_aligned``, and bucket 1 is released without it. Test: enable a link
while a higher minimum is in the pipeline and send an event at the old
``G``. It must be counted as late.

**No loser gate** (links, ``LOSER_GATE``). Link 0's event at 0 loses its
bank. Link 0's next event, at 2, is held off and raises ``W[0]`` to 2, and
link 1, just enabled, does the same. ``G_aligned`` passes 0 while the loser
waits in the replay register, and bucket 0 is released without it.
Test: every event of one link in one bank, with a watermark right behind.

**Loser's winning clock not held** (release_pipeline,
``GATE_WINNING_CLOCK``). Link 1 sends two events at 1, and link 0 events at
0 and 1. Link 1's second event meets link 0's event at 0 in the bank select
and goes to replay. The watermarks move ``G_aligned`` to 2. Bucket 0 is
released, and bucket 1 in the clock in which the replay wins, so row 1 is
read at the edge at which the replay is written. Test: the design review's finding 3
workload with an assertion that no row is read and written in one clock.

**Younger loser stopping release** (release_pipeline, ``GATE_ANY_LOSER``).
With ``R`` = 1, events at 1 and 2 meet in the bank select. Bucket 1 wins and
bucket 2 goes to replay. When ``G_aligned`` reaches 2, nothing of bucket 1 is
left in the sorter, but the loser of bucket 2 holds back its release. Test:
two links that keep colliding in one bank far ahead of ``R``, with
the release latency measured.

**G_aligned one clock early** (release_pipeline, ``ALIGN_DELAY`` = sorter
stages - 1). Link 0 holds an event at 2, and link 1 sends events at 0 and 1
in consecutive clocks. The second raises ``W[1]`` to 1, and with the short
delay ``G_aligned`` is 1 when the event at 0 is in the bank select. Bucket 0 is released in that clock and read
at the edge at which the event is written. Test: an event followed in the
next clock by a watermark above it on the same link, with the other links
ahead, and the read-write assertion.

**Longest stall** (release_pipeline, ``STALL_LIMIT`` = 2). Link 0's event
at 2 and link 1's event at 1 meet in the bank select, and 2 goes to replay.
Bucket 1 is released in the next clock, and ``R`` = 2 then waits 3 clocks,
while the loser passes the sorter and wins. Test: this case at full size,
with the release latency measured against 6 extra clocks.

**Held event without a promise** (both models, ``HELD_PROMISE`` = 0). This is
the design review's finding 1. At ``R`` = 0 both links send events at 2, which
are held off. ``G`` stays at 0, no bucket is released, and the links stay not
ready. The message model reports a deadlock, and the pipeline model a release
that stays frozen for 8 clocks with both queues full.

**Run restart keeps queued words** (links, ``RESTART_DISCARDS``). A watermark
of 3 waits in link 0's queue when the run restarts at 0, and it enters the
sorter in the new run. Test: stop a run with words queued
and held off, start a run at a lower cycle, and expect none of them.

**Run restart keeps the ingress copy of R** (links, ``RESTART_REFRESHES_R``).
The run restarts at 0 from ``R`` = 1, and the ingress still compares with 1,
so an event at 2 is admitted and written into row 0, which belongs to bucket
0 of the new run.
Test: the same restart with an event at the new start cycle plus the window,
which must be held off.
