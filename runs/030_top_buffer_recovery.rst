===================================================
Run 030: The top's hold and slew buffers recovered
===================================================

1 Run
=====

Release 1.0 put 6,360 hold buffers and 1,879 slew repair buffers into
the top (run 024, section 5, and run 027). This run finds why, changes
the top's layout scripts and settings, and rebuilds both levels in a
build folder of its own with ``make final-top THREADS=4``. The RTL, the
constraints and the margins are unchanged: ``HOLD_MARGIN`` stays at
15 ps at the top and the constraints keep their 8 ps hold uncertainty.

The bank is built by its unchanged scripts, and its final DEF and
timing views equal byte for byte those of another build of the same
commit. Every idea was judged on the top's database after the shift
mode hold stage (``9_1_shift_hold``, the last global route) with ``make
buffer-classes``. The layout that met the targets there was routed and
timed by the sign-off command's slack and electrical checks alone
(``signoff run signoff/wdir_slice.toml --only slack,electrical -j 4``).
Its power came from the sign-off power check alone, run at each level
with ``--only power``, and the cells by class from ``make
cell-tables``. ``make flat-timing``, ``make scan-shift-top``, ``make
vt-share-top``, ``make floorplan-targets-top`` and ``make
clock-slew-top`` passed on the final databases. No whole sign-off was
run.

2 Cause of the hold buffers
===========================

Four things add up on the paths that leave a bank.

The repair's target is not the margin. Repeated on the clock tree
stage's database with the global routing stage's estimates, the hold
repair inserted 3,593 buffers at a margin of 15 ps, 3,409 at a margin
of 0 ps and 1,125 when told to keep nothing in hand at ends that meet
the margin (``-hold_missed_only``). The bank-output ends came out at a
median of 62 ps and 61 ps at the two margins. The sample path of run
024 shows how: it met the margin after the first pass, yet later passes
added a buffer each time.

::

    u_snoop_merge.g_bank[1].word[63]$_DFF_P_/D, fast corner, global routes
    before the repair    1 hold buffer    -4.4 ps
    after pass 1         4 hold buffers   35.1 ps
    after pass 8         5 hold buffers   46.9 ps
    after pass 17        6 hold buffers   63.8 ps

The cell is small. Each BUFx2 adds 11.6 ps at FF. The platform's
``*xp*`` pattern of ``PNR_DONT_USE`` also bars ASAP7's hold cells,
HB3xp67 (25 to 32 ps at FF) and HB4xp67 (34 to 36 ps).

The paths out of a bank need delay by construction. The tree is
balanced at SS: on the clock tree stage's estimate the top's registers
sit 238 ps after the bank pins, about one maximum clock tree path of
the bank's slow view (219 to 252 ps). At FF on the extracted final
layout the registers' mean clock arrival is 262 ps against 115 ps at
the bank pins, and the bank's own minimum path is 115 to 129 ps, so the
top's registers catch a bank output 20 to 30 ps after the bank's
registers launch it. The repair does not use the views'
min/max_clock_tree_path: with both groups taken out of a copy of the
views it inserted 3,588 buffers instead of 3,593.

The estimate on global routes is pessimistic on these paths alone.
Compared with the sign-off timing of the release layout, end by end at
FF, the global routing estimate reads as below.

========================= ======== ============ ============ ============
Hold ends                   Ends    Median (ps)   10% (ps)     90% (ps)
========================= ======== ============ ============ ============
Out of a bank                  772       -11.3        -14.1         -7.7
Into a scan input            5,345        +0.4         -1.7         +2.3
From a port                    268        +0.9         -8.7         +4.5
Between registers            4,303        -0.2         -6.9         +5.7
========================= ======== ============ ============ ============

It puts the deep clock branches late (mean register arrival 284 ps at
FF against 262 ps extracted). On the sample path the flow sees the
clock at ``u_bank1/clk`` at 119.0 ps and at the register at 307.3 ps,
sign-off at 111.4 ps and 283.0 ps. The extraction rules would cure the
clock but read the bank and port paths 5 ps optimistic, and a flow
session with only the fast corner loaded read worse in some databases
and better in others, so the estimate was left as it is.

The stage and the order of setup and hold repair were no cause. The
placement estimate at the clock tree stage reads scan paths within
0.0 ps of sign-off (median), and the setup repair that runs first at
global route put in 48 of that stage's 3,590 hold buffers.

