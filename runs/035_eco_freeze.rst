==================================================
Run 035: FREEZE as a metal-only ECO on spares
==================================================

1 Run
=====

``FREEZE`` and the ``ID`` revision 0x03 (Interface, section 9.3) were
wired onto spares of the base top of run 034 by the ECO stages of
``flow/eco.mk`` (Plan, section 13.3). ``make ECO=1 eco-start-check``
found both final DEFs equal to the sums in ``eco/freeze/start.sha256``.
Each attempt changed only the map or the ECO's stages, was judged by
comparing its final DEF with the base's net by net and layer by layer,
and the first working one by the sign-off command's frozen and
equivalence checks. The last one was signed off whole with
``--record``.

2 Patches and map
=================

``eco/freeze/rtl.patch`` adds the ``freeze`` register to ``wdir_regs``,
its readback in bit 31 of ``RETRY_LOCAL``, the gating of both counters
and the revision byte. ``eco/freeze/bench.patch``, written from the
Interface by an engineer who wrote no RTL, adds the reference model's
``freeze`` and the checks of the victims, resets and ring runs. It
passed all 16 bench items on the patched RTL and failed all 12 runs on
release 1.2's RTL, at the first ``ID`` read. Ten hand-made mutants of
the new logic (the reset lost, one counter left free, the wrong bit,
one cycle early or late, and others) each failed at least one run,
since none of the sign-off command's drawn mutants fell in the new
code.

No tool computes the patch. The synthesized netlists of the base and
of the patched RTL differ in structure well beyond the change, so the
map was written against the base's final netlist, with each net's
function read from its cone (address 0x34 and 0x00, serve, the core
reset, the full flags, the event registers' outputs).

3 Attempts
==========

The first route destroyed the touched nets' wires and let the router
run with the level's layers. It changed 32 nets on M1 to M7, three of
them untouched neighbours that the router had moved, although the
guides of the touched nets lay on M2 to M4 alone.

Holding every untouched net as a special net while the router ran left
the neighbours alone, and a top routing layer of M4 kept the new wires
low. Four touched nets still changed M5 to M7, because their old wires
reached there and were routed anew: the core reset, the remote event
register's output, the decode of address 0x34 and one island's tie
net. The map was changed to avoid them: the freeze's next state reads
a local copy of the reset, the remote counter takes ``FREEZE`` into its
full flag rather than its event, the local side uses island 05 instead
of 01, and bit 31 builds address 0x34 again from the decode's four
inputs, all wired on M1 to M4. One spare NAND2 had no way into its
output among the held wires::

    [ERROR DRT-0073] No access point for spare_00_NAND2x1_0/Y (NAND2x1_ASAP7_75t_R).

and an OAI21 with one input left on its tie took its place. The route
then changed M1 to M4 and V1 to V3 alone.

The design review found that the upright ``FREEZE``, driven by one
INVx1 over 155 um to three islands, broke the library's slew limit::

    spare_05_OR2x2_0/B                    320.00  497.73 -177.73 (VIOLATED)

The island's INVx3 now drives it and its BUFx4 drives the branch to
island 05, and the route stage stops on any broken limit of the routed
wires.

=================================== ============ ============ ============ ============
Route                               All layers   Held, M2-M4  Map changed  Drive fixed
=================================== ============ ============ ============ ============
Nets changed                        32           28           33           34
Metal layers changed                M1 to M7     M1 to M7     M1 to M4     M1 to M4
Spares used                         10           10           12           13
Worst slew on touched nets          (not read)   (not read)   498 ps       within 320
Touched paths, hold FF / setup SS   21 / 221 ps  (not read)   21 / 191 ps  25 / 190 ps
=================================== ============ ============ ============ ============

4 Sign-off
==========

The last layout was signed off whole with ``--record`` (``make ECO=1
signoff-slice SIGNOFF_FLAGS=--record``), which wrote the 18 lines of
``wdir_slice_eco`` in ``runs/signoff.csv``, in 74 minutes::

    SIGNOFF PASS wdir_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    frozen ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
    frozen layer/V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
    equiv registers 5412 of 5412 registers' next states proved equal to the synthesised netlist

A first whole run was stopped at its coverage check, which failed on a
stale patched copy that lacked the bench patch::

    BENCH ERROR at 509.852 ns (cycle 459): ID register reads 57440c03, revision 02 expected

The ECO's layout stages do not read the patched sources, so nothing had
built them again after the bench patch arrived. The ECO level's final
files and the slice's sign-off target now build the copy and its
synthesis first.

=========================== ================ ================
Figure                      Base (run 034)   After the ECO
=========================== ================ ================
Setup, SS                   +123.9 ps        +125.4 ps
Hold, FF                    +8.3 ps          +8.3 ps
Shift setup, SS             +227.3 ps        +213.0 ps
Port registers from mean    15.5 ps at SS    15.5 ps at SS
Cells added, removed        (start)          0, 0
Cells moved, resized        (start)          0, 0
Nets rerouted               (start)          34
Wire                        220,490 um       220,862 um
Power                       130.66 mW        130.66 mW
Drop of the top's grid      1.62% VSS        1.62% VSS
Mutants, all and control    96.7%, 100%      96.7%, 100%
Line and branch coverage    901, 422 (100%)  907, 425 (100%)
=========================== ================ ================

The one surviving mutant is the bank's 10, which run 021 showed to be
unreachable. With ``ECO=1`` the own checks passed on the top after the
ECO except flat timing, whose input-port hold is the base's (-9.20 ps,
run 034): scan shift through all 20 chains, the reset simulation, clock
slew, SLVT (0.4%) and the spare check with the map (13 spares used, 401
free).

A clean checkout of f9dc717 with an empty build folder then ran the
first four steps of ``make signoff`` (the bank and its views, the base
top, the start check and the ECO) in 8 minutes. Both rebuilt base DEFs
equalled the signed-off ones and the rebuilt ECO's DEF equalled this
run's (SHA-256 3594b97900b32d57)::

    eco_start: wdir_slice.def equals the signed-off one (7f8049e349063867)
    eco_start: wdir_bank.def equals the signed-off one (3288f97dbdb533ac)
    eco_start: PASS

5 Not checked
=============

The frozen check sees M1 to M4 and V1 to V3 change by design, so only
the route stage's holding of the other nets keeps their wires on those
layers as they were; the DEF comparison above found 34 nets changed,
every one a touched net. Flat timing's input-port hold is the base's
(run 034, section 4).
