========================================
Run 005: First placement of the bank RTL
========================================

1 Run
=====

The bank RTL with ``WAYS`` = 8 was taken from synthesis through
detailed placement, proved equal to the RTL after scan, and held to
the floorplan and scan targets. All stages ran on 8 threads.

2 Results
=========

The figures at each stage are given below. Slack is at the slow
corner with ideal clocks and wires estimated from placement, hold
also at the fast corner; cells leave out taps and end caps.

================ ======= ======== ========= ======== ========= ======= =====
Stage            Cells   Area     Utiliz.   WNS ps   TNS ps    Hold    Time
                         um2                                   FF ps   s
================ ======= ======== ========= ======== ========= ======= =====
Synthesis        13,787  1,864    \-        \+10 est \-        \-      3
Floorplan        13,782  1,985    0.539     156.5    0         \-16.0  2
Scan swap        13,782  2,190    0.553     \-       \-        \-6.8   2
Power grid       13,782  2,190    0.553     \-       \-        \-6.8   2
Global placement 14,784  2,277    0.559     64.3     0         \-5.9   7
Scan stitch      14,760  2,272    0.559     \-69.9   \-9,649   \-6.6   1
Repair           15,097  2,299    0.560     83.6     0         1.2     6
Detailed place.  15,097  2,299    0.560     76.5     0         2.0     2
Equivalence      \-      \-       \-        \-       \-        \-      3
================ ======= ======== ========= ======== ========= ======= =====

The scan swap and the grid leave ``scan_en`` unbuffered on 2,810 SE
pins, so their setup figures mean nothing. The stitch's miss is the
new ``scan_en`` tree before repair sizes it.

The other results are listed below.

===================================== ==========================================
Item                                  Result
===================================== ==========================================
Core                                  115.8 x 127.4 um, die 120.1 x 131.8 um
SLVT share after placement            0.4% of cells
Scan chains                           703, 703, 703 and 701 flops, clk only
Trial global route                    routable; 1% of the die over 100%, 15
                                      tracks over 115%
Placement check                       legal, no violation
Equivalence after scan                proved equal, exit status 0, in 3 s
Floorplan and scan check              both stages pass; the bad case fails
                                      on every target
===================================== ==========================================

The worst setup path runs in the SRAM read cycle, as the plan puts
tag compare and syndrome there:

::

    239.80  239.80 v u_array.g_macro[0].u_sram.u_macro/rd_out[48] (fakeram_256x128)
    153.06  462.74 v _22720_/SN (FAx1_ASAP7_75t_R)
    130.49  593.23 v _22721_/SN (FAx1_ASAP7_75t_R)
     18.73  961.33 ^ _25597_/Y (OR2x2_ASAP7_75t_SL)
            961.36   data arrival time   (u_read.found_error_any)
             76.51   slack (MET)

The macro's delay carries the 10% derate of a typical-only view
(218 ps in its Liberty file).

3 Diagnosis
===========

Timing is met with 76 ps to spare at placement, so no RTL path needs
to change yet. The clock tree will take some of it, and hold at the
fast corner is only 2 ps with ideal clocks, so hold into the SRAMs'
write pins needs repair after the tree.

The bank holds 13,787 cells at 8 ways, against the plan's 24,000, so
the core is smaller than planned (115.8 x 127.4 um against 130 x
133 um).

4 Not checked
=============

Clock tree, routing and extraction are not part of these stages. The
figures rest on the SRAMs' placeholder Liberty with typical timing
only, so they are estimates.
