=======================================
Run 014: Router access to the bank pins
=======================================

1 Run
=====

The first detailed route of the top stopped before routing, and the
second left violations along the west banks' pin edge. Both runs used
the stop-gap bank abstract, whose pins equal those of the bank's final
abstract.

2 Cause
=======

The router reaches a block's pin only along a track of its layer:

::

    [ERROR DRT-0073] No access point for u_bank0/credit_local (wdir_bank). 954 pins have none
    (wdir_bank/ack_data[0] FN: 1, wdir_bank/ack_data[0] S: 1, ...)

The bank places its pins on its own M4 and M6 tracks, at offsets of
12 nm on the 48 nm pitch and 16 nm on the 64 nm pitch. With the south
banks at y = 0.54 um both fall between the top's tracks. The north
banks are mirrored about the x axis, and their pins then lie at 140.4
um less those offsets from the bank's origin. No position of a north
bank puts both layers on one set of tracks, since the two conditions
differ by 8 nm modulo 16 nm, and the macro placer refused it:

::

    [ERROR MPL-0005] Couldn't align pin u_bank2/in_side from the RightWayOnGridOnly layer M6
    with the track-grid.

With the pins on track, 154 violations remained at x = 159.4 to
159.7 um, all at the west banks' pin edge. The core grid's M5 VSS
strap stood 0.05 um outside that edge and its M6 straps ran up to it,
so wires into the M6 pins met the supply there:

::

    violation type: Metal Spacing   srcs: net:_05520_ net:VSS   on Layer M6
    violation type: Short           srcs: net:_05433_ inst:u_bank0   on Layer M6

3 Fix
=====

The macro stage now gives M4 and M6 their tracks in two parts, split
at the middle of the channel (y = 146.88 um), each on the offset of its
own banks' pins, which it reads from the abstract. One track is lost at
the split, and the banks stay where the floorplan puts them. The bank
macro grid has a halo of 0.5 um, which keeps the core grid's straps
off the bank edges.

The router then closed, and stopped only at a message on the LEF's
density rules for M5 and Pad, which no routing step holds. The tools'
settings now let that message pass, with the reason in the tools'
notes (Wallisite-DIR Tools, section 4).

The figures before and after are given below.

=========================== ====================== =====================
Figure                      Before                 After
=========================== ====================== =====================
Bank pins without access    954                    0
Router violations           154 (5 rounds)         0
Detailed route              stopped                7 to 12 s
Early drop of the mesh      0.591%                 0.629%
=========================== ====================== =====================

4 Not checked
=============

The halo takes out M5 and M6 straps beside the banks, which raised
the early drop by 0.04 points. Sign-off's drop check on the routed
top is in run 016.
