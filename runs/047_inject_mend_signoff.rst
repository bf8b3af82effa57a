=====================================================
Run 047: every level signed off with the INJECT mend
=====================================================

1 Run
=====

Each grade was laid out again from a clean build folder and signed off
whole, one grade after the other, by ``make GRADE=... signoff
SIGNOFF_FLAGS=--record RUN_NAME="run 047"`` in the checkout: the 1 GHz
grade and the derivative on the flow of commit 04c15f8 with the bench
of 6f5c106, the 900 MHz grade on the flow of c765911 with the bench of
f48b6b8. The flow of 04c15f8 is that of run 046 with the routed bank's
hold repair aimed at 15 ps.

The 1 GHz top failed one item of the electrical check::

    fail port_buffers 1 ports meet logic with no buffer or pad between: ring_in_last

Setup repair at detailed placement had removed 226 buffers, among them
the one that ``buffer_ports`` had put on ``ring_in_last``, which then
drove five gates directly. Since c765911 the buffers on the ports' nets
are kept through the repairs. A trial of the 1 GHz top with the change
left all 546 port nets on a buffer or hold buffer. The 1 GHz top was
then laid out again and signed off with the bench of 4172ed8, while its
bank's sign-off stood (``SIGNOFF_STEPS`` from ``final-top`` on, 53
minutes). Every step passed::

    SIGNOFF PASS wdir_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its setup at SS is +79.8 ps and its hold at FF +13.3 ps (19,547 cells,
SLVT 8.3%), and flat timing reads +81.77 ps of setup and +10.15 ps of
hold on all paths.

The first pass of each grade, step by step (seconds):

=============== ============= ============= =============
Step            1 GHz         8 ways        900 MHz
=============== ============= ============= =============
handoff-bank    PASS (87)     PASS (101)    PASS (1)
signoff-bank    PASS (1725)   PASS (1489)   PASS (1786)
final-top       PASS (161)    PASS (123)    PASS (115)
signoff-slice   FAIL (2852)   PASS (2404)   FAIL (2790)
checks          PASS (93)     PASS (79)     PASS (99)
handoff         PASS (78)     PASS (67)     PASS (72)
handoff-check   PASS (150)    PASS (107)    PASS (106)
handoff-arcs    PASS (194)    PASS (18)     PASS (18)
handoff-route   PASS (24)     PASS (10)     PASS (15)
lef-pins        PASS (1)      not a step    PASS (1)
reports         FAIL (57)     PASS (44)     PASS (52)
=============== ============= ============= =============

::

    SIGNOFF PASS wdir_bank_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wdir_slice_1g (not signed off): 28 passed; failed: electrical; ...
    SIGNOFF PASS wdir_bank_8w: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS wdir_slice_8w: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wdir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wdir_slice (not signed off): 28 passed; failed: gatesim; ...

The 1 GHz grade's later steps ran on its top laid out again by the flow
of c765911, so its reports failed on instances that the first top's
power tables lack; they were not taken.

The 900 MHz top failed one of 24 gate-level runs::

    fail final/test=ring: fails from seed1: BENCH FAIL test ring: 1 errors, after:
        BENCH ERROR at 42711.364 ns (cycle 38410): no response was compared

The ring run sends no core transfer of its own, so it compares only the
four start-up transfers. At this random start state the final netlist
took all four at cycle 2, within the first two edges of the core reset,
which the bench counts as lossy and drops. The same run compared 4, 2
and 4 responses at the other three start states, and the synthesized
netlist 4, 4, 2 and 4. Since 4172ed8 the ring run sends one transfer
per port after the start-up; with the start-up transfers dropped it
compares four responses, and without the change it fails as here.

The 900 MHz top was signed off again on the bench of 4172ed8, with the
layout unchanged (``SIGNOFF_STEPS`` from ``signoff-slice`` on, 52
minutes); every step passed::

    SIGNOFF PASS wdir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  gatesim      24 of 24 items passed, 1758 s

2 Figures
=========

The sign-off's figures of each level against those of the layouts that
the grade last signed off (runs 034 and 036 for 900 MHz, 040 for 1 GHz,
045 for the derivative):

