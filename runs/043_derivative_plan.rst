=====================================================
Run 043: the 8-way derivative's outline and crossing
=====================================================

1 Run
=====

The 8-way derivative (Plan, section 16) was synthesized and laid out
for the first time with ``make GRADE=8w``, on the flow of release 1.4
with ``WAYS`` set to 8 by ``derivative/ways8.patch``. The bank's
outline was derived from its first synthesis, the die from the banks,
and the top's crossbar was placed in three trials judged at the first
global route. Each level ran on four or eight threads.

2 Bank outline
==============

The first synthesis gave 13,782 cells at the floorplan, 1,985.1 um2 of
cells and 5,969.0 um2 of macros. The first floorplan stopped::

    [ERROR MPL-0041] Couldn't place u_array.u_recent_sram.u_macro.
    Found overlap with other macros: u_array.g_macro\[3\].u_sram.u_macro.

The core's height was the band that just holds the replacement SRAM
(84 + 42 = 126 um), which the rows' 0.27 um grid cut to 125.82 um. The
floorplan now rounds that band up to the 2.16 um step (127.44 um).
Release 1.3's core is set by its SRAM row, so it is unchanged. The
floorplan then gave::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 120.096 131.760 ) um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 117.936 129.600 ) um
    [INFO IFP-0104] Effective utilization:                0.539

The bank reached its final stage with 16,418 cells, setup +120.7 ps at
SS, hold +12.1 ps at FF and no router violation, in about a minute.

3 Die and top
=============

::

    floorplan: bank 120.096 x 131.760 um, spine 24.030 um, channel 11.880 um, margin 0.540 um
    floorplan: core 264.222 x 275.400 um, die 265.302 x 276.480 um
    power grid: 5 x 6 bumps
    worst 0.747 % of 0.70 V, limit 1.90 %

The last line is the top's early drop estimate, with the flow's load of
30.59 mW a bank.

4 Crossing
==========

The first global route of the top ended 1,685 tracks over. Its
congestion report put all 1,629 horizontal tracks over capacity at
x 140 to 160 um and y 130 to 150 um, the mouth of the east channel. Of
the east banks' crossbar (the ``g_bank[1]`` and ``g_bank[3]`` slices of
every queue, 520 cells), 339 stood in the east channel. The cause is
release 1.4's (Plan, section 15.6): the east banks' request pins face
the spine beside the crossing, and the full spine spills their half of
the crossbar into the channel, whose horizontal tracks the grid's via
stacks thin out.

Global placement was given blockages over the channels, removed again
before detailed placement (``top_CHANNEL_BLOCKAGES``, depth from the
spine into the west and east channel). The first try blocked the
mouths only, and detailed placement stopped on the mouths' taps under
the blockage (DPL-0033), so the blockages now live during global
placement alone. Each row below is the top's first global route.

=============================== ============ ============ ============ =========
Blockages                       East half in East or west Total over   Setup at
                                east channel other cells  (GRT-0096)   GR (ps)
=============================== ============ ============ ============ =========
None                            339          95, 94       1,685        +86.1
15 um, 15 um                    232          65, 55       63           +76.6
25 um, 25 um (scratch build)    116          55, 35       79           +111.8
15 um, whole east channel       0            0, 116       54           +126.2
=============================== ============ ============ ============ =========

"Other cells" are the crossbar's arbiters and staging registers. With
the mouths alone, the east half jumped the blockage and settled in the
channel beyond it, so the east channel, whose only logic is the test
ports' buffers, is blocked whole. The last setting is kept. Its
remaining 54 tracks are single tracks of M3, M5 and M7 along the spine
beside the crossing, none horizontal::

    M3              288261        130048           45.11%             0 /  1 / 40
    M5              204686         80115           39.14%             0 /  1 /  6
    M7              826441         33762            4.09%             0 /  1 /  8
    Total          1888871        359370           19.03%             0 /  3 / 54

The 116 crossbar cells left in the west channel are the arbiters'
aging counters (``wait_left``) and output registers, 15 to 35 um from
the spine beside the ring registers that set their limit. The detailed
route ended with no violation.

5 Released grades
=================

Both shared scripts changed (the bank's floorplan and the top's global
placement), so both released grades were rebuilt from synthesis to
their final DEFs in scratch folders on the flow of b2d60b2, whose
layout scripts are the head's. Every DEF equals the signed-off one
(SHA-256, first 16 digits):

=================================== ================== ==========
DEF                                 Rebuilt            Signed off
=================================== ================== ==========
``wdir_bank``, 900 MHz              3288f97dbdb533ac   run 037
``wdir_slice``, 900 MHz base        e10f9007f26bd94a   run 037
``wdir_slice_eco``, after the ECO   c3297ac38b727b23   run 037
``wdir_bank_1g``                    9a00afcb3b7d1739   run 042
``wdir_slice_1g``                   56908df0b9d0d8e8   run 042
=================================== ================== ==========

6 Found by the review
=====================

The derivative's review (Design Review, section 10) found the slice's
sign-off feed points copied from release 1.3's 7 x 6 bumps, 36 of them
off the new die. They were replaced from ``make GRADE=8w
power-sources-top`` before the slice's sign-off ran, and ``make
feed-points`` now compares them with the final DEF's bumps.
