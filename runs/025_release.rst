===============================================
Run 025: Release sign-off from a clean checkout
===============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run once, whole, in a fresh
clone of commit 2942330 beside the locked limits, with an empty build
folder and an empty home folder. Against run 022 the clone adds the
latency run's bank monitor and the read-back and counter checks of the
ECC tests, the bank invariants behind the surviving mutants (run 021),
the slice's hand-off views and their loading check (run 023), the
reports of power, drop, cells and pictures (run 024) and the port slack
by interface. Nothing under ``rtl/``, ``models/``, ``constraints/`` or
the layout scripts changed. The release bars apply at both levels, so
no item may stand open, and ``make signoff`` now ends with the hand-off
views, their check and the reports.

The steps, with the end times of their logs, are listed below.

================ ======= ===============================================
Step             Time    Result
================ ======= ===============================================
handoff-bank     1 min   PASS: synthesis to GDS, views, SRAM power copies
signoff-bank     18 min  PASS
final-top        2 min   PASS: top to GDS, merged with the bank
signoff-slice    34 min  PASS; DRC ended at 2,065 s of the run
checks           1 min   PASS, every own check
handoff          1 min   PASS: both levels' views, power table, drop maps
handoff-check    1 min   PASS: every slice view loads
reports          1 min   PASS: tables, maps and pictures written
Total            59 min  exit status 0
================ ======= ===============================================

A CI trial ran beside it for its first 15 minutes. Peak memory was not
measured in this run (run 020 measured 6.6 GB for the same layouts).

2 Verdicts
==========

Both reports carry ``"release": true``. The lock check compared both
limits files, and the goals check judged the outline at each level:

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    wdir_bank  goals   die_area_um2 22320 (at most 22321)
    wdir_slice goals   die_area_um2, bench_transactions_per_cycle, bench_slice_latency_cycles,
                       bench_bank_latency_cycles: 4 of 4 passed

The bench passed 15 of 15 items at the bank and 16 of 16 at the slice,
the gate-level simulation 24 of 24 at each, and the record check 19 of
19 and 20 of 20 against ``runs/signoff.csv``. The checks that were not
applicable have nothing to judge: no ``[frozen]`` table or committed
view, no antenna rules in ASAP7, no project fault, and no hardened
level below the bank.

3 Figures
=========

The final DEFs of both levels are byte for byte those of run 022 (cmp),
so every layout figure repeats. The latency figures are new.

===================================== ===================== =====================
Figure                                wdir_bank             wdir_slice
===================================== ===================== =====================
Setup slack, SS (func)                +101.6 ps             +107.2 ps
Hold slack, FF (func)                 +10.4 ps              +9.7 ps
Setup slack, shift, SS                +6.66 ns              +227.8 ps
Port register skew                    5.2 ps                19.6 ps
Die area                              22,320.2 um2          100,777.9 um2
Placed cells                          22,634                23,409
Power at the workload                 29.65 mW              129.55 mW
Static drop at the workload           0.388%                1.61%
Mutants caught, all / control         100% / 95%            96.7% / 100%
Line and branch coverage              100% / 100%           100% / 100%
Slice and bank latency (bench)        10 and 5 cycles       10 and 5 cycles
===================================== ===================== =====================

The survivors of the default draw are bank 103 and slice 10. The bank
invariants that hold the conditions behind them, and behind the three
survivors of the draw with seed 1, passed in every bench run:

::

    bench_invariants: PASS, every run with the checkers in all four banks

4 Own checks
============

::

    scan_shift: PASS, 20 chains shift, the longest 1745 flops
    slice netlist reset_x: PASS, 12 control outputs known for 400 cycles after reset
    slice RTL     bank_latency: PASS
    bank netlist  bank_latency: PASS
    vt_share: PASS, SLVT is 1.4% of 23409 cells in 11_finish.odb (at most 32%)
    floorplan_targets: PASS, 11_finish.odb meets the top targets
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics
    clock_slew: PASS, slow func: the SDC limits no clock path; worst clock slew 90.1 ps
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank
    handoff_lef: PASS, wdir_slice.lef
    handoff_timing: PASS, netlist, wdir_slice.slow.spef and wdir_slice.func.sdc

The bank latency check measured 4 to 5 cycles from the input register
to the response register in every bank and on both sides, 3 cycles from
port to bank and 2 from bank to port, on the RTL and on the bank's final
netlist. The sign-off bench prints the bank's figure as the slice's
latency less those 5 cycles, because the sign-off command refuses a
bench that reads inside the design. The reports step rewrote the power
and drop tables with this run's name and the same figures, and the
pictures came out byte for byte the same. ``make port-timing`` on this
build gave the figures of run 022 exactly.

5 CI trial
==========

``.ci/run`` on another fresh clone of 2942330 with an empty home folder
ended ``10 passed, 0 failed`` in 14 minutes 49 seconds of wall time. The
install step of ``.ci/run`` was also run alone under a search path
without ``make``, ``verilator``, ``tclsh`` and ``python3``. It printed
``installing make verilator tcl python3``, installed them from Debian's
packages and ended with status 0. The ``jq`` entry was added afterwards
and has not been run in that way.

6 What this run does not cover
==============================

DRC ran on a sample of windows (48 of 240 in the bank, 210 of 1,050 at
the top). SRAM and queue macro timing, power and drop rest on
typical-only views and are estimates. ASAP7 has no antenna rules. The
clone lay outside the working checkout, but in the same machine, with
the tools as installed here.
