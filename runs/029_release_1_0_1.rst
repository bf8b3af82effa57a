==============================================
Run 029: Release 1.0.1 from a clean checkout
==============================================

1 Run
=====

Release 1.0.1 is commit 4dc6efe. Against release 1.0 (bbce80d) it
changes the hand-off views and their checks (run 028): the scripts that
write the slice's Liberty views, its SPEF and the bank's SDCs, the
loading check, the port arc comparison and the route across the
abstract. No file under ``rtl/``, ``models/``, ``constraints/``,
``tb/`` or ``signoff/`` changed, nor any layout stage.

``make signoff SIGNOFF_FLAGS=--release`` was run once, whole, in a fresh
clone of 4dc6efe beside the locked limits, with an empty build folder
and an empty home folder, under ``/usr/bin/time -v``. Two CI trials
(section 5) and the bank layout of a second release run, which was
stopped later, ran beside it, so its times are longer than run 026's.
The sign-off command never ran twice at once, since ``make signoff``
takes a lock around it.

================ ========= ===============================================
Step             Time      Result
================ ========= ===============================================
handoff-bank     154 s     PASS
signoff-bank     2,049 s   PASS
final-top        232 s     PASS
signoff-slice    4,163 s   PASS
checks           192 s     PASS, every own check
handoff          178 s     PASS: both levels' views, power table, drop maps
handoff-check    293 s     PASS: every view of both levels loads, every
                           SDC read with the sign-off command's folder
                           hidden
handoff-arcs     52 s      PASS: 4,368 port figures on the safe side
handoff-route    73 s      PASS: 1,787 of 1,787 mesh nets straight across
reports          62 s      PASS
Total            2 h 4 m   exit status 0, largest process 6.55 GB
================ ========= ===============================================

2 Verdicts
==========

Both reports carry ``"release": true``. The lock check compared both
limits files and the testbench and reference model, and the goals check
judged the outline at each level:

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

3 Figures
=========

The final DEFs' SHA-256 sums begin ``b3d94a59796ccdfd``
(``wdir_bank.def``) and ``bbc8b2a9309a60e1`` (``wdir_slice.def``), the
sums of run 026, so both layouts are those of release 1.0 byte for
byte. Every sign-off figure equals run 026's:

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

Flat timing between registers gave setup +100.00 ps at SS and hold
+38.65 ps at SS and +11.62 ps at FF, as in run 026.

4 Hand-off views
================

``make handoff`` wrote ten views of the bank (its SDC now one file a
mode) and fourteen of the slice (with the two shift views), beside the
power table and drop maps. The loading check read them:

::

    handoff_timing: wdir_slice.v with wdir_slice.slow.spef and wdir_slice.func.sdc, worst max slack 105.13 ps
    handoff_timing: wdir_slice.v with wdir_slice.fast.spef and wdir_slice.func.sdc, worst min slack 10.56 ps
    handoff_timing: wdir_bank.v with wdir_bank.spef and wdir_bank.func.sdc, worst max slack 100.45 ps
    handoff_timing: wdir_bank.v with wdir_bank.spef and wdir_bank.func.sdc, worst min slack 11.23 ps
    port_arcs: PASS, 4368 figures of func:slow, func:fast, shift:slow, shift:fast within 0 to 10 ps on the safe side
    handoff_route: PASS, wdir_slice.lef

These are the figures of run 028, on the same layouts.

5 CI trials
===========

``.ci/run`` on a fresh clone with an empty home folder:

===== ========= ============================ ================= ==========
Trial Commit    Beside                       Result            Wall time
===== ========= ============================ ================= ==========
12    4dc6efe   this run's bank steps        10 passed, 0      22 min 5 s
                                             failed
13    9125891   this run's slice sign-off    10 passed, 0      22 min 45 s
                                             failed
===== ========= ============================ ================= ==========

Commit 9125891 is a candidate of the next release; its CI steps read
the same RTL and testbench. Both trials ran beside sign-off work and
took about two minutes over the 20 minute aim.

6 Not checked
=============

What the release note lists in section 5 stays open. The bad cases of
the hand-off checks (``make handoff-check-bad``, ``handoff-arcs-bad``,
``handoff-route-bad``) ran in run 028, not in this run.
