==============================================
Run 007: Early drop and sizing of the top mesh
==============================================

1 Run
=====

The top's mesh was sized at the power grid stage, before placement,
by the early drop estimate of the flow. The die was 343.06 x 293.76 um,
from the bank abstract of the bank's placed run at 12 ways (158.98 x
140.40 um), a 24.03 um spine, an 11.88 um channel and a 0.54 um
margin. It holds 7 x 6 bumps on the 50 um pitch with their 16 um pads
inside the die, 21 of each rail.

The loads were the estimates at the workload's power: 30.59 mW for
each bank (four 256x128 SRAMs at 4 mW, the 256x32 at 1.5 mW and 13.09
mW of logic), 1.5 mW for each queue macro, and 7.64 mW for the top's
own logic, shared evenly over the tap cells of the spine and the
channels. That is 136 mW in all at 0.7 V. M8 and M9 took 0.01 kOhm/um
at their least width, as sign-off does.

2 Results
=========

The worst drop of the two rails, in percent of 0.7 V, is given below
for three pitches of the M8 and M9 strap pairs (1.6 um straps) and
three spacings of the M7 strap pairs (in groups of three tracks).

============================ ========= ========= =========
M7 pair every                5.4 um    10.8 um   16.2 um
============================ ========= ========= =========
6 groups (1.152 um)          0.554     1.144     1.900
12 groups (2.304 um)         0.591     1.234     2.143
24 groups (4.608 um)         0.697     1.643     3.229
============================ ========= ========= =========

The flow keeps 12 groups and 5.4 um, which the stage reports as:

::

    VDD     3.92 mV  0.560 %
    VSS     4.14 mV  0.591 %
    worst 0.591 % of 0.70 V, limit 1.90 %

The bank at 12 ways carries six 256x128 SRAMs and 20,095 cells, not
the four and 24,000 of the estimate. At 4 mW an SRAM and 60 mW over
110,000 cells, a bank then takes 36.46 mW and the top's 14,596 placed
cells 7.96 mW, 160 mW in all; the same mesh then drops 0.637% (VSS,
4.46 mV).

3 Diagnosis
===========

The M8 and M9 pitch sets the drop, because each bump feeds a patch of
about 50 x 50 um through them. At 16.2 um the rails reach the top's
share of 1.9% or miss it, and 10.8 um leaves little for the bank's
pins and the real workload. The M7 straps matter less: halving their
number costs 0.1%, and doubling it gains 0.04% for twice the M7 tracks
taken from signals. One pair every 2.304 um takes 2 of the 24
free tracks in each 36.

Two faults of the first grid were mended on the way. A blockage of a
full wire width on each reserved M7 track left exactly the minimum
spacing to the next track, and the grid generator then dropped the VSS
straps, which cut the VSS grids of two banks off. The blockage is now
half a wire wide, which still closes the track. With the core on the
die edge, the outer rails and their vias lay half outside the die,
which stopped the first global route; the core now has a margin of two
rows.

4 Not checked
=============

The drop inside a bank, which has its own share of 0.5%, is not part
of this figure. The loads are estimates spread evenly over each bank's
M6 supply pins and over the top's taps, not a workload's activity. The
pad footprint of 16 um is an assumption of the flow. Sign-off's drop
check was not run, as there is no routed database yet.
