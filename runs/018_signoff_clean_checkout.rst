==============================================
Run 018: make signoff from a clean checkout
==============================================

1 Run
=====

``make signoff`` was run once, whole, in a fresh clone of commit b1c9919
with an empty build folder and an empty home folder. It rebuilt the
bank from the RTL to GDS and its views, ran the sign-off command on the
bank, rebuilt the top to its merged GDS, ran the sign-off command on the
top and then the project's own checks. The layout stages ran at their
pinned thread counts (8 at the bank, 4 at the top) and each sign-off
run with 4 jobs.

The clone had no locked limits beside it, so the lock check had
nothing to compare there and reads N/A; in the working checkout
``signoff lock`` ends ``LOCK PASS``.

The steps, as ``make signoff`` printed them, and their wall-clock times
from the logs' times are listed below.

================ ======= =============================================
Step             Time    Result
================ ======= =============================================
handoff-bank     1 min   PASS: synthesis to GDS, LEF and Liberty at
                         SS, TT and FF, macro power views
signoff-bank     14 min  PASS
final-top        2 min   PASS: top to GDS, merged with the bank
signoff-slice    32 min  PASS, 27 of the 32 minutes in DRC
checks           1 min   PASS, every own check
Total            50 min  exit status 0, largest process 7.2 GB
================ ======= =============================================

The verdict lines read:

::

    SIGNOFF PASS wdir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wdir_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (record
check: 19 of 19 items at the bank, 20 of 20 at the top), and the
top's levels check found the bank's whole run on the same GDS.

2 Figures
=========

Every figure below equals that of runs 012 and 016 to the digits that
the reports give: the flow repeats exactly at its pinned thread counts.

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

The mutant survivors are those argued in run 017: at the top, the last
entry of a remote input buffer taking from its buffer
(``wdir_bank_input``); at the bank, the state test of the update block
(``wdir_bank_update``).

3 Own checks
============

The own checks' verdict lines, from the same run:

::

    scan_shift: PASS, 20 chains shift, the longest 1745 flops
    slice netlist reset_x: PASS, 12 control outputs known for 400 cycles after reset
    vt_share: PASS, SLVT is 0.3% of 22634 cells in 14_final.odb (at most 32%)
    vt_share: PASS, SLVT is 1.4% of 23409 cells in 11_finish.odb (at most 32%)
    floorplan_targets: PASS, 11_finish.odb meets the top targets
    func   hold fast   registers     11.62 ps  across the banks' pins     62.10 ps  all paths      0.42 ps
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics
    clock_slew: PASS, slow func: the SDC limits no clock path; worst clock slew 90.1 ps
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank

4 What this run does not cover
==============================

The DRC deck ran on a sample of windows: 210 of the top's 1,050. SRAM
timing, power and drop rest on the platform's typical-only views and
are estimates. ASAP7 has no antenna rules, so the antenna check had
nothing to judge.
