==============================================
Run 031: Release 1.1 from a clean checkout
==============================================

1 Run
=====

Release 1.1 is commit 3d181fd. Against release 1.0.1 (4dc6efe) it
changes the top's hold and slew repair and its setup margin (run 030),
adds ``make buffer-classes``, and renews the top's figures in
``runs/signoff.csv``. No file under ``rtl/``, ``models/``,
``constraints/``, ``tb/`` or ``signoff/`` changed, nor the bank's flow.

A first release run was started on commit 9125891 and stopped during
the bank's sign-off, once it was seen that the record check would fail:
``runs/signoff.csv`` still held release 1.0's cell area, slack and wire
length of the top, which the sign-off command holds within 2%. The
figures were renewed with ``signoff run signoff/wdir_slice.toml --only
size,placement,routing,slack,power,constrained,exceptions,sdc --record``
on run 030's layout (section 7 of the release note), and 3d181fd was
made the release commit.

``make signoff SIGNOFF_FLAGS=--release`` was then run once, whole, in a
fresh clone of 3d181fd beside the locked limits, with an empty build
folder and an empty home folder, under ``/usr/bin/time -v``. CI trial
14 ran beside its bank steps.

================ ========= ===============================================
Step             Time      Result
================ ========= ===============================================
handoff-bank     170 s     PASS
signoff-bank     2,346 s   PASS
final-top        255 s     PASS
signoff-slice    4,243 s   PASS
checks           146 s     PASS, every own check
handoff          172 s     PASS
handoff-check    270 s     PASS
handoff-arcs     61 s      PASS: 4,368 port figures on the safe side
handoff-route    79 s      PASS: 1,787 of 1,787 mesh nets straight across
reports          62 s      PASS
Total            2 h 10 m  exit status 0, largest process 6.39 GB
================ ========= ===============================================

2 Verdicts
==========

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Both reports carry ``"release": true``.

3 Figures
=========

The bank's final DEF is that of releases 1.0 and 1.0.1 (SHA-256
``b3d94a59796ccdfd``). The top's begins ``ed3be0f7b5faaf20``, the sum of
run 030's final DEF, so the layout judged here is the one that run
measured.

===================================== ===================== ===================== =====================
Figure                                wdir_bank             wdir_slice, 1.0.1     wdir_slice, 1.1
===================================== ===================== ===================== =====================
Setup slack, SS (func)                +101.6 ps             +107.2 ps             +141.1 ps
Hold slack, FF (func)                 +10.4 ps              +9.7 ps               +8.7 ps
Setup slack, shift, SS                +6.66 ns              +227.8 ps             +240.0 ps
Port register skew                    5.2 ps                19.6 ps               20.4 ps
Placed cells                          22,634                23,409                18,329
Cell area                             3,257.1 um2           3,621.2 um2           3,218.0 um2
Power at the workload                 29.65 mW              129.55 mW             129.39 mW
Static drop at the workload           0.388%                1.61%                 1.61%
Mutants caught, all / control         100% / 95%            96.7% / 100%          96.7% / 100%
Line and branch coverage              100% / 100%           100% / 100%           100% / 100%
===================================== ===================== ===================== =====================

The slice's worst setup path runs from ``rreq_valid`` to a queue's
occupancy register and its worst hold path from ``levict_data[38]`` to a
queue's held data register. The port register skew rose by 0.8 ps,
within the clocks check's limit, since the registers moved while the
tree was built as before.

4 Targets of the release
========================

================================= =================== ============ ======
Target                            Bar                 Run 031      Met
================================= =================== ============ ======
Top hold buffers                  at most 3,000       2,950        yes
Top placed cells                  at most 19,000      18,329       yes
Setup SS, bank                    at least +95 ps     +101.6 ps    yes
Setup SS, top                     at least +95 ps     +141.1 ps    yes
Setup SS, flat                    at least +95 ps     +100.00 ps   yes
Hold FF, bank                     at least +8 ps      +10.4 ps     yes
Hold FF, top                      at least +8 ps      +8.7 ps      yes
Hold FF, flat (registers)         at least +8 ps      +11.62 ps    yes
Scan shift                        met                 +240.0 ps    yes
Drop at 1.25 times the peak       at most 3%          2.42%        yes
Plain channels                    at most 12 um       11.88 um     yes
Free M7 tracks                    1 in 3              1,787 routed yes
================================= =================== ============ ======

The cells by class and the peak power before and after are in the
README's section 2 and in run 030, section 6. ``make cell-tables`` in
the reports step gave the top's figures of run 030 to the digit.

5 Own checks and views
======================

::

    vt_share: PASS, SLVT is 0.5% of 18329 cells in 11_finish.odb (at most 32%)
    floorplan_targets: PASS, 11_finish.odb meets the top targets
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics
    func   hold fast   registers     11.62 ps  across the banks' pins     21.34 ps  all paths     10.22 ps
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank
    port_arcs: PASS, 4368 figures of func:slow, func:fast, shift:slow, shift:fast within 0 to 10 ps on the safe side
    handoff_route: PASS, wdir_slice.lef

The scan chains keep the lengths of integration notes, section 7. After
the run, ``make power-table ir-maps RUN_NAME="run 031"`` rewrote the
power and drop tables and maps with this run's name, and ``make
port-timing`` gave the port slack table of integration notes, section 6.

6 CI trials
===========

===== ========= ============================ ================= ==========
Trial Commit    Beside                       Result            Wall time
===== ========= ============================ ================= ==========
13    9125891   release 1.0.1's slice        10 passed, 0      22 min 45 s
                sign-off                     failed
14    3d181fd   this run's bank steps        10 passed, 0      23 min 50 s
                                             failed
===== ========= ============================ ================= ==========

7 Not checked
=============

What the release note lists in section 5 stays open, among it the bank's
own padding of hold repair, left as in release 1.0, and coupling noise
in the spine and channels, which no check judges.
