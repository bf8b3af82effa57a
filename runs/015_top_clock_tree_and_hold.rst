=====================================================
Run 015: Top clock tree, hold and the bank's views
=====================================================

1 Runs
======

The top was taken from the clock tree to GDS, first with the
stop-gap bank views and then with the bank's hand-off views of run
011. Sign-off's timing, electrical, structure and parasitics checks
were run between the layouts.

2 Stop-gap views
================

The stop-gap views came from the bank's placed database with ideal
clocks. Their clock pin carried the load of every bank register and
no insertion delay, which sign-off read as below:

::

    fail slew/func/SS: 8 pins over; worst u_bank2/clk 0.4224 ns (at most 0.32)
    fail pulse_width/func/SS: -6.3339 ns (at least 0), u_bank2/clk

The bank's own views give its clock pin 3.07 fF and an insertion delay
of 196 to 252 ps at SS, and both failures went away. The top now reads
the bank's hand-off views and GDS directly, and the stop-gap stage is
gone.

3 Clock trees
=============

The queue macros' clock pins leave the net while the trees are built
and are then hung on a buffer of their own beside the nearest leaf
buffer of the register tree. The banks are sinks that carry the
insertion delay of their views. The figures of the last build are
given below.

======================== ======================= =====================
Figure                   clk                     ring_clk
======================== ======================= =====================
Sinks                    5,234                   115
Clock buffers            595                     7
Levels                   11                      3
Builder's skew           24.4 ps                 0.7 ps
Queue clock buffers      4, 3.3 to 9.0 um from   \-
                         their leaf buffers
======================== ======================= =====================

At SS the bank pins see the clock at about 184 ps, and the bank adds
about 235 ps, against a mean of 414 ps at the top's registers.

4 Causes and fixes
==================

Four faults showed on the way to a clean timing run.

Sign-off's netlist reader refused the design where a new instance and
its net shared a name (the queue clock buffers and the scan_en tree),
and its parasitics had a syntax error where a name kept the escaped
brackets of the macro's name. New instances and nets now have names
of their own.

Ten ports met logic with no buffer between. The detailed placement
stage now buffers every port. One reset port kept none, because the
rebuilt reset bypass of run 013 was marked dont-touch; the mark is
gone.

The flow's own mode leaves scan_en free and times it as a clk input.
After the tree, its bound into the ring_clk registers counts from the
clk tree's mean arrival of about 480 ps, which left 166 ps for the
scan_en tree:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring_node.out_byte[6]$_DFFE_PP_ (... clocked by ring_clk)
                             -46.6   slack (VIOLATED)

Both sign-off modes hold scan_en by case analysis, so that path does
not exist at sign-off. The stages behind the tree leave it out of
setup repair by a false path of the flow alone.

The reset ports have no hold check in functional mode, but shift mode
times them from the tester through the test-mode bypass:

::

    fail hold/shift/FF: -0.008303 ns (at least 0), ring_rst_n to u_ring_reset/stage$_DFF_P_/D

A stage after the global route now reads the shift-mode constraints
and repairs hold there, with the flow's hold margin.

The figures before and after are given below, from sign-off in func
mode unless named. The last column is the layout of run 016, whose
hold margin is 15 ps.

============================= ======================== =====================
Figure                        Before                   After
============================= ======================== =====================
Setup slack, SS               70.9 ps                  107.2 ps
Hold slack, FF                7.2 ps                   9.7 ps
Hold slack, shift, FF         \-8.3 ps                 9.7 ps
Ports without a buffer        10, then 1               0
Flow's setup slack on global  \-112.1 ps (scan_en)     86.6 ps
routes
============================= ======================== =====================

5 Not checked
=============

Flat timing across the bank boundary has not run. The top is timed by
the bank's views, which leave out the paths inside the bank, and the
boundary's hold rests on the views' clock-to-output. The queue macro
has a typical view only, so its paths are estimates.
