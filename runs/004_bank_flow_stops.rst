==================================================================
Run 004: The flow stops on broken constraints, macros and supplies
==================================================================

1 Runs
======

The flow through global placement must end with a non-zero status on
an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply. Each case was made on a copy
of the RTL run's inputs in a build folder of its own, and the flow was
seen to stop. Nothing of these copies is kept in the repository.

2 Cases
=======

The cases and where each stopped are listed below.

====================================================== ====================
Case                                                   Stopped at
====================================================== ====================
A false path to a port that does not exist             synthesis
Output delays of the two credit ports removed          floorplan
A 256x128 macro moved onto its neighbour               global placement
Power grid without the SRAM grid                       power grid
New buffers left off the supply nets                   scan stitch
====================================================== ====================

The flow's own checks said, for the last three cases:

::

    u_array.g_macro\[1\].u_sram.u_macro overlaps u_array.g_macro\[0\].u_sram.u_macro
    power_grid: the VDD grid is broken
    scan_stitch: 544 supply pins are unconnected

The tools' own lines for the first cases and for the open SRAM
supplies stand in the tools' notes (Wallisite-DIR Tools, section 6).

Each of these runs ended with exit status 1 or 2, and make stopped.

3 Cause and fix
===============

No change followed except for the last case, which was a fault of
the scan stitch itself (run 002). A constraint that matches nothing is
caught by both tools: synthesis counts a failed SDC command as a
failed run, and the layout tool stops at a query that finds nothing.
An unconstrained endpoint is caught by the layout tool when the
floorplan times the netlist, and by the flow's own check of the
constraints at every stage.

4 Not checked
=============

A macro off the manufacturing grid or in an orientation that its LEF
does not allow was not tried; the same check covers both.
