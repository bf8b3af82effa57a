=================================================
Run 022: Whole sign-off with the outline goals
=================================================

1 Run
=====

The locked limits gained a goal on ``die_area_um2`` at each level, the
outline of the plan (at most 22,321 um2 for the bank, 158.976 x 140.4 um,
and at most 100,778 um2 for the slice, 343.06 x 293.76 um). With both
limits files copied unchanged and ``signoff lock`` ending ``LOCK PASS``,
``make signoff`` was run once, whole, in the working checkout at commit
3797518 with an empty build folder. Nothing under ``rtl/``, ``models/``,
``constraints/`` or ``flow/`` differs from run 020, and the layout stages
ran at their pinned thread counts.

=============== ======= ===============================================
Step            Result  Note
=============== ======= ===============================================
handoff-bank    PASS    synthesis to GDS, views, SRAM power copies
signoff-bank    PASS    16 minutes
final-top       PASS    top to GDS, merged with the bank
signoff-slice   PASS    33 minutes, DRC last at 1,883 s
checks          PASS    every own check
Total           PASS    50 minutes 9 seconds
=============== ======= ===============================================

2 Verdicts and goals
====================

The lock check now applies at both levels, and the goals check judges
the bank as well as the top:

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    wdir_bank  goals  die_area_um2  22320 (at most 22321)
    wdir_slice goals  die_area_um2  1.0078e+05 (at most 1.0078e+05)

The report gives the slice's area as 100,777.89 um2 against the bound of
100,778 um2, so the outline meets its goal with 0.11 um2 to spare, and
the bank's as 22,320.23 um2 against 22,321 um2. Both outlines are those
that the plan derived, so the goals add no change to the layout.

3 Figures
=========

Every figure of the record check lay within its bounds (19 of 19 at the
bank, 20 of 20 at the top), and the figures below equal those of run 020.
The final DEFs of both levels are byte for byte those of run 020's build
(compared with cmp).

===================================== ===================== =====================
Figure                                wdir_bank             wdir_slice
===================================== ===================== =====================
Setup slack, SS (func)                +101.6 ps             +107.2 ps
Hold slack, FF (func)                 +10.4 ps              +9.7 ps
Die area                              22,320.2 um2          100,777.9 um2
Placed cells                          22,634                23,409
Power at the workload                 29.65 mW              129.55 mW
===================================== ===================== =====================

The own checks passed as in run 020: scan shift through 20 chains (the
longest 1,745 flops), the four-state reset runs, the Vt share, the
floorplan targets, flat timing in both modes, the clock slew and the drop
maps. The databases of this run are the ones that the tables of power,
drop and cells by class (run 024) and the port slack in the integration
notes were read from.

4 What this run does not cover
==============================

As in run 020, DRC ran on a sample of windows, SRAM figures rest on
typical-only views, and ASAP7 has no antenna rules. The run was made in
the working checkout, not a fresh clone, so it does not show a build from
an empty home folder.
