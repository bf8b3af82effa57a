==================================================
Run 021: Invariants behind the surviving mutants
==================================================

1 Survivors
===========

Five mutants of the sign-off command's mutant check had survived the
default draw and the draw with seed 1 at the two levels (runs 017 and
019), each argued from the RTL alone. They are listed below.

======== ======= ====== ============================================ =====================================
Level    Draw    Number Change                                       Argument
======== ======= ====== ============================================ =====================================
Slice    default 10     ``take_buffer`` stuck at 0 in the ``load``   A transfer never reaches a full
                        of the last entry of bank 1's remote input   buffer as one leaves, because of the
                        buffer (``wdir_bank_input.sv:106``)          three-credit loop
Bank     default 103    ``ST_SHARED1`` bit 0 inverted in the state   The update block only sees hit
                        test of the update block                     entries, states 1 to 5
                        (``wdir_bank_update.sv:33``)
Bank     seed 1  28     ``answer`` stuck at 1 in ``drained``         An acknowledge comes only after every
                        (``wdir_bank_victim.sv:181``)                word was delivered
Bank     seed 1  104    ``push`` stuck at 1 in the clock enable of   A free slot is never read
                        victim slot 2 (``wdir_bank_victim.sv:204``)
Slice    seed 1  102    ``!replay`` stuck at 1 in bank 1's           A replay writes the replacement word
                        ``decided_recent_write``                     that the macro already holds
                        (``wdir_bank_decide.sv:275``)
======== ======= ====== ============================================ =====================================

None of them can be killed from the ports under the requester rules
(interface, section 7) and the acknowledge rule (interface, section
6.3). Survivor 10 needs a fourth transfer in flight to one side of a
bank, which the crossbar's three credits rule out. Survivor 103 changes
the update block only for state 0, and its result is used only after a
hit, which needs states 1 to 5. Survivors 28 and 104 change only a slot
that an acknowledge has freed, and the receiver acknowledges only after
the last word has left the bank. Survivor 102 writes, on a replay, the
replacement word that the replay read from the macro, and no other
write to that set comes between that read and the write-back. An early
acknowledge does kill survivor 28, but the specification gives no
outcome for one, so no test was written on it.

2 Checkers
==========

Each argument rests on a condition inside the bank. The conditions are
checked by the file ``tb/wdir_tb_checks.sv``, whose checkers are bound
into the bank's RTL module types. The table below pairs each survivor
with its checker.

======== ==================== =================================================
Survivor Checker (bound to)   Condition checked at every clock edge
======== ==================== =================================================
10       ``wdir_bank_input``  A side buffer that holds 3 entries never takes an
                              arrival
103      ``wdir_bank_decide`` A decision that uses the update block's result
                              has a hit, on an entry in state 1 to 5
102      ``wdir_bank_array``  A decide register that writes entries without
                              the replacement word holds the word that the
                              replacement macro holds for that set (a shadow
                              of the macro follows every write)
28       ``wdir_bank_victim`` An acknowledge never frees a slot while a word
                              of that slot waits in the snoop buffer
104      ``wdir_bank_victim`` No waiting word of the snoop buffer names a free
                              slot
======== ==================== =================================================

The lookups and acknowledges that read a free slot's registers are
gated by ``slot_valid`` in the RTL, so the last condition is all that
survivor 104 needs. The replacement check covers every write of entries
alone, eviction hits among them, not only replays.

The binds were first put into the sign-off bench. The simulator of the
sign-off command took them, and so did its gate-level simulation: in
its own commands from run 020, compiled by hand with the checkers, all
48 runs passed at each level, the bank netlist leaving them nothing to
bind to and the slice netlist's four RTL banks carrying them. The
command's design check refuses any bind, however:

::

    fail bench/inside: 4 places where the bench reaches inside the design: tb/wdir_tb_checks.sv:240
         bind wdir_bank_input, tb/wdir_tb_checks.sv:249 bind wdir_bank_decide, ...

