==============================================
Run 037: Release 1.3 from a clean checkout
==============================================

1 Run
=====

Release 1.3 is commit ce22bf1. Against release 1.2 (6b203a0) it lays
both levels out again with spare islands and release 1.2's function
(run 034), balances the banks' and the top's clock arrival at the top's
tree stage (run 036), and adds ``FREEZE`` as a metal-only ECO on the new
base top (runs 035 and 036). ``rtl/``, ``model/`` and ``tb/`` stay
release 1.1's; the changes of releases 1.2 and 1.3 are the patches in
``eco/``. The records in ``runs/signoff.csv`` are those of run 034 for
the bank and of run 036 for the top after the ECO.

``make signoff SIGNOFF_FLAGS=--release`` was run once, whole, in a
fresh clone of ce22bf1 beside the locked limits, with an
empty build folder and an empty home folder, under ``/usr/bin/time
-v``. CI trial 20 ran beside its first steps, on the same commit:
11 passed, 0 failed, in 12 minutes 19 seconds.

================== ========= =============================================
Step               Time      Result
================== ========= =============================================
handoff-bank       128 s     PASS
signoff-bank       1,731 s   PASS
final-top          200 s     PASS
eco-start-check    2 s       PASS: both base DEFs equal those signed off
final-top, ECO     99 s      PASS
signoff-slice, ECO 3,875 s   PASS
checks, ECO        127 s     PASS, every own check
handoff, ECO       116 s     PASS
handoff-check, ECO 283 s     PASS
handoff-arcs, ECO  45 s      PASS: 4,368 port figures on the safe side
handoff-route, ECO 56 s      PASS
reports, ECO       69 s      PASS
Total              1 h 52 m  exit status 0, largest process 7.22 GB
================== ========= =============================================

2 Verdicts
==========

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdir_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

3 Start, ECO and own checks
===========================

The clean checkout rebuilt the bank and the base top, and the start
check found both final DEFs equal to those signed off::

    eco_start: wdir_slice.def equals the signed-off one (e10f9007f26bd94a)
    eco_start: wdir_bank.def equals the signed-off one (3288f97dbdb533ac)
    eco_start: PASS

The top after the ECO rebuilt there has a final DEF equal to run 036's
(SHA-256 c3297ac38b727b23). The own checks with ``ECO=1`` all passed,
among them::

    scan_shift: PASS, 20 chains shift, the longest 1771 flops
    flat_timing: PASS, func meets the setup target at SS and the hold target at FF on extracted parasitics
    flat_timing: PASS, shift meets the setup target at SS and the hold target at FF on extracted parasitics
    spare_check: PASS, 14 islands, 392 spares (0 used), share 1.70%, farthest logic cell 29.7 um
    spare_check: PASS, 23 islands, 460 spares (13 used), share 2.46%, farthest logic cell 25.7 um
    port_arcs: PASS, 4368 figures of func:slow, func:fast, shift:slow, shift:fast within 0 to 10 ps on the safe side
    handoff_route: PASS, wdir_slice.lef

4 Not checked
=============

The base top was not signed off again in this run, only shown equal to
run 036's by its DEF. The release note, section 5, lists what the
sign-off does not judge.
