=======================================
Run 001: Bank core shape and row widths
=======================================

1 Runs
======

The first floorplans of the bank were made on a stand-in netlist with
the bank's ports, four ``fakeram_256x128`` and one ``fakeram7_256x32``,
before the RTL existed, and then on the first synthesis of the RTL.
Both runs stopped or were changed at the floorplan, so no timing was
judged.

2 Cause
=======

With the macros at 5,969 um2 and under 2,100 um2 of cells, the core
area at 54% is set mostly by the macros. The first rule made the core
as tall as the SRAM row (84 um) plus a band that held the replacement
macro (42 um) over a tapped stretch of 14 um, about 147 um in all, so
the width left little for the two compare columns. On the stand-in
the core came out at 94.2 x 146.9 um, and the floorplan stopped:

::

    floorplan: compare columns of 13.6 um are too narrow

On the RTL the same rule gave a core of 100.7 x 146.9 um and columns of
16.9 um, whose rows between the keep-outs were 12.9 um long. The
layout tool put its end caps, which are tap cells, at both ends, but
rows under 14 um beside a macro get no taps in the platform's own
flow, and the plan avoids them.

3 Fix
=====

The band is now either exactly the replacement macro's height, with
the macro against the north edge and the SRAM row, or at least 14 um
taller than macro and keep-outs. A core whose square side falls
between the two takes the short band and grows in width. The floorplan
stops if the compare columns leave rows under 14 um, and the floorplan
check fails on any row under 14 um. The pins stand beside the band,
clear of the SRAM row.

The figures before and after are given below for the RTL.

================================= ================ ================
Figure                            Before           After
================================= ================ ================
Core (um)                         100.7 x 146.9    115.8 x 127.4
Starting utilization              0.538            0.539
Compare column (um)               16.9             24.4
Rows in a column (um)             12.9             20.4
Shortest row (um)                 12.9             over 14
================================= ================ ================

4 Not checked
=============

Routing of the 318 pins beside a band of 42 um was judged only by a
trial global route (run 005).
