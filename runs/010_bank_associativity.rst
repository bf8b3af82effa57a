=====================================================
Run 010: Associativity chosen from the trial synthesis
=====================================================

1 Run
=====

The bank was synthesized with ``WAYS`` = 4, 8 and 12 to set the
associativity that brings the bank nearest its planned 24,000 cells.
The chosen bank was then taken through detailed placement on 8
threads, at commit 8fa35ae of the RTL.

2 Results
=========

The trial counts are listed below. Cells include the SRAM macros.
The 4 and 12 rows were synthesized with scratch constraints, which
gave 13,236 cells at 8 ways against 13,307 with the project's own.

====== ======== ========= ============== =======================
WAYS   Cells    Registers Area um2       256x128 macros a bank
====== ======== ========= ============== =======================
4      9,156    2,153     4,316.7        2
8      13,307   2,723     7,569.7        4
12     18,163   3,293     10,866.7       6
====== ======== ========= ============== =======================

No even value from 4 to 12 reaches 24,000, and 12 comes nearest, so the
bank is built with 12 ways. Throughput is unchanged, since a bank
still decides one transfer every two cycles. The slice then holds 24
macros of 256x128, 4 of 256x32 and 4 of 64x64.

The 12-way bank through the flow gave the figures below (slow corner,
ideal clocks, wires estimated from placement).

================ ======= ======== ========= ======== ======== =======
Stage            Cells   Cell     Utiliz.   WNS ps   TNS ps   Hold
                         area um2                             FF ps
================ ======= ======== ========= ======== ======== =======
Synthesis        18,198  \-       \-        \-       0        \-
Floorplan        18,191  2,586    0.540     156.1    0        \-16.0
Global placement 19,854  2,963    0.558     114.9    0        \-7.8
Repair           20,095  2,991    0.559     55.8     0        2.7
Detailed place.  20,095  2,991    0.559     53.6     0        2.7
================ ======= ======== ========= ======== ======== =======

The core is 154.7 x 136.1 um. Six macros need three compare columns
of at least 14 um of rows, so the floorplan now widens the core for
the SRAM row and lowers it to keep 54%. SLVT is 0.4% of the placed
cells. The placed netlist was proved equal to the RTL after scan.

3 Follow-up
===========

The floorplan script and the floorplan check were generalized from two
SRAM pairs to ``WAYS``/2 macros in pairs, and the check now reads the
expected count from the flow's settings.
