=======================================
Run 009: First placement of the top RTL
=======================================

1 Run
=====

The top RTL was synthesized with each bank as a black box timed by
views of the bank's detailed placement (12 ways, six 256x128 SRAMs),
and taken through detailed placement and a global route. The banks'
views were written from that database with ideal clocks. All stages
ran on 4 threads.

2 Results
=========

The figures at each stage are given below. Slack is at the slow
corner with ideal clocks, hold at the fast corner; cells leave out
taps and end caps.

================ ======= ======== ======== ========= ======= =====
Stage            Cells   Area     WNS ps   TNS ps    Hold    Time
                         um2                         FF ps   s
================ ======= ======== ======== ========= ======= =====
Synthesis        13,355  \-       \-93.7   \-        \-      2
Floorplan        13,347  2,309    143.6    0         \-16.0  1
Global placement 14,341  2,397    101.9    0         \-15.7  9
Detailed place.  14,596  2,408    147.2    0         \-15.8  5
Global route     14,596  2,408    126.1    \-        \-      \-
================ ======= ======== ======== ========= ======= =====

The synthesis slack is its own estimate before any repair, with wires
by fan-out. The other results are listed below.

===================================== ==========================================
Item                                  Result
===================================== ==========================================
Die                                   343.06 x 293.76 um (core 341.98 x 292.68)
Bank abstract                         158.98 x 140.40 um
Cell rows (spine and channels)        8,553 um2, 29% filled with cells and taps
Cells and macros over the core        92.5%
SLVT share                            1.6% of cells
Early drop of the mesh                0.591% (run 007)
Global route                          no overflow; tightest place 114% of
                                      what detailed routing can fill, 0.1%
                                      of the die over 100%
===================================== ==========================================

The use of the spine's vertical tracks, at the worst cut across the
spine for each layer, is given below. Nets count once per cut; tracks
leave out the reserved M7 tracks and the supply straps.

======= ========= ====== ======= =======
Layer   Cut y um  Nets   Tracks  Use %
======= ========= ====== ======= =======
M3      137.5     481    668     72.0
M5      137.5     274    413     66.3
M7      137.5     142    228     62.3
======= ========= ====== ======= =======

The worst path is timed from the core reset port under its one-period
bound, through the reset bypass, which functional mode holds off but
which synthesis merged into one gate with the synchronizer's output,
to a ready output:

::

     2    8.1   67.4    0.0   27.1 ^ rst_n (in)
    10   17.9   85.8  136.7  213.4 v _14438_/Y (OA222x2_ASAP7_75t_SL)
               115.8    8.3  403.8 ^ revict_ready (out)
                     1111.0 1111.0   max_delay
                     -560.0  551.0   output external delay
                             147.2   slack (MET)

The worst path between registers is a queue's read into its occupancy
count. The head's target bank comes from the macro's read data (bit 19
is the lowest bank bit) and decides whether the head leaves, which the
count then follows: 14 gates and a buffer after the macro's 240 ps.

::

     6   21.8   16.4  239.8  239.8 ^ g_queue[3].u_queue.u_memory.u_macro/rdata_out[19] (fakeregfile_64x64)
     2    1.6   28.8   56.9  621.9 v _20783_/Y (OR3x1_ASAP7_75t_R)
     2    1.3   18.2   44.8  845.1 v _20806_/Y (XNOR2x2_ASAP7_75t_R)
                21.5    0.0  894.9 ^ g_queue[3].u_queue.occupancy[6]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                             151.1   slack (MET)

The next are the response merges, whose round-robin pointer selects
the port word: 14 gates and 2 buffers in the remote merge (163.4 ps)
and 15 gates and 2 buffers in the local one (164.1 ps), and the
crossbar's wait counters (13 gates, 167.2 ps).

3 Diagnosis
===========

Timing is met with 147 ps at placement and 126 ps on global routes,
so no RTL path needs to change yet. The paths to watch are the queue's
occupancy count, which waits on the macro's read data and then runs a
7-bit carry, and the merges' arbitration into the port word. Both are
near the 15 to 20 gates that a cycle allows.

The placer put the crossbar at the middle of the spine (y 127 to 159
um, partly in the channels beside it), the local merge on the south
side (mean y 109 um), the remote and snoop merges on the north side
(175 and 202 um), the queues' logic at the spine's ends and the ring
node and registers in the west channel, as the floorplan intends. The
busiest cut lies at the channel's south edge, beside the crossbar.

4 Not checked
=============

There is no clock tree, so hold (16 ps short at the fast corner) is
not repaired, and skew is not counted. The top's flops are not yet
scan flops, which costs about 18 ps on each path. The bank views come
from a placed bank with ideal clocks, and the queue macro has a typical
view only, so all figures are estimates. The runs let the layout
tool's message on the banks' tied ``bank_id`` pins pass (run 008).
