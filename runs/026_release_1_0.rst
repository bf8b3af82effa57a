==============================================
Run 026: Release 1.0 from a clean checkout
==============================================

1 Run
=====

Release 1.0 is commit bbce80d, which adds the release note
(``doc/release.rst``) to the tree of run 025. Against run 025 it changes
no file under ``rtl/``, ``models/``, ``constraints/``, ``flow/``,
``scripts/``, ``tb/`` or ``signoff/``. In the ``Makefile``, ``make
signoff`` now prints the time of each step and ``make ci`` runs the
sign-off command with eight jobs in place of four.

``make signoff SIGNOFF_FLAGS=--release`` was run once, whole, in a fresh
clone of bbce80d beside the locked limits, with an empty build folder
and an empty home folder, under ``/usr/bin/time -v``. The machine had
been replaced since run 025, so nothing was left from earlier builds.
A CI trial (section 5) ran beside it for its first 20 minutes.

The step times below are those that ``make signoff`` printed. Earlier
records took them from the end times of the step logs.

================ ========= ===============================================
Step             Time      Result
================ ========= ===============================================
handoff-bank     144 s     PASS: synthesis to GDS, views of each corner in
                           a session of its own, SRAM power copies
signoff-bank     1,818 s   PASS
final-top        248 s     PASS: top to GDS, merged with the bank
signoff-slice    3,605 s   PASS; DRC ended at 3,592 s of the run
checks           123 s     PASS, every own check
handoff          51 s      PASS: both levels' views, power table, drop maps
handoff-check    96 s      PASS: every slice view loads
reports          43 s      PASS: tables, maps and pictures written
Total            1 h 42 m  exit status 0, largest process 6.55 GB
================ ========= ===============================================

The run took 102 minutes where run 025 took 59. On this machine CI
trial 8 (section 5), run alone on commit c242451, took 29 minutes, where
trial 6 took 15 on the earlier machine for the same steps, so this
machine ran these jobs at about half the speed.

2 Verdicts
==========

Both reports carry ``"release": true``. The lock check compared both
limits files, and the goals check judged the outline at each level:

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    wdir_bank   PASS  goals        1 of 1 items passed
    wdir_slice  PASS  goals        4 of 4 items passed

The bench passed 15 of 15 items at the bank and 16 of 16 at the slice,
the gate-level simulation 24 of 24 at each, and the record check 19 of
19 and 20 of 20 against ``runs/signoff.csv``.

3 Figures
=========

Every figure of the sign-off reports equals that of run 025, to the
digits that the reports give. The final DEFs' SHA-256 sums begin
``b3d94a59796ccdfd`` (``wdir_bank.def``) and ``bbc8b2a9309a60e1``
(``wdir_slice.def``), for comparison by later runs. Run 025 compared
its DEFs with run 022 by ``cmp`` and recorded no sum, and its build was
lost with the machine, so this run's DEFs could not be compared with
run 025's byte for byte.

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

4 Own checks and reports
========================

::

    scan_shift: PASS, 20 chains shift, the longest 1745 flops
    slice netlist reset_x: PASS, 12 control outputs known for 400 cycles after reset
    slice RTL     bank_latency: PASS
    bank netlist  bank_latency: PASS
    bench_invariants: PASS, every run with the checkers in all four banks
    vt_share: PASS, SLVT is 1.4% of 23409 cells in 11_finish.odb (at most 32%)
    floorplan_targets: PASS, 11_finish.odb meets the top targets
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank
    handoff_lef: PASS, wdir_slice.lef
    handoff_timing: PASS, wdir_slice.fast.lib as a cell

Flat timing between registers: setup +100.00 ps at SS, hold +38.65 ps
at SS and +11.62 ps at FF. The bank latency check gave 4 to 5 cycles in
every bank on both sides, 3 cycles from port to bank and 2 from bank to
port, on the RTL and the bank's netlist. The scan chains have the
lengths of integration notes, section 7. The floorplan check read a
bank utilization of 0.540 and plain channels of 11.880 um. The cell
tables give SLVT at 0.4% of the logic cells and 0.3% of all in the
bank, and 1.1% and 1.4% at the top.

``make port-timing``, run afterwards on this build, gave the table of
integration notes, section 6, to the digits shown there. The reports
step rewrote the power and drop tables with this run's name and
otherwise the same text, and the pictures came out byte for byte the
same as the committed ones. ``make handoff`` wrote the nine views of
the bank and the eleven of the slice, with the power table and drop
maps, under ``build/handoff``.

5 CI trials
===========

``.ci/run`` on a fresh clone with an empty home folder:

===== ========= ============================ ================= ==========
Trial Commit    Beside                       Result            Wall time
===== ========= ============================ ================= ==========
8     c242451   nothing                      10 passed, 0      29 min
                                             failed
9     bbce80d   this run's first 20 minutes  10 passed, 0      19 min 51 s
                                             failed
10    d5a2dfa   trial 11 for its last 7      10 passed, 0      20 min 47 s
                minutes                      failed
11    a35f89a   trial 10 for its first 7     10 passed, 0      21 min 35 s
                minutes                      failed
===== ========= ============================ ================= ==========

Commits d5a2dfa and a35f89a follow the release: the first records this
run, the second adds the slew buffer trace of run 027.

Trial 8 ran the sign-off command with four jobs and trial 9 with eight.
Their bench, coverage and mutant figures at both levels were equal, but
for the simulation times.

The install step of ``.ci/run`` was run alone once more, on a search
path that held no ``make``, ``verilator``, ``tclsh``, ``python3`` or
``jq``. It printed ``installing make verilator tcl python3 jq``,
installed them from Debian's packages (with their dependencies,
among them ``ccache``; it also removed the obsolete
``python3-distutils``) and ended with status 0.

6 What this run does not cover
==============================

DRC ran on a sample of windows (48 of 240 in the bank, 210 of 1,050 at
the top). SRAM and queue macro timing, power and drop rest on
typical-only views and are estimates. ASAP7 has no antenna rules. The
clone lay outside the working checkout, on the same machine, with the
tools as installed here. The other known limitations are listed in the
release note.
