=================================================
Run 013: Top scan chains and the reset bypass
=================================================

1 Run
=====

The top's flops were swapped to scan flops after the floorplan and
stitched by location after global placement, and the layout was taken
to detailed routing with the stop-gap bank views. The first sign-off
runs of the routed top then checked structure and crossings.

2 Scan
======

The swap and the stitch gave the chains below. The scan_en tree was
rebuilt from the port with 272 buffers in 2 levels over 5,419 loads
(the flops, 70 clock gates and the four banks' scan_en pins).

============ ============ ========== ============================
Chain        Clock        Flops      Order
============ ============ ========== ============================
16           clk          1,743      south band, lanes of 6 um
17           clk          1,745      middle band
18           clk          1,742      north band
19           ring_clk     115        one band
============ ============ ========== ============================

Each synchronizer's first stage stands right before its own second
stage, so that its QN feeds only that flop. The finish stage traces
every chain on the final layout from scan_in through the hold buffers
to scan_out:

::

    finish: chain 16 holds 1743 flops from scan_in to scan_out
    finish: chain 19 holds 115 flops from scan_in to scan_out

3 Cause
=======

The first crossings check listed 2,718 crossings without an entry,
nearly all of them the core reset port into every clk register:

::

    fail unlisted/func: 2718 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
    to u_ring_reset.stage (ring_clk), rst_n (asynchronous) to u_xbar.wait_left[9] (clk), ...

Synthesis writes the test-mode bypass of each reset synchronizer as
one OA222 with a consensus term, (!tm + rst)(tm + synced)(rst + synced).
Its value with test_mode low is the synchronized reset alone, but the
raw reset still reaches the output through the third sum, and the
check follows structure under case analysis. Keeping the synchronizer
a module of its own in synthesis did not change the gate.

4 Fix
=====

Synthesis keeps wdir_reset_sync as a module, so that one gate drives
each synchronizer's output. The scan swap stage checks that this gate
is the bypass above and rebuilds it as an AO22 on the same nets,
tm & rst | !tm & synced, which test_mode held low blocks at the gate.
The configuration lists both reset ports, the handshake's two
synchronizers and the ring data that they qualify.

The checks before and after are given below.

============================= ============================ ============
Check                         Before                       After
============================= ============================ ============
crossings                     2,718 unlisted               6 of 6 pass
structure                     6 of 6 pass                  6 of 6 pass
============================= ============================ ============

5 Not checked
=============

No shift simulation has run through the top chains. The chains are
traced structurally only. The equivalence of the rebuilt gates rests
on sign-off's equiv and rtl checks.
