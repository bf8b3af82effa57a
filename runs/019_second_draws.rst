=================================================
Run 019: Other draws of DRC windows and mutants
=================================================

1 Runs
======

The sign-off command samples DRC windows and draws its mutants. On the
layouts and RTL of run 018, its DRC check was run again with seeds 1, 2
and 3 at both levels, and its mutant check with seed 1 at both levels,
each with ``--only`` and a folder of its own.

2 DRC
=====

Every draw passed. Windows may repeat between draws, so the number of
distinct windows checked was not counted.

========== ======== ============== ========== ================
Level      Seed     Windows        Result     Stock markers
========== ======== ============== ========== ================
wdir_bank  default  48 of 240      PASS       20,957
wdir_bank  1        48 of 240      PASS       20,551
wdir_bank  2        48 of 240      PASS       18,876
wdir_bank  3        48 of 240      PASS       21,197
wdir_slice default  210 of 1,050   PASS       154,135
wdir_slice 1        210 of 1,050   PASS       151,945
wdir_slice 2        210 of 1,050   PASS       152,701
wdir_slice 3        210 of 1,050   PASS       151,194
========== ======== ============== ========== ================

3 Mutants, seed 1
=================

Both levels passed their bars in the second draw, with the survivors
below.

::

    wdir_bank  survivor 28 (all): rtl/wdir_bank_victim.sv:181: u_victim.answer stuck at 1 in
               'answer && head_word.last', in the logic of u_victim.drained
    wdir_bank  survivor 104 (control): rtl/wdir_bank_victim.sv:204: u_victim.push stuck at 1 in
               'push && push_slot[s]', in the logic of u_victim.g_slot[2].u_gate.enable
    wdir_slice survivor 1 (all): rtl/wdir_bank_pkg.sv:95: u_bank3.u_decide.g_way[7].u_correct.syndrome[2]
               stuck at 1 in 'syndrome == data_position(i)'
    wdir_slice survivor 19 (all): rtl/wdir_arbiter.sv:39: bit 0 of 'int'(pointer) + offset' inverted,
               in the logic of u_snoop_merge.u_arbiter.winner
    wdir_slice survivor 102 (control): rtl/wdir_bank_decide.sv:275: '!replay' stuck at 1, in the
               logic of u_bank1.u_decide.decided_recent_write

The survivors at the bank and survivor 102 at the slice are argued
below. The other two at the slice were real gaps in the testbench.

Survivor 1 corrupts one comparator of the correction in way 7 of bank
3: with an error in check bit 3 it also flips tag bit 7. The ecc run
flipped that bit in that way once, in a stretch where every transfer of
the set corrected one way and wrote another, so every response already
carried ``ecc_corrected``, and the extra error was corrected by the next
transfer before any decision read it. The sticky single-bit test now
writes each way with the flip and then reads it with a transfer that
changes nothing and so takes no flip. That transfer is the only one
flagged, and the next read of the set must come back clean. On the
mutant the eviction after the bad correction reported ``ecc_corrected``
where the reference model expected none, and the corrected count read
0x3861 against 0x3860.

Survivor 19 misrecords the snoop merge's turn when the winner stands
three places after the pointer, which happens only when one bank is
served twice in a row. The backpressure run now holds ``snp_ready`` low
while one bank makes two four-word sequences and then makes one-word
sequences in the banks of a pattern, in eight trials, and checks the
order of the sequences on the port exactly. On the mutant two trials
failed (banks 2, 2, 0, 2, 3, 0, 3 against 2, 2, 3, 0, 2, 3, 0). The
check rests on the six words that the slice holds ahead of the port,
which the specification now states (interface, section 6.1), with the
moment at which the merge chooses the next bank and the start of the
turn after a reset.

Survivors argued without a new test:

- Bank 28 clears a slot's queued flag when the last word of its sequence
  reaches the head, before the port takes it. The slot stays valid
  until its acknowledge, which the receiver sends only after every word
  was delivered (interface, section 6.3), so the slot is never freed
  early under the requester rules.
- Bank 104 clocks a slot's tag, set and order whenever it is the lowest
  free slot. A free slot is neither matched nor acknowledged, and a push
  writes the same registers, so nothing at the ports changes.
- Slice 102 writes the replacement bits on a replayed transfer too. A
  replay writes them with the value that it read through the bypass,
  which is already in the memory, because a replay goes ahead of any
  newer transfer. The replay also writes back at least one entry macro
  in that cycle, so the bank's pipeline-empty signal, which the extra
  write also feeds, does not change. This was reasoned from the RTL,
  not simulated.

4 Results after the new tests
=============================

The mutant runs after the change, with the sign-off command, are
listed below. All twelve runs of the bench pass on the RTL at both
levels. The ecc run now simulates 137,007 cycles (140,658 before) and
the backpressure run 16,326 (13,883 before).

============ ============= ================= =================
Level        Draw          All, caught       Control, caught
============ ============= ================= =================
wdir_slice   default       29 of 30          20 of 20
wdir_slice   seed 1        30 of 30          19 of 20 (102)
wdir_bank    default       30 of 30          19 of 20 (103)
wdir_bank    seed 1        29 of 30 (28)     19 of 20 (104)
============ ============= ================= =================

5 Weaknesses left
=================

A replay reads its corrected set through the bypass, which the reference
model takes as clean, so a wrong correction in a way that the replay
does not use shows only at the next read from the memory. The new test
relies on that read. The sticky single-bit test starts with the
corrected count at 0xFFFA, so the count saturates during its first
eight bits, where only the response flags are checked.
