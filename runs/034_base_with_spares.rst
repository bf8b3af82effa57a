==================================================
Run 034: Base of release 1.3 with spare islands
==================================================

1 Run
=====

Both levels were laid out again from release 1.2's function with a
spare-island stage after global placement (Plan, section 13.2). The
bank is built from ``rtl/``, the top from the copy patched with
``eco/retry/``. Each attempt below changed one thing and was judged at
global route, or after the bank's short flow, before the next. The
last bank and the last top were signed off whole with ``--record``,
which wrote their lines of ``runs/signoff.csv``.

2 Bank
======

The first bank placed one island at the centre of the logic of each
40 um square and reached +97.8 ps of setup in the flow. Moving each
island onto the logic cell nearest that centre, so that none lands on a
macro, left the same cells but gave the tree another shape, and setup
fell to +73.1 ps. The worst path ran between two gated branches 36 ps
apart::

    u_read.found_hit_entry[29]$_DFF_P_ -> u_decide.decided_entries[127]$_DFF_P_
       226.56 launch clock at SDFHx4, 190.4 capture clock, 73.13 slack (MET)

The bank's setup repair had run with no margin, so its +100 ps in
release 1.1 rested on the tree's balance. Repair to a margin of 100 ps
took the bank to +165.6 ps, but its input pins then needed data 19.1 ps
earlier on average (48 ps at most) than release 1.2's bank, and the top
routed badly against it (section 3). A margin of 40 ps gave +108.2 ps,
hold +11.2 ps at FF and a later mean clock (232.1 ps at SS), and was
kept.

=================================== ========== ========== ========== ==========
Bank                                Margin 0   Middle     Margin 100 Margin 40
=================================== ========== ========== ========== ==========
Setup, SS (flow, final)             +97.8 ps   +73.1 ps   +165.6 ps  +108.2 ps
Hold, FF (flow, final)              +8.4 ps    +9.4 ps    +10.1 ps   +11.2 ps
Clock skew, SS                      19.1 ps    22.5 ps    18.9 ps    19.5 ps
Cells                               23,056     22,758     22,787     23,019
=================================== ========== ========== ========== ==========

The bank holds 14 islands of 28 cells, 392 in all (1.70% of 23,019
cells), and its farthest logic cell lies 29.7 um from an island. Its 28
spare flops lengthen each of the four chains from 845 to 852 flops.

3 Top
=====

The top first placed islands in squares of 40 um and gave 19 islands
and 532 cells, 3.6% of its cells, since its logic lies in strips of 12
to 24 um. Squares of 55 um, a smaller mix of 20 cells and no island at
the crossing of spine and channel gave 17, and a reach of 25 um at
placement, so that the repair and clock buffers added later stay within
30 um, gave the final 23 islands of 460 cells (2.41%).

Global routing read far more overflow against the adjusted capacity
than release 1.2's 51 tracks, all of it where the spine crosses the
channel, beside the east banks' input pins. A top without spares on
the same bank read as much (attempt B), so the spares were not the
cause. The top followed the bank's view: the hold buffers at the
crossing rose from 10 to 100 and the routing demand by 7.5% against
the bank repaired to 100 ps. Against the bank repaired to 40 ps the
overflow fell to about 700 tracks, every edge with free tracks left,
and detailed routing closed with no violation.

=========== ============================= ============ ============ ===========
Attempt     Change                        Overflow     Setup, flow  Result
=========== ============================= ============ ============ ===========
1           Squares of 40 um, bank margin 1,215        +154.0 ps    3.6% spares
            0
A           Bank margin 100, top hold     1,913 (157   +75.4 ps at  stopped at
            margin 20                     short)       global route global route
B           As A, no spares               1,796        +134.7 ps    spares not
                                                                    the cause
3           Bank margin 100, input hold   1,896 (145   +57.3 ps at  stopped in
            8 ps over the margin          short)       global route detail route
X2          Bank margin 40                657          +70.5 ps at  kept
                                                                    global route
4           Input hold 3 ps over the      659          +144.2 ps    reach 42 um
            margin, HB1 and HB2 freed
5           Input hold 10 ps over, reach  724          +95.3 ps     kept reach
            25 um
6           No input hold margin          716          +126.6 ps    signed off
7           Input hold 3 ps over          739          +119.6 ps    not kept
=========== ============================= ============ ============ ===========

