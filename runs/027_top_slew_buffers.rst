==================================================
Run 027: The top's slew repair buffers, traced
==================================================

1 Run
=====

Run 024 counted the top's cells by class and left the slew repair
buffers (``load_slew``) untraced: 213 after detailed placement and 1,879
after global routing. ``make slew-trace`` (``scripts/slew_trace.py``)
reads the top's final DEF, the bank's LEF, the global routing stage's
log and the sign-off power check's table of instances, and lists where
those buffers sit, what drives and loads them, their area and power,
and what the stage's ``repair_design`` said of them. It ran on the
build of run 026 (release 1.0, commit bbce80d); no layout was run.

::

    slew_trace: 1879 load_slew buffers in build/wdir_slice/final/wdir_slice.def
      placed: spine 1570, channels 309, elsewhere 0 (spine x 159.52 to 183.55 um, channels y 140.94 to 152.82 um)
      area 156.2 um2; cells BUFx2_ASAP7_75t_R 1363, BUFx3_ASAP7_75t_R 240, BUFx6f_ASAP7_75t_R 56, ...
      power 0.253 mW of the top's standard cells' 4.447 mW (build/signoff/wdir_slice/power/instances.tsv)
      first driver behind them: setup repair buffer 698, logic 682, register 380, bank pin 92, port buffer 22, port 5
      their loads: logic 4280, register 1995, slew buffer 375, setup repair buffer 178, bank pin 130, hold buffer 82, ...
      output net length (half perimeter): median 35.2 um, longest 309.4 um; fanout median 2, largest 39
      repair_design in build/wdir_slice/logs/9_global_route.log: 1 slew violations, 2 long wires,
        1682 nets into or over blocks that need sharper edges (edge limit 113.201 among hardened blocks);
        inserted 1672 buffers in 1615 nets

2 Cause
=======

The global routing stage's ``repair_design`` found one slew violation
and two long wires against the limits of the constraints and the
Liberty views (320 ps default transition at SS), and 1,682 nets
"into or over blocks that need sharper edges". That is the layout
tool's own rule for wires among hardened blocks, where it holds edges
under 113.2 ps against coupling from switching neighbours. It inserted
1,672 buffers in 1,615 nets. Every one of the 1,879 ``load_slew``
buffers lies in the spine between the bank columns (1,570) or in the
channels between the bank rows (309), so the whole top's logic counts
as among blocks. At detailed placement, with wires estimated from the
placement, the same rule found only 16 such nets, and that stage's 215
buffers went mostly to 193 long wires and 9 slew violations.

So the 1,666 buffers that global routing added were not asked for by a
limit that the sign-off command checks. They serve the layout tool's
rule on edges among the banks. The nets are short (median 35.2 um) and
lightly loaded (median fanout 2), and they carry the top's ordinary
logic and register paths, not a few long spine wires.

3 Cost
======

The 1,879 buffers take 156.2 um2, 4.3% of the top's 3,621.2 um2 of
placed cells, and 0.253 mW of the top's standard cells' 4.447 mW at the
sign-off power check's workload.

4 What is not known
===================

No layout was run without the rule, so whether the sign-off's slew and
crosstalk-free timing would pass without these buffers is not known.
The layout tool's help for ``repair_design`` and ``set_opt_config``
names no switch for this rule. The hand-off is unchanged.

5 Bad inputs
============

``scripts/slew_trace.py`` failed, with exit status 1, on each bad input
given to it: the bank's DEF for the top's, the detailed placement log,
a missing log, a power table without its columns, and the RVT LEF alone:

::

    slew_trace: FAIL, build/wdir_bank/final/wdir_bank.def lacks u_bank0, u_bank1, u_bank2, u_bank3
    slew_trace: FAIL, build/wdir_slice/logs/7_detail_place.log has no line matching RSZ-9976\] Among hardened ...
    slew_trace: FAIL, [Errno 2] No such file or directory: 'build/nothing.log'
    slew_trace: FAIL, /tmp/bad.tsv has no instance and total_w columns
    slew_trace: FAIL, no LEF size for BUFx6f_ASAP7_75t_SL, BUFx12f_ASAP7_75t_SL, ...
