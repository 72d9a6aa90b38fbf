Mutant survivors and design-review faults
=========================================

The sign-off bench, coverage and mutant checks on commit 1c5b2eb (run
``signoff_mut``, ``--only lock,design,bench,coverage,mutants -j 3``) passed
with six survivors::

    PASS  mutants      2 of 2 items passed, 571 s
            note: survivor 0 (all): rtl/gtu_bank_select.sv:69: u_bank_select.bank_take[14] stuck at 0
            note: survivor 10 (all): rtl/gtu_release.sv:133: '!reset_n' stuck at 0, in the logic of u_release.bucket_valid
            note: survivor 16 (all): rtl/gtu_bank_select.sv:117: bit 2 of 'oldest_bucket | (...)' stuck at 1 ...
            note: survivor 26 (all): rtl/gtu_sorter.sv:97: u_sorter.g_network[4].entry[43] inverted in 'first[WIDTH-1] == second[WIDTH-1]' ...
            note: survivor 90 (control): rtl/gtu_watermark.sv:74: '!total_minimum[40]' stuck at 1, in the logic of u_watermark.global_valid
            note: survivor 100 (control): rtl/gtu_watermark.sv:97: the value after 'end else if (flush) begin' stuck at 1 ...

That was 26 of 30 in the whole draw and 18 of 20 in control logic. Each
survivor was read against the RTL at ``LANES = 8``. Four could be reached and
got a better test, and the RTL was not changed for any of them. The bench
already has the twelve runs that the sign-off command allows, so the new
checks went into existing runs.

Survivors
---------

=== ================================================ ================================================
#   Mutant                                           After
=== ================================================ ================================================
0   bank 0 takes no write from sorted entry 14       unreachable, see below
10  ``bucket_valid`` in release loses its reset      killed by ``reset_core``
16  oldest loser bucket with bit 2 stuck at 1        killed by ``conflict``
26  sorter cell 14 of the last level: wrong order    unreachable, see below
    of two invalid entries
90  ``G`` valid while no link takes part             killed by ``enable``
100 watermark delay stage always valid out of reset  killed by ``enable``
=== ================================================ ================================================

Mutant 10 was hidden by the length of every reset in the bench. Without
its reset, ``bucket_valid`` still clears one clock after ``data_valid``
does, and in functional mode the reset synchronizer holds the core in
reset for at least two edges, so no trigger word can follow. With
``test_mode`` at 1 the port drives the flops directly, so ``reset_core``
now applies a reset across a single core edge in test mode while a design
cycle leaves every clock, and requires no trigger word, the run off and
``R`` at 0 afterwards. The mutant then gives a trigger word with no run on (``trigger word
00de000000015fa8 while no run is on``).

Mutant 16 marks every recorded loser as bucket ``B | 4``. Release compares
the record with the low 11 bits of ``R``, so the wrong record matches only
when ``R`` sits 2,044 cycles below a losing bucket whose bit 2 is clear. The
far-younger phase of ``conflict`` never came near that. A new phase parks
``R`` at such a cycle on ``G`` while links 1 and 3 conflict at the far end
of the window, then moves ``G`` on. The clean design sends the first design
cycle 15 clocks after its watermark (the limit is 16), and the mutant held
it for 562 clocks.

Mutants 90 and 100 let release run on when every link has been disabled,
because ``G`` keeps its value. The specification says that nothing is
released then, and no run ever disabled all links during a release.
``enable`` now disables all 16 links while ``R`` is about 2,900 cycles
behind ``G``, and from 40 clocks after the commit is acknowledged no design
cycle may leave for 300 clocks. Each mutant released one in every one of
them (``300 design cycles released after 70311 with every link
disabled``).

Mutants 0 and 26 sit where only sorted entries 8 to 15 reach. With 8 lanes
the sorter inputs 8 to 15 are tied invalid, and invalid entries sort after
valid ones, so at most entries 0 to 7 of the output are ever valid. The
last level only exchanges entries within positions 12 to 15, so the cell
of mutant 26 orders two invalid entries, and bank select gates every use of
entry 14 (mutant 0) with its valid bit. The formal job
``sorter_upper_idle`` in the test cases proves that output entries 8 to 15
stay invalid at 8 lanes (abc pdr, PASS in 51 s), covers all of entries 0 to
7 valid at once (step 7), and fails at 16 lanes as it should.

