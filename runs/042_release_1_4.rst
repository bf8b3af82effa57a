==============================================
Run 042: Release 1.4 from a clean checkout
==============================================

1 Run
=====

Release 1.4, the 1 GHz grade, is commit 2ab0823. Against release 1.3
(ce22bf1) it synthesizes release 1.3's function with both patches at
1.0 ns and lays both levels out again in release 1.3's outline, with
every pin on release 1.3's layer and place (Plan, section 15; runs 038
to 040). The records in ``runs/signoff.csv`` for ``wdir_bank_1g`` and
``wdir_slice_1g`` are those of run 040.

``make GRADE=1g signoff SIGNOFF_FLAGS=--release`` was run once, whole,
as the first job of a session, in a fresh clone of 2ab0823 beside the
locked limits, with an empty build folder and an empty home folder,
under ``/usr/bin/time -v``.

================== ========= =============================================
Step               Time      Result
================== ========= =============================================
handoff-bank       120 s     PASS
signoff-bank       1,826 s   PASS
final-top          259 s     PASS
signoff-slice      3,530 s   PASS
checks             144 s     PASS, every own check
handoff            127 s     PASS
handoff-check      222 s     PASS
handoff-arcs       33 s      PASS: 4,368 port figures on the safe side
handoff-route      34 s      PASS
lef-pins           0 s       PASS, both levels
reports            78 s      PASS
Total              1 h 46 m  exit status 0, largest process 6.12 GiB
================== ========= =============================================

2 Verdicts
==========

::

    SIGNOFF PASS wdir_bank_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wdir_slice_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Each recorded figure came out equal to run 040's record: setup
+59.493 ps and hold +10.977 ps at the bank, setup +59.098 ps and hold
+10.685 ps at the top, power 30.089 and 132.14 mW, top grid drop 1.632%
and bank drop 0.454%.

3 Rebuilt layouts and own checks
================================

The clean build gave both final DEFs equal to those signed off in run
040, by SHA-256::

    9a00afcb3b7d1739  wdir_bank_1g/final/wdir_bank.def
    56908df0b9d0d8e8  wdir_slice_1g/final/wdir_slice.def

The own and hand-off checks all passed, among them::

    scan_shift: PASS, 20 chains shift, the longest 1771 flops
    func   setup slow  registers     64.55 ps  across the banks' pins    115.56 ps  all paths     61.98 ps
    func   hold fast   registers     12.09 ps  across the banks' pins     16.98 ps  all paths      9.73 ps
    shift  setup slow  registers    221.12 ps  across the banks' pins   6366.75 ps  all paths    221.12 ps
    flat_timing: PASS, func meets the setup target at SS and the hold target at FF on extracted parasitics
    flat_timing: PASS, shift meets the setup target at SS and the hold target at FF on extracted parasitics
    crossing_detours: PASS, no net over a detour of 1.5 is critical at 1 GHz (2 nets over it, worst slack 161.3 ps)
    vt_share: PASS, SLVT is 1.0% of 22594 cells in 14_final.odb (at most 32%)
    vt_share: PASS, SLVT is 5.6% of 19165 cells in 11_finish.odb (at most 32%)
    spare_check: PASS, 15 islands, 420 spares (0 used), share 1.86%, farthest logic cell 29.1 um
    spare_check: PASS, 22 islands, 440 spares (0 used), share 2.30%, farthest logic cell 27.0 um
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank
    port_arcs: PASS, 4368 figures of func:slow, func:fast, shift:slow, shift:fast within 0 to 10 ps on the safe side
    lef_pins: PASS, .../wdir_bank_1g/views/wdir_bank.lef matches .../eco/release_1_3/wdir_bank.pins: outline 158.976 x 140.4, 318 signal and 2 supply pins (370 shapes) compared
    lef_pins: PASS, .../handoff_1g/wdir_slice/wdir_slice.lef matches .../eco/release_1_3/wdir_slice.pins: outline 343.062 x 293.76, 546 signal and 2 supply pins (681 shapes) compared

4 Not checked
=============

The 900 MHz grade was not built or signed off in this run; it stays
release 1.3 (run 037). The release note, section 5, lists what the
sign-off does not judge.