3 Cause of the slew buffers
===========================

At global route, ``repair_design`` found one slew violation against the
views' and constraints' limits and 1,682 nets "into or over blocks
that need sharper edges", the layout tool's own rule among hardened
blocks. ``set_signoff_parts -noise_cures 0`` switches the rule off. It
is kept in the database and also steers the clock tree builder: set
from detailed placement on, it gave trees of 312 clock buffers in
place of 602 and 36.5 ps of setup at global route in place of 86.6 ps.
It is therefore set from the global routing stage on, and the 213
slew buffers of detailed placement stay (193 long wires, 9 slew
violations and 16 nets among blocks there).

Without the rule, 4,915 pins have edges over the rule's 113.2 ps at SS
on global routes, the worst 209 ps, and none is over the views' 320 ps.
At sign-off the worst slew is 190 ps at SS. Neither the specification
nor the views state a sharper limit, and sign-off timing, which counts
these edges, passes with room. No limit was added to the constraints.
Coupling noise among the banks is not judged by sign-off (section 8).

4 Fix
=====

The top's flow changes as follows (``flow/top.mk``, the clock tree,
global routing and shift hold stages, and two procedures in
``tools/layout_hooks.tcl``):

- hold is repaired to the margin and no further, at every stage that
  repairs it;
- hold repair alone may use HB3xp67 and HB4xp67 (``top_HOLD_CELLS``);
- the port buffers keep their size during hold repair;
- slew repair on global routes keeps to the views' and constraints'
  limits;
- setup is repaired to 50 ps (``top_SETUP_MARGIN``, 0 before).

The port buffers are kept because the second attempt sized one into an
HB2xp67: its delay follows a wire that the estimate overstated (7.1 fF
against 4.1 fF), and the path read 17.9 ps there and 3.6 ps at sign-off.
The setup margin is needed because the slew buffers of the edge rule had
sped up the port paths into the banks' scan inputs, which came to
51.2 ps at global route without them. Global routes read setup 20 to
30 ps worse than sign-off.

5 Attempts at global route
==========================

Each attempt's figures on the database of ``9_1_shift_hold`` (``make
buffer-classes``) are listed below. The hold buffers are split by the
path they stand on: out of a bank or queue macro, into a scan input,
from or to a port, into a queue macro, and between registers.

============ ================= ======= ======= ======= ======= ======= ====== ======== ======== =============
Attempt      Change            Hold    Block   Scan    Port    Into    Other  Slew     Placed   Setup (ps)
                               buffers out                                    buffers  cells    global route
============ ================= ======= ======= ======= ======= ======= ====== ======== ======== =============
Release 1.0                    6,360   3,340   1,480   1,026   18      496    1,879    23,409   86.6
1            Edge rule off,    3,684   1,066   1,338   880     12      388    213      19,063   51.2
             hold to margin
2            1 with HB1 to     2,970   873     1,386   399     244     68     213      18,349   127.1
             HB4, setup 80 ps
3            2 with port       3,023   871     1,343   495     244     70     213      18,402   149.2
             buffers kept
4 (kept)     3 with HB3, HB4,  2,950   921     1,298   429     199     103    213      18,329   115.9
             setup 50 ps
============ ================= ======= ======= ======= ======= ======= ====== ======== ======== =============

Every attempt left 15.0 ps of hold at FF on global routes, the margin.
Attempt 1 missed the hold buffer target and left 51.2 ps of setup
there. Attempts 2 and 3 were routed to see their hold at sign-off, +3.6
ps and +7.4 ps at FF, both on port paths, and attempt 4 reached +8.7
ps. Two variants of attempt 3, with a 50 ps setup margin (3,062 hold
buffers) and without a setup margin at the clock tree stage (3,085),
were not routed. The hold buffers move by up to 60 between such runs.

6 Results
=========

The final layout is attempt 4. Its cells by class from ``make
cell-tables`` are listed below, with run 024's release figures.

============================== ======== ======== =========== =========== ===========
Class                           1.0      Now      1.0 area    Now area    Now power
                                cells    cells    (um2)       (um2)       (mW)