Both stay survivors in the report. ``[[mutants.keep]]`` takes whole
modules out of the draw, which would hide every other mutant of the sorter
and bank select, so it was not used.

Design-review faults
--------------------

Each serious review finding whose fix is in the RTL now has a sign-off
fault that patches the old behaviour back into a copy and names the bench
run that must fail. The faults check alone (run ``signoff_faults``,
``--only faults -j 3``) took 3 min 42 s of wall time (221 s in the check),
and 146 s inside the whole run below.

=============================== ======================= ================================================
Fault                           Caught by               First failure
=============================== ======================= ================================================
foreign_reset_unsynchronized    ``reset_core``          COMMIT bit 1 shows core reset one edge early
run_start_keeps_words           ``restart``             design cycle 2102 released ahead of the
                                                        watermarks
enable_without_ramp             ``enable``              RTL assertion that a settled link never
                                                        promises less than ``R``
commit_keeps_running_count      ``commit``              count 241 where the new program gives 9
rows_without_valid_bits         ``restart``             wrong trigger word for design cycle 25
release_waits_on_any_loser      ``conflict``            490 design cycles took 1,096 clocks
=============================== ======================= ================================================

Two faults passed their tests at first. With the reset levels taken
straight from the reset synchronizers, ``reset_core``, ``reset_fabric`` and
``reset_both`` all passed, because zero-delay simulation cannot show the
metastable level and no check looked at when the level arrives.
``reset_core`` now reads ``COMMIT`` bit 1 in every fabric clock after each
core reset edge, and requires the old level up to the second edge after a
fall and the fourth after a rise. With release stopping on any loser,
``conflict`` passed because its far-younger phase used links 1 and 2. At 8
lanes each of them shares a lane with a neighbour and they take their lanes
in different clocks, so no conflict ever formed. It now uses links 1 and 3,
whose events start after the release has begun.

Result
------

The closing run ``signoff_verif`` ran the lock, design, bench, coverage,
mutant and fault checks with three jobs and took 9 min 0 s. The lock check
did not apply on this machine, and every other check passed::

    PASS  design       14 of 14 items passed, 6 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 0 (all): rtl/gtu_bank_select.sv:69: u_bank_select.bank_take[14] stuck at 0
            note: survivor 26 (all): rtl/gtu_sorter.sv:97: u_sorter.g_network[4].entry[43] inverted ...
    PASS  faults       6 of 6 items passed, 146 s

================================ ============== ==============
Figure                           signoff_mut    signoff_verif
================================ ============== ==============
mutants caught, whole draw       26 of 30       28 of 30
mutants caught, control logic    18 of 20       20 of 20
line coverage                    99.3 %         99.3 %
branch coverage                  98.2 %         98.2 %
release latency (bench figure)   16 clocks      16 clocks
================================ ============== ==============

Mutant 94 of the control draw, caught by ``conflict`` before, now ends as a
hang in ``workload``, which the command also counts as caught.

Not checked
-----------

* The core's view of the fabric reset (``fabric_ready``) only gates the
  start of a handshake, and its two flops change nothing that a port shows.
  The fault drops the flops in both directions and is caught on the fabric
  side, so dropping them on the core side alone would pass.
* The single-edge reset of ``reset_core`` runs in test mode, below the
  32 ns minimum that the specification gives for functional mode. The
  specification gives no reset length for test mode.
* ``enable_without_ramp`` is caught by the RTL assertion in the ``enable``
  run, which stops the run before the bench's own check on the ready delay.

Trigger count saturation
------------------------

