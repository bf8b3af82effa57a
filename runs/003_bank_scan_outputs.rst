================================
Run 003: Scan outputs of the RTL
================================

1 Run
=====

The RTL ties ``scan_out`` low. The first stitch moved each port onto
the net of its chain's last flop, and the detailed placement stage
then stopped when it wrote the netlist.

2 Cause
=======

Synthesis drives all four scan outputs from one tie cell through four
buffers. With the ports moved away, the old nets kept the port names
while no longer being the ports' nets. The netlist writer had to
rename them, and the layout tool, which stops at anything that it
renames or guesses, stopped. Its lines stand in the tools' notes
(Wallisite-DIR Tools, section 6).

3 Fix
=====

The stitch now removes the constant that drives each scan output, the
tie cell and the buffers behind it, and drives the port's own net from
the last flop through a buffer. A scan output that is driven by
anything else than a constant stops the stage.

================================= ======================= =================
Figure                            Before                  After
================================= ======================= =================
Netlist of detailed placement     not written (stopped)   written
Scan outputs driven by            moved port nets         own nets, buffered
================================= ======================= =================

4 Not checked
=============

A shift simulation through the four chains is not part of this flow.
The floorplan check traces each chain from ``scan_in`` to ``scan_out``
structurally.
