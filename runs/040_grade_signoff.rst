===============================================
Run 040: the 1 GHz grade signed off
===============================================

1 Run
=====

The bank of run 039 and the top laid out again with release 1.3's
pins were signed off whole, each with ``--record``, and every own check
and hand-off check ran on them. Commands::

    make GRADE=1g signoff-bank SIGNOFF_FLAGS=--record
    make GRADE=1g signoff-slice SIGNOFF_FLAGS=--record
    make GRADE=1g flat-timing port-timing ir-map      # and each other own check
    make GRADE=1g handoff handoff-check handoff-arcs handoff-route lef-pins reports

The bank took 30 minutes, the top 61.

2 The top's pins
================

The first whole sign-off of the top passed (setup +84.3 ps, hold
+11.7 ps), but ``make GRADE=1g lef-pins`` then found 500 differences
from release 1.3's slice abstract: 281 pins moved along their edge and
219 on another layer, since the pin stage had placed them anew::

    lef_pins: FAIL, 500 differences of build/handoff_1g/wdir_slice/wdir_slice.lef
      from eco/release_1_3/wdir_slice.pins, 546 signal and 2 supply pins (681 shapes) compared

The pin stage now takes every signal pin from release 1.3's table and
stops if one differs. The top was laid out again from that stage on. Flat
timing then read +7.15 ps of hold at FF into ``snp_ready``, which the
top's hold stage raised to +9.73 ps at a margin of 15 ps (40 cells).
``make GRADE=1g lef-pins`` passes on both levels. The first top's
record was not kept.

3 Sign-off
==========

=============================== ================== ==================
Figure                          ``wdir_bank_1g``   ``wdir_slice_1g``
=============================== ================== ==================
Verdict                         SIGNOFF PASS, 28   SIGNOFF PASS, 29
                                checks             checks
Setup, SS, ``func``             +59.5 ps           +59.1 ps
Hold, FF                        +11.0 ps           +10.7 ps
Setup, SS, ``shift``            +6,678 ps          +237.3 ps
Port register skew              6.3 ps             16.7 ps
Clock latency, skew             204.6, 17.6 ps     382.9, 27.9 ps
Power at 1.0 ns (TT)            30.09 mW           132.14 mW
Static drop, worst rail         0.454% (0.5%)      1.632% (1.9%)
Mutants, all and control        100% and 95%       96.7% and 100%
Line and branch coverage        100%               100%
Placed cells                    22,594             19,165
=============================== ================== ==================

Both configurations hold the grade's goals (setup at least +10 ps, hold
at least +8 ps), which passed with the outline, throughput (2.0) and
latency (10 and 5 cycles) goals. The sign-off's power and drop take the
SRAMs at the specification's estimates, which stand for 900 MHz.

4 Own checks
============

Flat timing of the final layouts::

    func   setup slow  registers     64.55 ps  across the banks' pins    115.56 ps  all paths     61.98 ps
    func   hold fast   registers     12.09 ps  across the banks' pins     16.98 ps  all paths      9.73 ps
    flat_timing: PASS, func meets the setup target at SS and the hold target at FF on extracted parasitics
    shift  setup slow  registers    221.12 ps  across the banks' pins   6366.75 ps  all paths    221.12 ps
    flat_timing: PASS, shift meets the setup target at SS and the hold target at FF on extracted parasitics

Every chain shifts (16 bank chains of 851 to 853 flops, top chains of
1,769, 1,771, 1,769 and 117), the reset simulations, bank latency,
bench invariants, SLVT (1.0% and 5.6%), floorplan targets, clock slew,
spares (bank 15 islands, 1.86%, 29.1 um; top 22 islands, 2.30%,
27.0 um) and ``crossing-detours`` (2 nets over 1.5 times their
estimate, worst slack +161.3 ps) pass. The drop maps, with the SRAM
estimates times 1.111, read a worst sum of 1.314% (VDD at ``u_bank2``)::

    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank

The hand-off views load as cells at every corner and mode
(``handoff-check``), their 4,368 port arcs lie within 0 to 10 ps of flat
timing on the safe side (``handoff-arcs``), 1,787 nets route straight
across the slice's abstract on the reserved M7 tracks
(``handoff-route``), and ``lef-pins`` passes on both abstracts.

5 Also run
==========

The head's 900 MHz flow was run from a clean build folder
(``make handoff-bank final-top`` and ``make ECO=1 final-top``): the
final bank DEF and the final DEF of the top after the ECO equal those
of release 1.3's release run (run 037) byte for byte.

A clean build of the grade from commit 10b5662 in an empty folder
(``make GRADE=1g handoff-bank final-top``, 6 minutes) gave final DEFs
equal byte for byte to those signed off, so the grade's layouts are
rebuilt exactly from the checkout::

    9a00afcb3b7d1739c1dedd874de8d7d566f8b1be27feb65487c2430c2f97a211  wdir_bank_1g/final/wdir_bank.def
    56908df0b9d0d8e80073ecbcabf82b324834e7a9d7b17513f956f9228f398cf4  wdir_slice_1g/final/wdir_slice.def

6 Trials at the crossing
========================

Two scratch builds tried to take the crossbar's east half out of the
channel's mouth, each judged at global route on the grade's top
(Plan, section 15.6):

============================== ================ ============== ================
Figure, 9_global_route         Grade (run 039)  Density 0.68   Fence in the
                                                               spine
============================== ================ ============== ================
East slot registers in the     365 of 512       307            0
channel
Tracks over, first route       482              310            14,249 (stops,
                                                               GRT-0116)
Setup at global route          +72.3 ps         +6.0 ps        --
============================== ================ ============== ================

Neither was kept.
