==================================
Run 016: First sign-off of the top
==================================

1 Runs
======

The routed top, with the bank's hand-off views and its final GDS in
place of the abstract, was judged by the sign-off command in four
whole runs with 4 jobs, after the bank's own whole run had passed on
the same GDS (run 012). Each took 30 to 42 minutes, most of it in DRC.

2 First whole run
=================

The first whole run failed four checks:

::

    FAIL  drc          3 of 4 items passed
            fail rule/V7.M7.EN.1: 111 of 'Min. enclosure of V7 by M7 on at least two opposite
            sides : 11nm' at (175.76, 0.76) in wdir_slice, (173.46, 0.76) in wdir_slice ...
    FAIL  bench        15 of 16 items passed
            fail run/test=resets: BENCH FAIL test resets: 10 errors
    FAIL  gatesim      23 of 24 items passed
    ERROR record       runs/signoff.csv has no row for wdir_slice

Every DRC marker lay on an M8 strap next to the bottom or top edge of
the core (y = 0.76, 3.46, 288.5 and 291.2 um). The M7 straps end at the
edge of the outermost M8 strap, and the V7 array of the M7 to M8
connection filled the M8 strap's whole 1.6 um. Its last cut then stood
4 nm from the end of the M7 strap, where the deck wants 11 nm. The
connection now takes 19 rows of cuts in place of 21, which leaves
82 nm of M7 beyond the last cut.

The bench failed on the RTL and on the synthesized netlist alike, so
the layout was not its cause. The testbench was being revised in the
working tree while these runs read it, and the third run passed it
unchanged on the top's side.

3 Later whole runs
=================

The second run, with ``--record``, passed DRC and every layout and
timing check, with hold at FF down to 3.5 ps on a port path
(``rreq_valid`` into its queue's register). Its bench again failed on
the RTL, in another test. The hold margin of the flow's repair went
from 10 to 15 ps, which raised the flow's own hold at FF after
routing from 6.3 to 12.2 ps. The third run, with ``--record``, ended:

::

    SIGNOFF PASS wdir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A fourth run, without ``--record`` and on the same layout, held the
figures to that row and ended with ``SIGNOFF PASS wdir_slice``, 30
checks passed. The checks of the four runs are listed below.

================= ============== ============== ============== ==============
Check             First run      Second run     Third run      Fourth run
================= ============== ============== ============== ==============
drc               FAIL (111 V7)  PASS           PASS           PASS
bench, gatesim    FAIL (resets)  FAIL (collide) PASS           PASS
coverage          PASS           ERROR          PASS           PASS
record            ERROR          N/A (written)  N/A (written)  PASS (20)
All other checks  PASS           PASS           PASS           PASS
Verdict           FAIL           FAIL           PASS           PASS
================= ============== ============== ============== ==============

The sign-off figures of the last two runs are given below.

===================================== ==========================================
Figure                                Value
===================================== ==========================================
Setup slack, SS (func)                107.2 ps, TNS 0
Hold slack, FF / TT / SS (func)       9.7 / 20.1 / 38.8 ps
Setup and hold, shift (SS, FF)        227.8 ps, 9.7 ps
Clock latency, SS                     458 ps (mean of the registers)
Clock skew                            33.3 ps
Port register skew                    19.6 ps from the mean
Clock pin slew, TT                    27.8 ps
Router violations, DRC, LVS           0, 0 (154,135 stock markers), clean
Cells, cell area                      23,409, 3,621 um2
Cells and macros over the core        93.8%
Power at the workload                 129.6 mW (banks 118.6, queues 6.0)
Static drop, VDD / VSS                1.18% / 1.61% (limit 1.9%)
===================================== ==========================================

The use of the spine's tracks on the flow's global route, at the worst
cut across the spine, is given below. No gcell edge is over its real
capacity. 39 edges exceed the capacity less the 25% that the route
keeps back, all with free tracks.

======= ========= ====== ======= =======
Layer   Cut y um  Nets   Tracks  Use %
======= ========= ====== ======= =======
M3      122.5     503    668     75.3
M5      137.5     304    421     72.2
M7      137.5     165    228     72.4
======= ========= ====== ======= =======

4 Own checks
============

The project's own checks were run on the same layout. Their results
are listed below.

=================== ===========================================================
Check               Result
=================== ===========================================================
Flat timing         PASS: between registers setup 100.0 ps at SS, hold 11.6 ps
                    at FF, 62.1 ps across the banks' pins; all paths, hold
                    0.42 ps at FF
Scan shift          PASS: all 20 chains shift, the longest 1,745 flops
Clock slew          PASS: 90.1 ps at SS and 67.1 ps at FF, no SDC limit
Vt share            PASS: SLVT 1.4% of 23,409 cells
Floorplan targets   PASS: channels 11.88 um, spine 24.03 um, every third M7
                    track free and blocked to the router
=================== ===========================================================

5 Not checked
=============

The DRC deck ran on 210 of the die's 1,050 windows of 10 um. The queue
macro and the bank's SRAMs have typical views only, so their timing,
power and drop are estimates.
