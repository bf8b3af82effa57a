====================================
Run 023: Hand-off views of the slice
====================================

1 Run
=====

Both levels were rebuilt from an empty build folder to GDS with
``make final-top``, the bank's stages on 4 threads and the top's on
its pinned 4. ``make handoff`` then wrote the views of section 9 of
the integration notes, ``make handoff-check`` loaded them and ``make
handoff-check-bad`` showed the checks failing on damaged copies.
``make flat-timing`` on this build gave the figures of run 020 (func
setup +100.00 ps at SS and hold +11.62 ps at FF between registers),
and ``make handoff-arcs`` compared the Liberty views with flat timing.
The sign-off command was not run on this build.

2 Abstract
==========

The layout tool's abstract writer closes every layer in use over the
whole die, M7 included, both with ``-bloat_occupied_layers`` and with
its default bloat:

::

    LAYER M7 ;
     RECT  0 0 343.062 293.76 ;

The abstract stage therefore redraws the M7 obstruction as 1,787
strips between the reserved tracks, with a design rule width of
0.032 um, after it has checked that every M7 shape of the slice lies
inside a strip. Run with a wrong reservation (every second track), the
stage stops as it must:

::

    VSS: metal at x = 143488 lies across an open track
    Error: abstract.tcl, 169 abstract: 21502 M7 shapes of the slice reach a reserved track

On the real reservation it ends:

::

    abstract: 42336 M7 shapes inside 1787 strips, 1787 tracks open

3 Loading
=========

``make handoff-check`` passed every step. The abstract was read by the
layout tool and placed as a macro in a scratch design:

::

    handoff_lef: outline 343.062 x 293.760 um, as the final DEF
    handoff_lef: north  M5   185 pins
    handoff_lef: north  M7    93 pins
    handoff_lef: 42 supply ports on M9, one at each bump site of the 7 x 6 array
    handoff_lef: 1787 of 5360 M7 tracks open, one in 3 from x = 0.016 um; M1 M2 M3 M4 M5 M6 M8 M9 closed
    handoff_lef: placed as u_slice at (171.531, 146.880) um in a scratch design, VDD and VSS joined

OpenSTA read the netlist with each corner's SPEF and each mode's
delivered SDC, with every loaded net annotated, and each Liberty view
as a cell in a stand-in chip:

::

    handoff_timing: wdir_slice.v with wdir_slice.slow.spef and wdir_slice.func.sdc, worst max slack 108.13 ps
    handoff_timing: wdir_slice.v with wdir_slice.slow.spef and wdir_slice.shift.sdc, worst max slack 216.31 ps
    handoff_timing: wdir_slice.v with wdir_slice.fast.spef and wdir_slice.func.sdc, worst min slack 12.28 ps
    handoff_timing: wdir_slice.v with wdir_slice.fast.spef and wdir_slice.shift.sdc, worst min slack 16.75 ps
    handoff_timing: lreq_     65 of  65 inputs with setup and hold,   1 of   1 outputs with clock-to-output
    handoff_timing: ring_     12 of  14 inputs with setup and hold,  12 of  12 outputs with clock-to-output
    handoff_timing: PASS, wdir_slice.fast.lib as a cell

The two ring inputs without checks are ``ring_clk`` and ``ring_rst_n``,
whose hold check the constraints remove. The worst functional setup
path at SS runs from ``rreq_valid`` to a queue's occupancy register:

::

    Startpoint: rreq_valid (input port clocked by clk)
    Endpoint: g_queue[2].u_queue.occupancy[2]$_SDFF_PP0_
       0.0    0.0   clock clk (rise edge)
     477.3  477.3   clock network delay (propagated)
     560.0 1037.3 v input external delay

On the damaged copies each check failed:

::

    handoff_lef: FAIL, 3573 M7 tracks open or closed against the reservation, at x = 0.080, 0.144, 0.272, 0.336, 0.464 um
    handoff_timing: FAIL, wdir_slice.slow.lib does not read: Error: 164 .../bad/wdir_slice.slow.lib line 3001, syntax error
    handoff_timing: FAIL, 1 loaded nets have no parasitics in wdir_slice.slow.spef

The slow and fast SPEF are identical (``cmp``), since the platform's
rules hold one RC model.

