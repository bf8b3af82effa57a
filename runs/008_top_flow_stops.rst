========================================================================
Run 008: The top's flow stops on broken constraints, macros and supplies
========================================================================

1 Runs
======

The top's flow through global placement must end with a non-zero
status on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro and an unconnected supply. Each case was made on a
copy of the inputs of the top's stages in a build folder of its own,
and the stage was run with the flow's own command line. Nothing of
these copies is kept in the repository.

2 Cases
=======

The cases and where each stopped are listed below.

====================================================== ====================
Case                                                   Stopped at
====================================================== ====================
Output delays of the local ports removed               floorplan
A false path to a port that does not exist             floorplan
A queue macro moved onto u_bank0                       global placement
The VDD pin of u_bank1 taken off its net               global placement
The M6 to M7 vias over u_bank1 removed                 global placement
Bank abstract without a SYMMETRY statement             macros
====================================================== ====================

The first two stopped in the layout tool, at the constraint check of
the netlist (67 unconstrained endpoints, the first ``levict_ready``)
and at the query for the missing port. The flow's own checks said, for
the others:

::

    u_bank0 overlaps g_queue\[0\].u_queue.u_memory.u_macro
    global_place: 1 supply pins are unconnected
    global_place: the VDD grid is broken
    u_bank0 is placed MY, which its symmetry does not allow

Each run ended with exit status 1 or 2.

3 Cause and fix
===============

The last case was a fault of the flow: the first bank abstract had no
SYMMETRY statement, so the mirrored banks were illegal. The top's
view stage now declares the abstract symmetric in X and Y, since one
abstract serves all four orientations.

Two conditions of the design also stop the flow at the floorplan.
The bank's timing view gave its scan outputs no arcs until the bank's
chains were stitched, which left 16 top outputs unconstrained; views
from the stitched bank carry them. Each bank's ``bank_id`` pins are
tied at the top, and the layout tool stops at tied pins of a timing
model. Inside the bank they load one register only, so the runs of
this record and of run 009 let that message pass on the make command
line. The flow as committed still stops there, until the tools'
settings let it pass.

4 Not checked
=============

A macro off the manufacturing grid was not tried; the same check
covers it.
