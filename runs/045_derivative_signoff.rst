================================================
Run 045: the derivative signed off at both levels
================================================

1 Run
=====

Three changes at the causes that run 044 found were tried first on
the bank and the top in a scratch worktree, then committed (c1f934b):

- straps where the bank's rails stop at an SRAM keep-out more than
  1.35 um past their net's last strap (Plan, section 16.6);
- spare squares of 30 um in the derivative's bank;
- spare islands along a channel that global placement keeps empty.

``make GRADE=8w signoff SIGNOFF_FLAGS=--record RUN_NAME="run 045"``
then laid out both levels again and ran every step, in 79 minutes.
Every step passed::

    PASS handoff-bank (123 s)
    PASS signoff-bank (1396 s)
        SIGNOFF PASS wdir_bank_8w: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS final-top (170 s)
    PASS signoff-slice (2654 s)
        SIGNOFF PASS wdir_slice_8w: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS checks (98 s)
    PASS handoff (79 s)
    PASS handoff-check (140 s)
    PASS handoff-arcs (23 s)
    PASS handoff-route (17 s)
    PASS reports (58 s)

The record is ``N/A`` because ``--record`` writes the levels' figures
to ``runs/signoff.csv`` (18 a level), which this commit carries; the
next sign-off compares against them.

2 Bank grid and spares
======================

The bank's grid gained eight M5 straps::

    power_grid: VSS strap at x = 21.036 um, 0.138 um inside the rail end at 20.898 um
    power_grid: VDD strap at x = 21.324 um, 0.426 um inside the rail end at 20.898 um
    power_grid: VSS strap at x = 78.924 um, 0.138 um inside the rail end at 78.786 um
    power_grid: VDD strap at x = 79.212 um, 0.426 um inside the rail end at 78.786 um
    power_grid: VSS strap at x = 99.036 um, 0.162 um inside the rail end at 99.198 um
    power_grid: VDD strap at x = 98.748 um, 0.450 um inside the rail end at 99.198 um
    power_grid: VSS strap at x = 107.436 um, 0.132 um inside the rail end at 107.568 um
    power_grid: VDD strap at x = 107.148 um, 0.420 um inside the rail end at 107.568 um

=============================== =================== ===================
Bank sign-off drop              Run 044             Run 045
=============================== =================== ===================
Worst, of 0.70 V                0.295% (VDD)        0.161% (VSS)
Where                           macro 2's clock     a clock leaf buffer
                                leaf buffer's rail  (BUFx12f, 21.5 uW)
                                end, 2.65 um past   in the decide band at
                                the last via        (12.26, 113.94) um,
                                                    1 um from a strap
=============================== =================== ===================

The scratch run of the bank alone, with the straps and the first
pass's spares, had read 0.196% at a clock leaf buffer in the band as
well. Routing with the new straps ended with no violation, and the
bank's setup at SS rose from +127.3 to +151.2 ps while its hold at FF
fell from +11.1 to +9.9 ps.

=============================== =================== ===================
Spares                          Run 044             Run 045
=============================== =================== ===================
Bank islands, share, reach      9, 1.53%, 29.2 um   14, 2.39%, 26.4 um
Top islands, share, reach       15, 1.64%, 55.9 um  17, 1.90%, 24.3 um
                                (FAIL)
=============================== =================== ===================

The top's three new islands stand on the east channel's centre line at
x = 174.6, 210.7 and 246.7 um.

3 Figures
=========

::

    wdir_bank_8w   cell_area_um2=2462.4 power_mw=20.709 setup_slack_ns=0.15121 hold_slack_ns=0.009895
    wdir_slice_8w  cell_area_um2=3152.2 power_mw=93.88  setup_slack_ns=0.098612 hold_slack_ns=0.013403
    func   setup slow  registers    116.65 ps  across the banks' pins    192.39 ps  all paths    104.38 ps
    func   hold fast   registers     12.08 ps  across the banks' pins     18.09 ps  all paths     12.08 ps
    shift  setup slow  registers    214.94 ps  across the banks' pins   6249.54 ps  all paths    214.94 ps
    scan_shift: PASS, 20 chains shift, the longest 1767 flops
    vt_share: PASS, SLVT is 0.5% of 16427 cells in 14_final.odb (at most 32%)
    vt_share: PASS, SLVT is 0.4% of 17902 cells in 11_finish.odb (at most 32%)
    crossing_detours: PASS, no net over a detour of 1.5 is critical at 900 MHz (3 nets over it, worst slack 793.8 ps)

The top's global route ended 26 tracks over (54 in run 044, 1,685
without the channel blockages in run 043). The drop maps at 1.25 times
the peak read at most 0.910% (VDD at ``u_bank3``); the sign-off's top
and bank drops, summed at 1.25 times, 1.796% (VSS at ``u_bank2``),
against 3%. The top's grid read 1.277% of its 1.9% share at sign-off.
Placed instances are 83,610 (4 x 16,427 + 17,902), with 843 hold cells
a bank and 2,194 at the top.

4 Released grades
=================

Both released grades were rebuilt once more on this flow in scratch
folders, from the bank's power grid and the top's spares on. The five
final DEFs equal the signed-off ones again (9a00afcb3b7d1739,
56908df0b9d0d8e8, 3288f97dbdb533ac, e10f9007f26bd94a,
c3297ac38b727b23).

5 Rebuilt from a clean checkout
==============================

``make GRADE=8w final-top`` from a clean clone of ae292f2 beside the
locked limits, with an empty home folder, rebuilt both final DEFs equal
to those signed off here (SHA-256, first 16 digits): the bank
f6022ff016df4951 and the top cd5ddb891763b8a3, in 4.5 minutes.

6 Not done
==========

The derivative was not run with ``--release``, and its outline is not
yet a goal of its limits. ``make GRADE=8w path-classes``, which is
not a sign-off step, was not run. ``make GRADE=8w port-timing`` ran
after the sign-off, on the same layouts (Integration Notes, section
13.5); its worst setup, +97.9 ps into ``rreq``, lies 0.7 ps below the
top's sign-off.

One mutant survives at each level, as in release 1.4: in the bank a
control mutant of ``wdir_bank_update.sv`` (a constant bit of
``entry.state >= ST_SHARED1``, 19 of 20 caught), at the top
``take_buffer`` stuck at 0 in ``u_bank1.u_input`` (29 of 30 caught).