The file therefore stays out of the sign-off bench. The own check
``make bench-invariants`` repeats every run of the bench, as listed in
the design's JSON file, with the checkers bound into all four banks, in
the team's simulator. ``make bench-invariants-bad`` patches a copy of
the sources with each case of ``tests/cases/bench_invariants`` and
requires its run to stop at the named check. Both are in ``make
checks`` and ``make checks-bad``.

3 Results
=========

All twelve runs passed with every checker silent. The totals over the
runs show that each condition was reached often:

::

    full input buffers       94183 cycles, 7294 taking from the buffer
    update block used        44760 decisions, 3786 replays marking a way
    entry-only writes        13011 compared with the replacement macro
    acknowledges              2882, and 280890 waiting snoop words checked
    bench_invariants: PASS, every run with the checkers in all four banks

The 3,786 replays that mark a way are exactly the decisions at which
survivor 102 adds its write. Every one of them was among the compared
writes, and its word matched the macro's. The 7,294 cycles in which a
full buffer is taken from are the only ones in which survivor 10 holds
the last entry, and none of them met an arrival.

Each bad case failed at its check. The lines below are the ones that
the runs gave.

=================== ================================ ===================================================
Case                Change                           First line of the failing run
=================== ================================ ===================================================
``credit_loop``     The crossbar ignores its         test=collide, local buffer full with 3 entries
                    credits                          takes an arrival, as one leaves
``hit_invalid``     An INVALID way can hit           test=victims, update result used for an entry in
                                                     state 0
``recent_bypass``   The replacement word is read     test=collide, set 25 written without its
                    from the macro past the bypass   replacement word, which holds 0fe against 17e in
                                                     the macro
``early_ack``       The receiver acknowledges each   test=backpressure, acknowledge frees slot 0 while
                    victim at its grant              word 0 of the snoop buffer still names it
``drain_at_head``   As ``early_ack``, with mutant    the same, followed by ``word 0 of the snoop buffer
                    28 in every bank                 names free slot 0``
=================== ================================ ===================================================

The free-slot check fired only with mutant 28 in place: with the early
acknowledges alone it stayed silent, because the queued flag kept the
slot from reuse.

The five mutants were also applied by hand, one at a time and in all
four banks, to copies of the RTL outside the repository. With each, all
twelve runs passed in the sign-off command's simulator and in the own
check, and no checker fired.

4 Mutant check after the change
===============================

The mutant check was run again at both levels in both draws, with 4
jobs and a folder of its own each. The bench and the RTL are those of
run 020, so the draws and survivors are the same. The figures are
listed below.

============ ========= ============ ============== ================ =============
Level        Draw      All, caught  Control,       Survivors        Run time
                                    caught
============ ========= ============ ============== ================ =============
wdir_slice   default   29 of 30     20 of 20       10               268 s
wdir_slice   seed 1    30 of 30     19 of 20       102              334 s
wdir_bank    default   30 of 30     19 of 20       103              146 s
wdir_bank    seed 1    29 of 30     19 of 20       28, 104          154 s
============ ========= ============ ============== ================ =============

::

    note: survivor 10 (all): rtl/wdir_bank_input.sv:106: u_bank1.u_input.g_side[1].take_buffer stuck at 0 ...
    note: survivor 102 (control): rtl/wdir_bank_decide.sv:275: '!replay' stuck at 1, in the logic of
          u_bank1.u_decide.decided_recent_write

The design, bench and coverage checks passed at both levels (14 of 14,
16 of 16 and 3 of 3 at the slice, 14 of 14, 15 of 15 and 3 of 3 at the
bank), with 100% of lines and branches. The twelve runs took 6.5 s
together at the slice and 6.4 s at the bank.

5 Not covered
=============

The survivors stay survivors in the sign-off command's counts, which
cannot see an own check. The checkers hold each condition only for the
stimulus that the bench gives, with the requester and acknowledge rules
kept; no formal proof was attempted. The own check runs each test once,
with the simulator's seed 1, and does not run on netlists. Gate-level
simulation, DRC and the rest of the sign-off were not run again.
