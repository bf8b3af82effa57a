==================================================
Run 032: Retry-counter ECO on the routed top
==================================================

1 Run
=====

The retry counters of release 1.2 (Interface, section 9.3) were added
to release 1.1's routed top by the ECO stages of ``flow/eco.mk`` (Plan,
section 13), in a build whose release 1.1 levels had been rebuilt by
make from 3d181fd's scripts. ``make ECO= final-top`` found every stage
of both levels up to date, and ``make ECO=1 eco-start-check`` found the
final DEFs equal to run 031's (SHA-256 ed3be0f7b5faaf20 for the top,
b3d94a59796ccdfd for the bank). Each attempt below changed only the ECO
stages and was judged by the sign-off command's quick checks (``signoff
run signoff/wdir_slice_eco.toml --only frozen,slack,clocks,...``). The
last one was signed off whole with ``--record``, which wrote the
18 lines of ``wdir_slice_eco`` in ``runs/signoff.csv``.

2 Patch
=======

``eco/rtl.patch`` adds to ``wdir_regs`` the two counters with their
saturation flags and a register of each port's ``RETRY`` handover, the
decode of 0x34 and 0x38 and the new ``ID`` revision, and to
``wdir_slice`` the handover terms of ``lrsp`` and ``rrsp``.
``eco/bench.patch`` adds the counters to the reference model and the
checks of the new registers to the victims, resets and ring runs of the
testbench. The patched bench passed all 12 runs on the patched RTL and
failed all 12 on release 1.1's RTL, each at the first ``ID`` read.

Synthesis of the patched copy took 6 s. The cones script found 33
changed registers (``access_rdata`` and ``access_bad_address``), 36 new
ones and 457 cone cells, bounded by 265 register outputs, 2 ports and
the core reset synchronizer's output::

    cones: 33 changed registers, 36 added, 457 cone cells, 457 new nets, boundary 1 module, 2 port, 265 register
    eco: 33 registers cut, 127 cells removed
    eco: 493 cells added, 841 nets to route again

3 Attempts
==========

The first layout moved two start cells. The frozen check failed::

    fail placement: 129 changes: _15392_ (was 79.65 148.5 R0, is 79.974 148.5 R0), _15446_ (removed), ...

Repair on the changed nets had shifted two neighbours of its new cells
by a few sites, since the start cells were locked only around the
detailed placement. They are now locked from before repair, and no
start cell moved in any later attempt.

The second layout failed the clock slew at TT::

    fail slew/func/TT: 62.014 ps (at most 60), u_regs.retry_pulse[1]$_SDFF_PP0_/CLK; 1 of 5381 pins over

Each new register had taken the clock leaf of the nearest register of
``wdir_regs``. The remote port's event register stands at the north
edge beside its port, far from that unit, and its leaf wire was long. A
new register now takes the nearest leaf of the free ``clk`` tree that
has taken fewer than three new registers, and joins the chain of the
nearest ``clk`` register, so the 36 registers went into 23 places of
chains 16 to 18 rather than one.

The third layout held hold at FF to 4.2 ps on the flow's extraction, at
the same event register (``rrsp_ready`` to ``retry_pulse[1]``). Its leaf
is 24 ps later than the port's reference register, and the global
routes had read 15 ps there after the repair. The ECO's hold repair now
aims at 25 ps (``top_ECO_HOLD_MARGIN``). It then inserted 51 hold
buffers on the changed nets.

The fourth layout passed every quick check and was signed off whole.
A review of the method then found that the reset synchronizer's output
had been matched by instance order (design review, case E2). After the
fix the stages wrote a byte-identical final DEF.

4 Result
========

::

    SIGNOFF PASS wdir_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 127 changes
            note: clock_tree: frozen.except allows 36 changes
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The whole run took 45 minutes with 8 jobs (largest process 7.7 GB),
beside CI trial 15 (11 steps passed, none failed, 19 min 33 s on a clean
clone).

The figures of the top before (run 031) and after the ECO are below.

============================== ================ ================
Figure                         Release 1.1      After the ECO
============================== ================ ================
Setup, SS                      +141.1 ps        +139.4 ps
Hold, FF                       +8.7 ps          +8.3 ps
Scan shift setup, SS           +240.0 ps        +252.8 ps
Port register skew             20.4 ps          21.0 ps
Placed cells                   18,329           18,750
Cell area                      3,218.0 um2      3,265.5 um2
Wire length                    211,001 um       218,697 um
Slice power, workload          129.39 mW        129.45 mW
Drop, workload power           1.61% (VSS)      1.61% (VSS)
Mutants, all and control       96.7%, 100%      96.7%, 100%
Line and branch coverage       100%             100% (901 lines,
                                                422 branches)
============================== ================ ================

The frozen check counted 548 cells added (457 cone cells, 36 registers,
51 hold buffers and 4 slew buffers), 127 removed, none moved or resized,
and 1,067 nets rerouted. The removed cells are the frozen table's
exception list, printed by ``make ECO=1 eco-except``.

Flat timing (``make ECO=1 flat-timing``) read +100.00 ps setup at SS and
+11.39 ps hold at FF between registers, 9.29 ps on all paths.
``handoff-check``, ``handoff-arcs`` (4,368 figures on the safe side) and
``handoff-route`` (1,787 of 1,787 mesh nets straight across) passed on
the ECO's views. Scan shift, the SLVT share, the floorplan targets, the
clock slew and the reset simulation passed on the second layout only;
the release run repeats every own check on the final one (run 033).

5 Not checked
=============

DRC ran on the command's sampled windows alone. No spare cells exist,
so no metal-only form of the change was tried. The testbench's weak
points on the counters' timing are listed in the release note,
section 5.
