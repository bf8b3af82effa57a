===================================================
Run 020: make signoff at the head, new tests in it
===================================================

1 Run
=====

``make signoff`` was run once, whole, in a fresh clone of commit
dc1c9c6 with an empty build folder and an empty home folder, on a
machine whose cache held nothing of earlier runs. Against run 018 the
clone adds the two tests of run 019 (the sticky single-bit test that
must read clean after each correction, and the exact snoop turn order
under a held port) and the interface's section 6.1 that the second one
rests on. Run 018 had only seen those tests in RTL simulation; this run
puts them through the sign-off command's bench, gate-level simulation
and mutant checks at both levels.

The layout stages ran at their pinned thread counts (8 at the bank, 4
at the top) and each sign-off run with 4 jobs. For its first 13
minutes a CI trial (below) ran beside it. The clone had no locked
limits beside it, so the lock check reads N/A; in the working checkout
``signoff lock`` ends ``LOCK PASS``.

The steps, with their times from the end times of the step logs:

================ ======= =============================================
Step             Time    Result
================ ======= =============================================
handoff-bank     1 min   PASS: synthesis to GDS, LEF and Liberty at
                         SS, TT and FF (one corner a session), macro
                         power views
signoff-bank     16 min  PASS
final-top        2 min   PASS: top to GDS, merged with the bank
signoff-slice    33 min  PASS; DRC ended at 1,992 s and mutants at
                         1,688 s of the run
checks           1 min   PASS, every own check
Total            53 min  exit status 0, largest process 6.6 GB
================ ======= =============================================

The verdict lines read:

::

    SIGNOFF PASS wdir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wdir_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's bench check passed 15 of 15 items and its gate-level
simulation 24 of 24; the slice's bench 16 of 16 and gate-level
simulation 24 of 24. The record check compared 19 of 19 items at the
bank and 20 of 20 at the top with ``runs/signoff.csv``, and the top's
levels check found the bank's whole run on the same GDS.

2 Figures
=========

Every figure that run 018 reports came out the same here, to the
digits that the reports give: the new tests change no layout, and the
flow repeats at its pinned thread counts.

===================================== ====================== ======================
Figure                                wdir_bank              wdir_slice
===================================== ====================== ======================
Setup slack, SS (func)                +101.6 ps              +107.2 ps
Hold slack, FF / TT / SS (func)       +10.4 / 18.2 / 38.3 ps +9.7 / 20.1 / 38.8 ps
Setup slack, shift, SS                +6.66 ns               +227.8 ps
Clock latency, SS; skew               226 ps; 10.1 ps        458 ps; 33.3 ps
Port register skew                    5.2 ps                 19.6 ps
Clock pin slew, TT                    34.7 ps                27.8 ps
Placed cells; cell area               22,634; 3,257 um2      23,409; 3,621 um2
Router violations, DRC                0, 0                   0, 0
Power at the workload                 29.6 mW                129.5 mW (125.1 mW
                                                             in macros)
Static drop (worst rail)              0.388%                 1.61%
Mutants caught, all / control         100% / 95%             96.7% / 100%
Line and branch coverage              100% / 100%            100% / 100%
===================================== ====================== ======================

The default draw's survivors are the two argued in run 017: at the
top, survivor 10, the last entry of a remote input buffer taking from
its buffer (``wdir_bank_input``); at the bank, survivor 103, the state
test of the update block (``wdir_bank_update``).

3 Own checks
============

From the same run:

::

    scan_shift: PASS, 20 chains shift, the longest 1745 flops
    slice netlist reset_x: PASS, 12 control outputs known for 400 cycles after reset
    vt_share: PASS, SLVT is 0.3% of 22634 cells in 14_final.odb (at most 32%)
    vt_share: PASS, SLVT is 1.4% of 23409 cells in 11_finish.odb (at most 32%)
    func   hold fast   registers     11.62 ps  across the banks' pins     62.10 ps  all paths      0.42 ps
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics
    flat_timing: PASS, shift meets setup at SS and hold at SS and FF between registers on extracted parasitics
    clock_slew: PASS, slow func: the SDC limits no clock path; worst clock slew 90.1 ps
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank

4 CI trial
==========

``.ci/run`` on another fresh clone of dc1c9c6, with an empty home
folder, ended ``10 passed, 0 failed`` in 13 minutes 34 seconds of wall
time.

5 What this run does not cover
==============================

The DRC deck ran on a sample of windows (48 of 240 in the bank, 210 of
1,050 at the top); run 019 passed three other draws. SRAM timing,
power and drop rest on the platform's typical-only views and are
estimates. ASAP7 has no antenna rules, so the antenna check had nothing
to judge. The weaknesses of the tests listed in run 019, section 5,
stand.
