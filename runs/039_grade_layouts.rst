=====================================================
Run 039: the 1 GHz grade laid out, hold closed
=====================================================

1 Run
=====

Both levels of the grade were built with ``make GRADE=1g`` from
synthesis at 1.0 ns, the bank in release 1.3's core (154.656 x
136.08 um). Three layouts were made, each from a change found on the one
before; each took about 3 minutes for the bank and 6 for the top.

2 First layout
==============

Setup closed with room at both levels. Hold at FF did not: in the
flow's own timing, both levels lost hold between global and detailed
routing, which priced the clock wires longer than the global routes
had::

    bank  11_global_route  setup_wns 56.8  hold_fast 11.9
    bank  12_detail_route  setup_wns 66.1  hold_fast  8.5
    top   9_global_route   setup_wns 26.2  hold_fast 15.0
    top   10_detail_route  setup_wns 35.4  hold_fast  7.1

The sign-off's slack and clock checks (``--only slack,clocks,electrical``)
read the bank at +71.2 ps setup and +8.04 ps hold, the top at +45.0 ps
and +7.60 ps. Flat timing read +35.89 ps setup on all paths and
+7.12 ps hold, the latter from ``spare_16_SDFHx1_0`` through one hold
cell into the scan input of ``u_xbar.g_queue[1].g_bank[2].slot_word[57]``,
whose clock passes a clock gate and two more buffers.

3 Hold stages on the routed levels
==================================

A stage on each routed level (``12_1_hold_eco``, ``10_1_hold_eco``)
repairs hold on the extracted wires to 12 ps, routes the changed nets
again and takes back a round that loses. It added one hold cell in the
bank (+8.47 to +12.50 ps) and three at the top (+8.94 to +12.73 ps).
The top, rebuilt on the bank's new views, read +81.0 ps setup. Flat
timing passed: setup +66.08 ps, hold +12.50 ps.

4 The bank's hold to its margin
===============================

The bank's hold repair padded past its margin of 10 ps, leaving 2,587
hold cells. Repaired to the margin alone, with the hold stage mending
what routing took (two rounds, 173 cells, +6.01 to +12.09 ps):

============================== ============ ============ ============
Figure                         First        Hold stages  Bank to its
                                                         margin
============================== ============ ============ ============
Bank setup / hold, flow        +66.1 / +8.5 +66.1 / 12.5 +57.9 / 12.1
Top setup / hold, flow         +35.4 / +7.1 +81.0 / 12.7 +81.0 / 12.4
Flat setup, all paths          +35.89       +66.08       +64.55
Flat hold, all paths           +7.12        +12.50       +12.01
Bank cells / hold cells        23,339 /     23,340 / --  22,594 /
                               2,587                     1,830
Top cells / hold cells         19,349 /     19,147 / --  19,687 /
                               2,774                     2,465
Top global route overflow      70           --           482
============================== ============ ============ ============

Hold cells are the instances named ``hold*`` in each final DEF; release
1.3 had 2,304 in the bank and 2,683 at the top. The flat figures of the
last column were read with the constraints after the parasitics: read
before them, as in the other columns, hold on all paths read +9.01 ps,
since the input ports' budgets counted from a register picked without
wires. The own checks of the grade pass on the last layouts: every
chain shifts (4 in the bank, the longest 853 flops; 20 at the slice),
the reset simulations, the bank latency, the bench invariants, SLVT
(1.0% bank, 4.9% top), the floorplan targets, the clock slews and the
spares (bank 15 islands, 420 spares, 1.86%, 29.1 um; top 21 islands,
420 spares, 2.13%, 25.5 um).