=============== ========= ========= ================= =================
Level           Setup, SS Hold, FF  Cells             Power
=============== ========= ========= ================= =================
wdir_bank       +117.9    +10.2     23,699 (23,019)   30.19 mW
                (+119.1)  (+10.2)
wdir_slice      +119.7    +14.1     18,175 (18,712)   131.77 mW
                (+128.1)  (+8.6)                      (slice)
wdir_bank_1g    +88.3     +13.2     23,282 (22,594)   30.58 mW
                (+59.5)   (+11.0)
wdir_bank_8w    +103.4    +13.7     17,884 (16,427)   20.91 mW
                (+151.2)  (+9.9)                      (20.71)
wdir_slice_8w   +129.5    +13.2     17,676 (17,902)   94.62 mW
                (+98.6)   (+13.4)                     (93.88)
=============== ========= ========= ================= =================

Flat timing of the 900 MHz grade read +110.59 ps of setup and +13.11 ps
of hold on all paths, and that of the derivative +102.76 ps and +8.13 ps
(the shift mode's input paths). The drop maps at 1.25 times the peak
read 1.056% at 900 MHz and 0.924% in the derivative, and the sign-off
1.635% and 1.288% on the top grids. The banks gained 367 to 1,457 cells
over their last layouts: the kept flips (a 14-bit register a way, the
selected copy and one decoder) and the hold cells of the 15 ps repair.
The first 1 GHz top read +76.8 ps and +12.5 ps with 19,699 cells, the
second +79.8 ps and +13.3 ps with 19,547 (release 1.4: +59.1 ps, +10.7
ps, 19,165).

3 Bench at the head
===================

Mutants of the kept-flip logic survived the benches of 6f5c106 at each
level: at the bank, the kept double bit of way 2 loaded at the wrong
cycles (#95, 1 GHz) and the selected second bit never loaded (#100,
1 GHz; #99, 8 ways); at the slice, the load of way 6's kept bits in
bank 1 or bank 2 alone (#97, #107). The sign-off's simulator starts a
register that is never loaded at a fixed random value, so a test that
keeps only double flips, or a few values of their bits, lets such a
register pass by chance. The bench of e73df4c keeps sticky double flips
in every way of every bank through a run in which ``INJECT`` is
rewritten, and sweeps a kept double's bit A over all 64 values; that of
f48b6b8 keeps single flips in every way as well. At 8 ways the bench of
6f5c106 had also left bit 0 of the OR that selects the partner's kept
bit A stuck at 0 alive (#23), since a kept double then stays a double;
the bench of e7bfbff, the head's, keeps doubles whose two bits differ
in one bit, in the first and in the last ways. Each of these was first
shown on hand-mutated copies, which fail the new cases and pass the old
ones.

The function checks of the sign-off (lock, design, bench, coverage and
mutants) ran at every level on the head's bench (``make GRADE=...
function-bank function-slice`` in a clone whose RTL, patches, bench and
model equal those of e7bfbff), and passed at every level:

=============== =========== ============ ============== ================
Level           Bench runs  Mutants, all Mutants,       Lines, branches
                                         control
=============== =========== ============ ============== ================
wdir_bank       15 of 15    30 of 30     19 of 20       460, 185 (100%)
wdir_slice      16 of 16    29 of 30     20 of 20       944, 442 (100%)
wdir_bank_1g    15 of 15    30 of 30     19 of 20       460, 185 (100%)
wdir_slice_1g   16 of 16    29 of 30     20 of 20       944, 442 (100%)
wdir_bank_8w    15 of 15    30 of 30     19 of 20       460, 185 (100%)
wdir_slice_8w   16 of 16    29 of 30     20 of 20       944, 442 (100%)
=============== =========== ============ ============== ================

The surviving mutants are those that release 1.4 listed: a control
mutant of ``wdir_bank_update.sv`` (``entry.state >= ST_SHARED1`` with
bit 0 of the constant inverted) at the bank, and ``take_buffer`` stuck
at 0 in ``u_bank1.u_input`` at the slice.
