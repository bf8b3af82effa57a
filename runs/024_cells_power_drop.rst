==========================================================
Run 024: Peak power, drop at 1.25 times, cells by class
==========================================================

1 Run
=====

The final databases, GDS and sign-off reports of run 022 (``make
signoff`` at commit aa43181, ending ``SIGNOFF PASS`` at both levels and
passing every own check) were copied
into a build folder of their own and read by the new report targets.
``make -n reports`` listed no layout stage first, and ``make reports``
then ran ``power-table``, ``ir-maps`` (with the ``ir-map`` check),
``cell-tables`` and ``picture`` at 4 threads in 25 seconds. No layout
stage and no sign-off check was run again. The final DEF of each level
is byte for byte that of run 020, and every figure below came out the
same on the databases of both runs. The timing paths of section 5 and
the drop solutions of section 3 were read in the layout tool (and once
in OpenROAD) on these databases, with the sign-off command's extracted parasitics, outside
the project's targets.

2 Peak power
============

The sign-off power check measures each level over the steady window of
the peak workload at TT. Its tables were split by partition and macro
as below (``doc/power_table.rst``).

================================ ========= ========== ================
Item                             Instances  Peak (mW) 1.25 x peak (mW)
================================ ========= ========== ================
Each bank, clock tree                            0.98             1.23
Each bank, registers                             1.59             1.99
Each bank, other logic                           0.61             0.77
Each bank, fakeram_256x128               6      24.83            31.04
Each bank, fakeram7_256x32               1       1.63             2.04
Each bank, total                                29.65            37.06
Banks u_bank0 to u_bank3                 4     118.58           148.23
Top, clock tree                                  1.50             1.88
Top, registers                                   1.91             2.38
Top, other logic                                 1.04             1.30
fakeregfile_64x64                        4       6.52             8.14
Slice, total                                   129.55           161.93
================================ ========= ========== ================

The README's earlier reading, 125.1 mW of 129.5 mW in the SRAMs, took
the power check's ``macro_power_mw`` for SRAM power. At the top that
figure holds the four banks whole (4 x 29.65 mW) and the four queue
macros. The SRAM estimates add to 108.0 mW (24 x 4.0, 4 x 1.5 and 4 x
1.5 mW), and with the placeholders' leakage and output switching the
SRAMs and queue macros draw 112.4 mW.

3 Static drop at 1.25 times the peak
====================================

The drop maps of the ``ir-map`` check gave the figures below
(``doc/ir_drop_table.rst``), with the sign-off drop check's own
figures, scaled to 1.25 times, beside them.

===== ========= ========== ========== ========== ========== ==========
Rail  Where       Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   top             5.00                  5.00      0.714        3.0
VDD   u_bank0         2.92       3.48       6.40      0.914        3.0
VDD   u_bank1         2.91       3.48       6.39      0.913        3.0
VDD   u_bank2         3.71       3.48       7.18      1.026        3.0
VDD   u_bank3         3.69       3.48       7.17      1.024        3.0
VSS   top             5.24                  5.24      0.748        3.0
VSS   u_bank0         4.09       3.04       7.13      1.018        3.0
VSS   u_bank1         4.09       3.04       7.12      1.018        3.0
VSS   u_bank2         3.69       3.04       6.73      0.961        3.0
VSS   u_bank3         3.69       3.04       6.72      0.960        3.0
===== ========= ========== ========== ========== ========== ==========

The sign-off drop check's figures, scaled to 1.25 times, with its worst
points:

===== ========= ========== ========== ========== ========== ==========
Rail  Top at      Top (mV)  Bank (mV)   Sum (mV)    Sum (%)  Limit (%)
===== ========= ========== ========== ========== ========== ==========
VDD   u_bank0        10.32       3.40      13.71      1.959        3.0
VSS   u_bank2        14.05       2.91      16.95      2.422        3.0
===== ========= ========== ========== ========== ========== ==========

Every figure is in percent of 0.70 V. The sign-off power check runs at
the typical corner (``corner TT`` in its report), and its drop check
solves at that corner's supply (``Supply voltage : 7.00e-01 V`` in
``ir/VDD.log``). The specification states 0.63 V only for the SS timing
corner and no supply for the drop limit. The plan shares the limit at
0.70 V, and SS lies 10% below it, the usual allowance for supply
tolerance and drop together, so 0.70 V is kept. Taken as a share of
0.63 V, the worst sum by the sign-off figures, 16.95 mV, would be
2.69%, still within 3%.

The two solutions of the top disagree by a factor of about three. The
own maps feed each bump over its whole pad and solve in the layout
tool; the sign-off check feeds one 1.6 um square on each strap under a
bump and solves in OpenROAD. To separate the two, the top's final
database was solved again at 1.25 times the peak with the sign-off
check's feed points, once in each tool:

============================================ ========== ==========
Solution of the top, worst drop              VDD (mV)   VSS (mV)
============================================ ========== ==========
Layout tool, whole pads (the ir-map check)   5.00       5.24
Layout tool, sign-off feed points            6.48       6.60
OpenROAD, sign-off feed points               9.79       14.04
Sign-off check, scaled to 1.25 times         10.32      14.05
============================================ ========== ==========

The feed points explain 1.4 to 1.5 mV of the difference and the solver
the rest: the same database, powers and feed points give 6.60 mV of
VSS drop in the layout tool and 14.04 mV in OpenROAD. Which solver is
right was not settled. Until it is, the sign-off figures are the ones
to hold against the limit.

4 Cells by class
================

The classes follow the instance names that the flow's steps give
(``hold``, ``clkbuf``, ``input``, ``output``, ``rebuffer``,
``load_slew``, ``scan_en_tree``, ``scan_en_buffer``,
``queue_clock_buffer``) and else the master. Power is the sign-off
power check's for each instance at the peak, and a macro's entry is
left blank because its estimate is not in the instance table. The bank
grows from 18,191 synthesized cells to 22,634 placed:

============================== ======== ======== =========== ===========
Class                             Cells    Share  Area (um2)  Power (mW)
============================== ======== ======== =========== ===========
Logic                            14,718    65.0%      1615.2       0.397
Scan flops                        3,380    14.9%      1235.8       1.589
Clock gates                          23     0.1%        10.5       0.026
Clock tree buffers                  245     1.1%        45.5       0.954
Hold buffers                      2,399    10.6%       192.7       0.084
Port buffers                        311     1.4%        23.1       0.015
Setup and slew repair buffers     1,328     5.9%       110.1       0.117
Scan enable buffers                 197     0.9%        22.8       0.000
Tie cells                            33     0.1%         1.4       0.000
Placed cells                     22,634   100.0%      3257.1       3.183
Taps and end caps                 2,766                 80.7       0.000
Fill                            263,186               7568.1       0.000
Macros                                7               8778.0            
============================== ======== ======== =========== ===========

SLVT cells are 0.4% of the logic cells (53 of 14718) and 0.3% of the placed cells (76 of 22634).

The top grows from 12,899 synthesized cells to 23,409 placed:

============================== ======== ======== =========== ===========
Class                             Cells    Share  Area (um2)  Power (mW)
============================== ======== ======== =========== ===========
Logic                             7,484    32.0%       714.2       0.486
Scan flops                        5,345    22.8%      1958.5       1.905
Clock gates                          70     0.3%        32.8       0.134
Clock tree buffers                  606     2.6%        86.8       1.371
Hold buffers                      6,360    27.2%       526.4       0.143
Port buffers                        515     2.2%        39.0       0.035
Setup and slew repair buffers     2,566    11.0%       214.6       0.372
Scan enable buffers                 199     0.9%        37.4       0.002
Tie cells                           264     1.1%        11.5       0.000
Placed cells                     23,409   100.0%      3621.2       4.447
Taps and end caps                 2,415                 70.4       0.000
Fill                            169,258               4861.5       0.000
Macros                                8              90217.2            
============================== ======== ======== =========== ===========

SLVT cells are 1.1% of the logic cells (83 of 7484) and 1.4% of the placed cells (325 of 23409).

5 Hold buffers
==============

Hold buffers are 27.2% of the top's placed cells and 10.6% of the
bank's. The hold buffers in each stage's database are listed below.

================================ ========== ============ ==================
Stage                            Hold       Slew repair  Cells, taps and
                                 buffers    buffers      fill left out
================================ ========== ============ ==================
Top, 7_detail_place              13         213          14,520
Top, 8_clock_tree                2,589      213          17,702
Top, 9_global_route              6,179      1,879        22,964
Top, 9_1_shift_hold              6,360      1,879        23,145
Top, 11_finish                   6,360      1,879        23,145
Bank, 9_clock_tree               0          12           20,307
Bank, 10_clock_repair            1,640      12           21,840
Bank, 11_global_route            2,399      11           22,601
Bank, 14_final                   2,399      11           22,601
================================ ========== ============ ==================

The cell counts here leave out tie cells as well, 264 at the top and 33
in the bank.

At the top, 3,135 of the 6,360 hold buffers stand in front of the 694
top registers that take a bank output, 1,479 on scan paths into SI
pins, and most of the rest between the port input buffers and the port
registers. The bank-output paths need some delay by construction. The
tree balances each bank's clock pin, which is three buffers deep, with
the top's registers, which are ten deep, by the bank's own insertion
delay. At FF a bank output then arrives about as the top register's
clock does:

::

    Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_snoop_merge.g_bank[1].word[63]$_DFF_P_
       1.4  111.4 ^ u_bank1/clk (wdir_bank)
     173.3  284.7 v u_bank1/snp_word_data[63] (wdir_bank)
      11.6  296.3 v hold3796/Y (BUFx2_ASAP7_75t_R)
      ... five more hold buffers ...
            364.0   data arrival time
       0.3  283.1 ^ u_snoop_merge.g_bank[1].word[63]$_DFF_P_/CLK
       8.0  291.1   clock uncertainty
      -9.8  281.3   clock reconvergence pessimism
       3.4  284.8   library hold time
      79.3   slack (MET)

Without its six buffers this path would have about 0 ps of slack, so
with the 15 ps margin it needs about 15 ps, one or two buffers. The
global routing stage saw it at -4.4 ps with the clock tree stage's one
buffer and left it at +70.6 ps. Its estimate placed the top register's
clock 24 ps later than extraction does, yet even there it added five
buffers where two would have met the margin. The repair alone,
repeated outside the flow on the clock tree stage's database with the
stage's settings, behaved the same:

::

    [INFO RSZ-0046] Found 983 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -11.339 | -1129.041 | ...
    final |     549 |    3593 |            0 |    +0.3% |  15.005 |   0.000 | ...
    [INFO RSZ-0032] Inserted 3593 hold buffers.

The worst endpoint needed 26.3 ps (11.3 ps and the margin), yet 3,593
buffers went in, 3.7 for each failing endpoint, and the sample path
ended at +63.8 ps. So the cause is the hold repair's overshoot on paths
that leave a bank, not the margin, the clock skew or a port path. Read
on the sign-off parasitics at both corners and in both modes, every one
of the 694 bank-output endpoints keeps at least 70.3 ps of hold slack
(median 78.7 ps), and the 3,135 buffers in front of them could lose
about 2,990 by the count of 12 ps buffers above the margin. The scan
paths (median 26.2 ps, about 550 buffers above the margin) and the
port paths (median 39.9 ps, about 500) are padded less.

Their cost is listed below, the surplus estimated from the class
averages.

============================================ ============ ============
Hold buffers                                 Area (um2)   Power (mW)
============================================ ============ ============
Top, all 6,360                               526.4        0.143
Top, share of its placed cells               14.5%        3.2%
Each bank, all 2,399                         192.7        0.084
Slice, all 15,956                            1,297.2      0.479
Top, about 4,040 above the margin            about 334    about 0.091
============================================ ============ ============

The power of the hold buffers is small because they sit on data paths
of low activity. Their cost is area, 14.5% of the top's cell area, and
the leakage, wires and congestion that come with it.

The same global routing stage added 1,666 slew buffers (``load_slew``)
at the top, repair of the routes' long spine and channel wires. They
were not traced further.

In the bank, 1,517 of the 2,399 hold buffers stand in front of the
write data pins of the six entry macros. The placeholder Liberty asks
50 ps of hold there at every corner, and the bank's 10 ps margin comes
on top, so about two buffers go in front of each of the 768 pins. A
real SRAM's hold time will move this figure.

6 Bad inputs
============

Each new script was run once on a bad input and failed:

::

    power_table: FAIL, build/reports/bad/bank/report.json has no power check with figures
    ir_map: FAIL, build/reports/bad/irmap/bank.summary lacks the die or a net's drop
    ir_map: FAIL, static drop over 2.0% of 0.7 V: VSS by the sign-off check's figures
    cell_classes: FAIL, 22641 instances of 14_final.odb are not in build/reports/bad/cells/power/instances.tsv
    layout_picture: FAIL, cannot read .../build/reports/bad/none.gds: Unable to open file: ... (errno=2) in Layout.read

The power report had its power check removed, the bank summary its VSS
drop, the limit was lowered to 2.0%, the power table was cut to its
first 1,000 lines, and the GDS did not exist. Each script exited 1 and
each make target ended with an error. None wrote its output, except the
drop table at the lowered limit, which is written before the verdict.

7 What this run does not cover
==============================

No repair of the hold overshoot was tried, so the figures of section 5
are what the present flow builds. The surplus buffer count, its area
and its power are estimates from the slack above the margin and the
class averages. The disagreement of the two drop solvers stands open.
The top's drop solutions put each bank's current at one point, the
bank's centre, which overstates the drop there. All power, drop and
SRAM figures rest on the placeholder SRAM views and are estimates.