From release 1.1 ``TRIGGER_COUNT`` holds at 0xFFFFFFFF, where release 1.0
let it wrap (the specification's section Sequencer). The model counts the
same way, and the bench run ``test=saturate`` checks the register over AHB.
No run can reach 2^32 fires, so the run sets the count's registers a few
fires short of all ones and sets the model's count to match.

The sign-off bench may not reach inside the design and may have at most
twelve runs, which it already has. With the run added to the bench's list,
the design check failed on both (``bench/runs: 13 runs (at most 12)`` and
``bench/inside: 12 places where the bench reaches inside the design``). An
extra bench of the sign-off configuration was tried as well. Coverage took
it, but the mutant check builds each bench against a flattened netlist that
has no ``dut.u_control``, and stopped with ``the bench does not build``.
The deposit therefore stands in the bench only under the define
``STATE_DEPOSIT``, which no sign-off bench sets. The sign-off runs
``test=saturate`` through the command of the fault ``trigger_count_wraps``
(Verilator, on a clean copy and on the faulty one), and the simulator runs it
with the same define.

The bench forces ``lower``, ``upper`` and ``full`` of
``u_control.u_counters.g_count[56]`` for one clock from a falling edge, with
no fire in flight, and then releases them. ``full`` is set exactly when the
lower half is all ones, as the counter keeps it. The count's clock gate
stays closed until the next fire, so the released value holds, and the run
reads it back 100 clocks later. In Verilator 5.046 a plain hierarchical
assignment held as well, but the simulator flagged it as a second writer of
an ``always_ff`` variable, which the language forbids, so the bench uses
force. The simulator also flagged a force whose right side is an automatic
variable, so the forced values pass through two module variables. Neither
simulator warns about the deposit as it stands.

The run checks, in order:

* 16 fires from run start, read as 16,
* 0x1234FFFC set, and 8 fires later 0x12350004, the carry into the upper half,
* 0xFFFFFFFA set with ``HIT_COUNT[0]`` at 0xFFFFFFFD, and each of the next 5
  fires read up to 0xFFFFFFFF,
* three rounds of 1 to 40 further fires, each read as 0xFFFFFFFF while
  ``HIT_COUNT[0]`` wraps past 0, then traffic, every status register, and a
  read after the run stops,
* every counter at 0 after the next run start, and 3 after three fires,
* 0xFFFFFFFF set, held through 10 fires, and cleared by a core reset.

The fault and four changes of the saturation logic, each made by hand in a
copy of the RTL and run in Verilator, were all caught:

===================================== ===================================================
Change                                First failure of ``test=saturate``
===================================== ===================================================
``trigger_count_wraps`` (the fault)   TRIGGER_COUNT after its saturation reads 00000015,
                                      expected ffffffff
saturated when ``full`` alone         TRIGGER_COUNT 8 fires after 1234FFFC reads
                                      1234ffff, expected 12350004
saturated when ``&upper`` alone       TRIGGER_COUNT 1 fires after FFFFFFFA reads
                                      fffffffa, expected fffffffb
every hit count saturates too         HIT_COUNT[0] past its wrap reads ffffffff,
                                      expected 00000018
saturated count not cleared           TRIGGER_COUNT reads ffffffff, expected 00000000
                                      after the next run start
===================================== ===================================================

The ``full`` alone change also fails the sign-off bench's ``ahb`` run, which
counts 65,536 real fires (``TRIGGER_COUNT (00000218) reads 0000ffff,
expected 00010000``). The others need the deposit.

Run ``gtu-bench/signoff`` (``--only lock,design,bench,coverage,mutants -j
8`` on the committed bench) passed every check, with the same survivors as
``signoff_verif``. Its draw holds three mutants of the counters, none of them
in the saturation logic, and all three were caught. Run
``gtu-bench/signoff_faults``, a copy of the project whose configuration also
lists ``trigger_count_wraps``, passed 7 of 7 faults in 183 s, the new one
with ``the command exited with 1 and printed 'TRIGGER_COUNT after its
saturation'``. In the simulator every run of the bench's list, with the
random starts, passed, and ``test=saturate`` passed at seeds 1 and 2 and
failed with the fault.

================================ ============== ==================
Figure                           signoff_verif  gtu-bench/signoff
================================ ============== ==================
mutants caught, whole draw       28 of 30       28 of 30
mutants caught, control logic    20 of 20       20 of 20
line coverage                    99.3 %         99.3 %
branch coverage                  98.2 %         98.2 %
bench runs                       12             12
================================ ============== ==================

Not checked:

* The 2^32 fires themselves, and the count through every value. The run
  counts from set values across 0x1234FFFC to 0x12350004 and 0xFFFFFFFA to
  0xFFFFFFFF only, and the sign-off bench counts real fires up to 65,536, so
  the upper half never reaches all ones by counting, and ``full`` is written
  by the bench at each set value rather than earned.
* The mutant check cannot run ``test=saturate``, so a drawn mutant that
  makes the trigger count wrap (``saturated`` stuck at 0, or ``full``
  ignored) would survive there. The present draw has none.
* Gate-level simulation runs only the bench's list, so the netlists'
  saturation rests on equivalence with the RTL.
