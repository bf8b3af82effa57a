==================================================
Run 017: Mutants and coverage of the testbench
==================================================

1 Runs
======

The sign-off command's mutant and coverage checks were run on the RTL
with the testbench before and after the tests for the survivors were
added (commit 10eb192), at both levels, with 6 jobs.

2 Results
=========

The first slice run missed the 85% bar with five survivors among the
30 mutants of all modules:

::

    FAIL  mutants      1 of 2 items passed, 300 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 4 (all): rtl/wdir_xbar.sv:78: u_regs.age_limit[0] stuck at 0 ...
            note: survivor 13 (all): rtl/wdir_regs.sv:195: u_regs.uncorrected_full[0] inverted

The new tests check grant order against AGE_LIMIT values under
contention, counter saturation, REINIT with transfers in flight,
single-bit errors in every way, reads on overflowed entries, double
flips and ring accesses around resets. The figures before and after
are listed below.

================== ============== ============== ============== ==============
Level              All, before    All, after     Control,       Control,
                                                 before         after
================== ============== ============== ============== ==============
Slice              25 of 30       29 of 30       16 of 20       20 of 20
Bank               27 of 30       30 of 30       19 of 20       19 of 20
================== ============== ============== ============== ==============

Coverage after the change is 883 of 883 lines and 412 of 412 branches at
the slice, and 423 of 423 lines and 168 of 168 branches at the bank. The
twelve runs take 6.3 s together in the sign-off command's simulator.

3 Survivors left
================

Two mutants still survive in the default draw. The last entry of a
remote input buffer taking from its buffer matters only when a transfer
reaches a full buffer as one leaves, which the three-credit loop rules
out, and the prover gave up on it. Forcing the state test of the update
block always true changes nothing, because the block only sees hit
entries, whose states are 1 to 5. Neither was changed in the design.
