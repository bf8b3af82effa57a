==============================================
Run 028: Slice views that bound the layout
==============================================

1 Run
=====

Both levels were rebuilt from an empty build folder at commit e432c2f
(``make handoff-bank final-top``, 8 threads, about 6 minutes), which
repeats release 1.0's layout. The slice's views were then rewritten
and checked with ``make views-top``, ``make handoff-arcs``, ``make
handoff-check``, ``make handoff-route`` and their bad cases, at the
commits up to 9669637. The sign-off command was not run on this build;
run 029 is the release run.

2 Causes
========

Run 023 found the slice's Liberty views optimistic against flat timing
and named two causes. Both were confirmed, and a third found.

The writer leaves the derates out of every delay table. A view written
in a flat session (the banks as their netlists and SPEF) gave
``lrsp_valid`` a late clock-to-output of 815.1 ps at SS against 815.4
ps flat without derates and 856.2 ps flat with them. Its setup and
hold checks already matched flat timing with derates within 0.2 ps.

Written with the banks as their Liberty views, the clock reaches the
port registers about 10 ps early. The same flat session moved the
checks of ``lreq_data[0]`` at SS from -122.0 / 247.0 ps (setup / hold)
to -129.8 / 256.1 ps, against -129.9 / 256.2 ps flat.

The first views written in a flat session from the delivered netlist
and SPEF were still 9 ps off, while the same session with the flat
timing check's SPEF was not. The delivered SPEF was extracted after the
platform's wire estimates (``setRC.tcl``) had been loaded. Those
overwrite each layer's resistance, which the extractor then takes. The
two files hold the same capacitance (41.70 pF in total) but different
resistance:

::

    flat timing check top.spef    totcap 41.7034  coupling 437990  res 245927 segments, 8572013 ohm
    delivered wdir_slice.slow.spef totcap 41.7034  coupling 415114  res 173357 segments, 4761946 ohm

An extraction of the final database without the estimates gave the
flat check's file (the same size and values, with some internal node
numbers in other order).

3 Fix
=====

- ``flow/top/extract.tcl`` no longer loads the wire estimates. The
  technology LEF gives no resistance for M8, M9, V9 and the pad layer,
  which the extractor then guesses and which the layout tool's strict
  mode refuses. Only the supplies use those layers, so the stage runs
  in the plain mode and first checks the final DEF for any signal wire
  on M8, M9 or the pad layer. That check was seen to fail on a copy of
  the DEF with one wire moved to M8 (``extract: 1 signal wires on M8,
  M9 or Pad``, status 1).
- ``flow/top/views.tcl`` writes each view in a session of its own, one
  corner and one mode, from the slice's and the banks' routed netlists
  and SPEF. After writing, each late delay table (clock-to-output,
  through and clock tree) is scaled by the constraints' late derate
  (1.05), each early one by the early derate (0.95), and every arc and
  check is moved 1 ps to the safe side for the tables' interpolation.
- The reset ports are bounded in functional mode by ``set_max_delay
  -ignore_clock_latency``. The writer turns that into a setup arc less
  the clock tree (``rst_n`` at SS: -222.8 ps), while the bound's own
  figure is the data delay and the synchronizer's setup time (163.8
  ps). The setup tables of such ports are raised so that their first
  point is that figure.
- Shift-mode views are written at SS and FF in the same way.
- The comparison (``scripts/port_arcs.tcl``, ``scripts/port_arcs_compare.tcl``)
  now takes every port. An input's figures come from the worst path
  that ends in a check or in a ``set_max_delay``; an output's
  clock-to-output from the worst path from a register, and its through
  delay from the worst path from an input port. Both sides run in the
  layout tool; its timer lost the arrivals of path points after some
  hundred searches in one session (``path objects do not have a
  arrival property``), so the figures are read from the path ends.

4 Results
=========

``make handoff-arcs``:

::

    port_arcs: PASS, 4368 figures of func:slow, func:fast, shift:slow, shift:fast within 0 to 10 ps on the safe side

Every figure lay between 0.9 and 4.2 ps on the safe side. The table
below gives the ports of run 023, view less flat in ps at SS (positive
is safe for setup, hold and late clock-to-output; for early
clock-to-output the sign is turned so that positive is safe too).

=================== ============ ======== ========
Port                Figure       Run 023  Run 028
=================== ============ ======== ========
``lreq_data[0]``    setup        +7.9     +1.0
                    hold         -9.2     +1.0
``levict_valid``    setup        +11.6    +1.0
                    hold         -8.7     +1.0
