====================================
Run 002: Rebuilding the scan_en tree
====================================

1 Run
=====

The scan stitch stage takes every load of ``scan_en`` off the buffers
that global placement put in and feeds them by a tree of its own. Two
runs stopped there or built no tree.

2 Cause
=======

Timing-driven global placement buffers ``scan_en`` like any other net
of high fan-out, with inverter pairs as well as buffers. The first
walk of that tree went through cells named ``BUF*`` only, so on the
stand-in netlist it stopped at the first inverter and left the whole
tree in place:

::

    scan stitch: scan_en drives 1 loads through 0 buffers in 0 levels

With inverters added by name, the RTL's run met a clock-type inverter
and stopped on the parity guard, which refuses a load that would read
``scan_en`` inverted:

::

    Error: scan_stitch.tcl, 245 scan stitch: rebuffer1044 reads scan_en inverted
    - rebuffer1044 CKINVDCx20_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16328 90658 ) N ;

3 Fix
=====

The walk now asks the Liberty function of each cell whether it is a
buffer or an inverter, and counts inversions on the way. The new tree
splits the loads at the median along the longer side into groups of
at most 24, with a buffer at the centre of each group. The supply pins
of the new buffers are joined to the grid at once, since the first
version left 544 of them open and the stage's supply check stopped it.

The figures before and after are given below for the RTL.

================================= =================== ===================
Figure                            Before              After
================================= =================== ===================
Loads of scan_en rebuilt          none (stopped)      2,833
Buffers of the tree               placement's         136 in 2 levels
Loads at the port                 placement's tree    1 port buffer
================================= =================== ===================

4 Not checked
=============

The tree's insertion delay is judged only at the core period, where
``scan_en`` is timed in the flow's own mode. Shift mode is left to
sign-off.