============================== ======== ======== =========== =========== ===========
Logic                             7,484    7,480       714.2       716.9       0.507
Scan flops                        5,345    5,345      1958.5      1967.9       1.937
Clock gates                          70       70        32.8        32.8       0.134
Clock tree buffers                  606      606        86.8        86.8       1.364
Hold buffers                      6,360    2,950       526.4       233.3       0.051
Port buffers                        515      515        39.0        38.5       0.037
Setup and slew repair buffers     2,566      900       214.6        90.5       0.256
Scan enable buffers                 199      199        37.4        39.9       0.002
Tie cells                           264      264        11.5        11.5       0.000
Placed cells                     23,409   18,329      3621.2      3218.0       4.288
============================== ======== ======== =========== =========== ===========

The hold buffers fell from 27.2% of the top's placed cells to 16.1%,
and their power from 0.143 mW to 0.051 mW. The bank is unchanged
(22,634 placed cells, 2,399 hold buffers).

The peak power is listed below. The top's power check ran without the
bank's report beside it, so its total holds the top's cells and the
queue macros alone; the slice total adds the bank's own check four
times.

================================ ============ ============
Item                             1.0 (mW)     Now (mW)
================================ ============ ============
Top cells                        4.45         4.29
Queue macros                     6.52         6.52
Each bank                        29.65        29.65
Slice                            129.55       129.39
================================ ============ ============

The timing is listed below. The bank's figures are those of release
1.0, whose layout is unchanged.

=============================== ============ ============
Figure                          1.0          Now
=============================== ============ ============
Setup SS, bank                  +101.6 ps    +101.6 ps
Setup SS, top                   +107.2 ps    +141.1 ps
Setup SS, flat                  +100.0 ps    +100.0 ps
Hold FF, bank                   +10.4 ps     +10.4 ps
Hold FF, top                    +9.7 ps      +8.7 ps
Hold FF, flat (registers)       +11.6 ps     +11.6 ps
Scan shift setup SS, top        +227.8 ps    +240.0 ps
Worst slew SS, top              133 ps       190 ps
=============================== ============ ============

::

    figures: period_ns=1.111 setup_slack_ns=0.14106 hold_slack_ns=0.008722
    slack hold/func/FF pass 0.008722 ns (at least 0), levict_data[38] to g_queue[1].u_queue.held_data[38]$_DFF_P_/D
    electrical slew/func/SS pass 0 pins over; worst _16747_/C1 0.1903 ns (at most 0.32)
    func   hold fast   registers     11.62 ps  across the banks' pins     21.34 ps  all paths     10.22 ps
    flat_timing: PASS, func meets setup at SS and hold at SS and FF between registers on extracted parasitics

The top's worst hold is now a port path at 8.7 ps, 0.7 ps above the
target. The flow times every port from one reference register for
both corners, which at FF lies 3.5 ps after the registers' mean
arrival, where sign-off's reference of that corner lies 0.6 ps after
it (third attempt's database), so the flow reads port hold about 3 ps
better than sign-off.

7 The bank
==========

The same overshoot shows in the bank: on the bank's clock repair
database the global routing stage's hold repair inserted 772 buffers
for 92 failing ends, and 84 when aimed at the margin alone. Built that
way at both of its hold stages, the bank fell from 2,399 to 1,661 hold
buffers and from 22,634 to 21,861 placed cells, but its own final
timing fell from 9.3 to 7.4 ps of hold at FF and from 100.0 to 94.0 ps
of setup at SS, under the targets. In the bank the padding had covered
the estimate's error within the 10 ps margin, so the bank keeps its
release flow.

8 Not checked
=============

The drop at 1.25 times the peak was not solved again. The floorplan,
grid and bumps are unchanged and the top draws less, and
``floorplan-targets-top`` finds the channel and the free M7 tracks as
before. The clocks check, which judges the port registers' skew, was
not run. The tree is built as in 1.0 (606 buffers), but the registers'
placement moved. Equivalence, DRC, LVS and the rest of the sign-off are
left to the next whole run. The router reported no violation, but the
DRC deck has not seen the delay cells, which the GDS holds for the
first time. Coupling noise on the spine and channels, against which the
layout tool's rule sharpened edges, is judged by no check of the
project.

``make slew-trace`` (run 027) fails on this build, because the global
routing stage's log no longer holds the lines of the edge rule that it
reads:

::

    slew_trace: FAIL, .../build/wdir_slice/logs/9_global_route.log has no line matching RSZ-0037\] Found (\d+) long wires