``lrsp_valid``      late         -55.6    +2.1
                    early        -22.6    +1.3
``rreq_data[63]``   setup        +10.4    +1.0
                    hold         -12.5    +1.0
``revict_ready``    late         -55.3    +1.8
                    early        -20.1    +1.2
``rrsp_data[0]``    late         -44.4    +1.4
                    early        -23.3    +1.2
``snp_data[0]``     late         -43.8    +1.5
                    early        -20.4    +1.2
``ring_in_data[0]`` setup        +5.7     +1.0
                    hold         -1.3     +1.0
=================== ============ ======== ========

The flat figures of run 023 came from the standalone timer and those of
run 028 from the layout tool, on the same netlists and SPEF; they
differ by up to 1.5 ps.

On the damaged copy (``lrsp_valid`` tables 20 ps fast) the comparison
failed, as ``make handoff-arcs-bad`` requires:

::

    func:slow lrsp_valid late: view 836.8, flat 854.7, 17.9 ps optimistic
    port_arcs: FAIL, 2 of 1082 figures off the safe side or over 10 ps

5 Ideal clocks
==============

The same views timed with ideal clocks in the stand-in chip moved as
below at SS. Each move equals the view's ``min_clock_tree_path`` (356 ps
at zero slew) or ``max_clock_tree_path`` (469 ps) of ``clk``:

::

    lreq_data[0]  setup  -128.8 propagated, 227.1 ideal   (+355.9)
    lreq_data[0]  hold    257.1 propagated, -212.0 ideal  (-469.1)
    lrsp_valid    late    856.8 propagated, 387.7 ideal   (-469.1)
    lrsp_valid    early   636.2 propagated, 280.3 ideal   (-355.9)

With an ideal clock OpenSTA takes the clock to reach the slice's
registers at the ideal edge, as it takes it to reach the chip's own, so
it moves each arc by the slice's insertion. The propagated reading is
the one stated in the views' header and the integration notes, section
9.5, and ``make handoff-check`` now times the views that way.

6 Constraints and the route
===========================

The bank's func and shift SDCs are written resolved from the routed
bank. ``make handoff-check`` read all four SDCs with the sign-off
command's folder hidden:

::

    handoff_timing: wdir_slice.func.sdc: 312 of 312 inputs with delays and drivers, 232 of 232 outputs with delays and loads, clocks clk, ring_clk, scan_en at 0, test_mode at 0
    handoff_timing: wdir_slice.v with wdir_slice.slow.spef and wdir_slice.func.sdc, worst max slack 105.13 ps
    handoff_timing: wdir_slice.v with wdir_slice.fast.spef and wdir_slice.func.sdc, worst min slack 10.56 ps
    handoff_timing: wdir_bank.func.sdc: 109 of 109 inputs with delays and drivers, 208 of 208 outputs with delays and loads, clocks clk, scan_en at 0, test_mode at 0
    handoff_timing: wdir_bank.v with wdir_bank.spef and wdir_bank.func.sdc, worst max slack 100.45 ps
    handoff_timing: wdir_bank.v with wdir_bank.spef and wdir_bank.func.sdc, worst min slack 11.23 ps

and failed on the release 1.0 bank SDC:

::

    handoff_timing: FAIL, wdir_bank.sdc reaches outside .../bad/wdir_bank: source /opt/signoff/sdc.tcl

With the corrected SPEF the slice netlist's worst slack moved from
108.13 to 105.13 ps at SS and from 12.28 to 10.56 ps at FF (run 023
figures before). These are the loading check's figures; the sign-off
command extracts its own parasitics.

``make handoff-route``:

::

    handoff_route: 1787 of 5360 M7 tracks over the slice open, 1787 reserved, one in 3 from x = 0.016 um
    handoff_route: 1787 of 1787 nets routed
    handoff_route: 1787 nets cross the slice straight on their own track, 0 leave it
    handoff_route: 0 violations in the detailed router's report
    handoff_route: PASS, wdir_slice.lef

With the track at x = 172.816 um closed in a copy:

::

    handoff_route: 1 violations in the detailed router's report
    handoff_route: FAIL, 1 router violations

The global router takes M7 and M8 for these nets, since it refuses a
single vertical layer (GRT-0228); the detailed router takes M7 alone,
and the abstract closes M8 over the slice.

7 Not checked
=============

The typical views are written the same way but not compared. The
comparison holds the ports at zero input slew and a 4 fF load; other
slews and loads rest on the tables. The abstract's route check leaves
the slice's own signal pins unconnected. Every arc that crosses an SRAM
or a queue macro rests on the typical-only placeholder views.