4 Port arcs against flat timing
===============================

One port of each interface was timed by the Liberty views in the
stand-in chip, its clocks propagated from the ports, and flat on the
routed slice with the banks' netlists and SPEF, both from the views'
constraints without uncertainty and without a driver. Inputs give
their setup and hold constraint to the clock port (``ring_clk`` for
the ring, ``clk`` for the rest), outputs their late and early
clock-to-output. The
table below gives the figures in ps, flat timing with the 5% derates
of the constraints and, in the last column, without them.

=================== ========= ====== ====== ========= ========
Port                Figure    View   Flat   View less Flat, no
                                            flat      derates
=================== ========= ====== ====== ========= ========
``lreq_data[0]``    setup, SS -122.0 -129.9 +7.9      -163.0
                    hold, SS  247.0  256.2  -9.2      224.6
                    hold, FF  161.9  170.6  -8.7      152.5
``levict_valid``    setup, SS 28.0   16.4   +11.6     -23.0
                    hold, SS  315.2  323.9  -8.7      295.3
                    hold, FF  192.5  201.1  -8.6      185.2
``lrsp_valid``      late, SS  800.6  856.2  -55.6     815.4
                    early, SS 660.3  637.7  +22.6     671.3
                    early, FF 360.5  352.4  +8.1      370.9
``rreq_data[63]``   setup, SS -200.9 -211.3 +10.4     -240.9
                    hold, SS  309.3  321.8  -12.5     292.6
                    hold, FF  195.7  207.5  -11.8     190.7
``revict_ready``    late, SS  695.6  750.9  -55.3     715.1
                    early, SS 623.2  603.1  +20.1     634.8
                    early, FF 339.0  332.7  +6.3      350.2
``rrsp_data[0]``    late, SS  680.6  725.0  -44.4     690.4
                    early, SS 652.3  629.0  +23.3     662.1
                    early, FF 351.4  342.7  +8.7      360.7
``snp_data[0]``     late, SS  646.2  690.0  -43.8     657.2
                    early, SS 615.6  595.2  +20.4     626.5
                    early, FF 334.9  327.9  +7.0      345.2
``ring_in_data[0]`` setup, SS 221.8  216.1  +5.7      200.8
                    hold, SS  2.6    3.9    -1.3      -4.2
                    hold, FF  8.4    10.5   -2.1      5.8
=================== ========= ====== ====== ========= ========

The input checks of the views lie within 13 ps of flat timing with
derates: setup 6 to 12 ps tighter, hold 1 to 13 ps looser. A trial
view written from the same session without derates moved the checks
(``lreq_data[0]`` setup at SS from -122.0 to -154.6 ps) and left every
clock-to-output unchanged (``lrsp_valid`` 800.6 ps). The writer thus
derates the checks and not the clock-to-output arcs, which lie 44 to
56 ps below derated flat timing at SS and 10 to 20 ps below it without
derates.

The rest comes from the clock. With the banks as their Liberty views,
as the views were written, the register that drives ``lrsp_valid``
(``u_core_reset/synced``) sees ``clk`` at 410.8 ps at SS without
derates, and with the banks' netlists at 421.3 ps. An earlier clock at
the port registers makes the views' setup checks tighter and their
hold checks and early clock-to-output looser, by up to 12 ps at FF.
The integration notes ask the chip to keep that margin at the slice's
ports and to derate the clock-to-output arcs itself.

Timed with ideal clocks in the stand-in, OpenSTA took the view's
insertion off the required time once more:

::

    1111.0 1111.0 ^ u_slice/clk (wdir_slice)
    -371.2  739.8   macro clock tree delay
      13.9  753.7   library setup time

which gave ``lreq_data[0]`` a setup constraint of 249.2 ps and a hold
constraint of -189.2 ps at SS. The views must be read with propagated
clocks.

5 Not checked
=============

No chip-level router was run across the abstract, so the open M7
tracks were counted against the track grid, not routed. The bank's
abstract was not put through the abstract check; the top's own flow
reads it. Only the functional mode has Liberty views, and the typical
view was loaded but not compared with flat timing. Eight ports were
compared, one for each interface. Every arc that crosses an SRAM or a
queue macro rests on the platform's typical-only views and is an
estimate.