Attempt 3 was stopped after six passes of detailed routing with 811
violations left, and attempt X1 (bank margin 100, input hold 3 ps over)
at global route with 243 edges short of tracks.

4 Flat timing at the ports
==========================

Flat timing between registers met its targets in every attempt: setup
+108.2 ps at SS and hold +10.0 ps at FF for the signed-off layout. On
the input ports it read below the target of 8 ps at FF, and the figure
followed the layout more than the flow's margin::

    func   hold fast   registers     10.00 ps  across the banks' pins     20.62 ps  all paths     -9.20 ps
    -9.20 revict_valid (input port clocked by clk) -> g_queue[3].u_queue.held_valid$_SDFF_PP0_

=================================== ============ ============ ============ ============
Input ports, flat, FF               Attempt 4    Attempt 5    Attempt 6    Attempt 7
=================================== ============ ============ ============ ============
Flow's margin on input hold         +3 ps        +10 ps       0            +3 ps
Worst input port hold               +5.88 ps     +1.04 ps     -9.20 ps     -8.75 ps
=================================== ============ ============ ============ ============

The input delays count from the register nearest the mean clock
arrival. Flat timing takes the mean over all of the slice's registers,
and the banks' 13,600 registers, clocked 35 ps at FF (60 ps at SS)
before the top's, draw it early. It picked a bank register at 209 ps,
where release 1.2's flat timing had picked a top register, while the
top's port registers clock at about 260 ps. The top's own sign-off,
which sees only the top's registers, counts from about that time, so
the flow's margin on the input ports reaches flat timing only where the
two references happen to meet. The three attempts on the margin did
not close the target, and it stays listed with its cause (release note,
section 5). Attempt 6 was kept for its setup and its spare reach.

5 Sign-off
==========

Both levels were signed off whole with ``--record`` on the layouts
above (``make signoff-bank`` and ``make signoff-slice``, each with
``SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS wdir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wdir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first sign-off of the top stopped in its netlist step, since the
tie cells and their nets shared names, which a Verilog reader refuses::

    ERROR: Cannot add cell `\spare_00_tie_0' because a signal with the same name was already created

The top's finish stage now renames such nets, as the bank's final
stage already did, and the run was made again. The figures are below,
with release 1.2's (run 033) beside them.

=========================== ================ ================ ================ ================
Figure                      Bank, 1.3        Bank, 1.2        Top, 1.3 base    Top, 1.2 (ECO)
=========================== ================ ================ ================ ================
Setup, SS                   +119.1 ps        +101.6 ps        +123.9 ps        +139.4 ps
Hold, FF                    +10.2 ps         +10.4 ps         +8.3 ps          +8.3 ps
Shift setup, SS             +6.66 ns         +6.66 ns         +227.3 ps        +252.8 ps
Port registers from mean    10.0 ps at SS    (not recorded)   15.5 ps at SS    21.0 ps
Cells                       23,019           22,634           19,125           18,750
Cell area                   3,298.6 um2      3,257.1 um2      3,283.7 um2      3,265.5 um2
Wire                        232,948 um       230,193 um       220,490 um       218,697 um
Power                       29.87 mW         29.65 mW         130.66 mW        129.45 mW
Drop of the level's grid    0.34% VDD        (not recorded)   1.62% VSS        (not recorded)
=========================== ================ ================ ================ ================

The top's worst hold is the queue macro's write data at FF, and its
worst setup a remote request port at SS. Mutants of the base's RTL
caught 29 of 30 (one proved equivalent) and 20 of 20 controls, and
coverage was 100% of 901 lines and 422 branches. The final DEFs'
SHA-256 sums stand in ``eco/freeze/start.sha256`` (top 7f8049e349063867,
bank 3288f97dbdb533ac), the start of the FREEZE ECO (run 035).

The own checks on the base passed except flat timing (section 4):
scan shift through all 20 chains (banks 852 flops each, top 1,771,
1,771, 1,768 and 117), the reset simulation of both levels, bank
latency, bench invariants, SLVT (0.9% bank, 0.4% top), floorplan
targets, clock slew and the spare checks of both levels.

6 Not checked
=============

The island spacing is measured from each cell's centre in a straight
line, and the map of islands is read from the final DEF. The sign-off
of the base top is the one whole run of this layout before the ECO; the
release run judges the bank and the top after the ECO.
