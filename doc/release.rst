===========================
Wallisite-DIR release 1.4
===========================

1 Release
=========

Release 1.4 is the 1 GHz grade of the slice (section 10), commit
2ab0823, signed off at both levels in run 040. ``make GRADE=1g signoff
SIGNOFF_FLAGS=--release`` ran whole from a clean checkout of it, with
the hand-off views and all their checks inside it, and passed at every
level in 1 hour 46 minutes (run 042). The 900 MHz grade stays release
1.3, described below; a chip takes either grade in the same outline,
with the same pins and bumps.

Release 1.3 lays both levels out again with spare islands, carrying
release 1.2's function, and adds ``FREEZE`` to the register ring as a
metal-only ECO on the new base's routed top (section 9). ``rtl/``,
``model/`` and ``tb/`` stay release 1.1's, and the changes of releases
1.2 and 1.3 are the patches in ``eco/``. The bank was signed off in run
034. The top was laid out again from its clock tree on with the banks'
registers clocked with its own (Plan, section 14), and the new base
top and the ECO on it were signed off in run 036, each whole with
``--record``. Release 1.3 is commit ce22bf1: ``make signoff
SIGNOFF_FLAGS=--release`` ran whole from a clean checkout of it, with
the hand-off views and all their checks inside it, and passed at every
level in 1 hour 52 minutes (run 037).

Release 1.2 (commit 6b203a0, section 8) added the retry counters by a
functional ECO and was signed off in run 033. Release 1.1 (commit
3d181fd, section 7) recovered the top's repair buffers and was signed
off in run 031. Release 1.0.1 (commit 4dc6efe, section 6) corrected the
hand-off views and was signed off in run 029. Release 1.0 (commit
bbce80d) was signed off in run 026.

The release holds one design, the slice ``wdir_slice`` with four
instances of the bank partition ``wdir_bank``, in ASAP7 for 900 MHz at
SS, 0.63 V, 100 C.

2 Delivered views
=================

Views are build products and are not kept in the repository. ``make
handoff`` writes them from a clean checkout, one folder a level, and
``make handoff-check`` loads the views of both levels in the layout
tool and the timer, ``make handoff-arcs`` holds the slice's Liberty
views to flat timing, and ``make handoff-route`` routes the chip's mesh
wires across the slice's abstract. Integration notes, section 9, describes each view.
``make GRADE=1g handoff`` writes release 1.4's views, with the same
names, into ``build/handoff_1g`` (Integration Notes, section 12).

========================== =============================== ==============================
View                       ``build/handoff/wdir_slice/``   ``build/handoff/wdir_bank/``
========================== =============================== ==============================
GDS                        ``wdir_slice.gds``, banks       ``wdir_bank.gds``
                           merged
DEF                        ``wdir_slice.def``              ``wdir_bank.def``
LEF abstract               ``wdir_slice.lef``, R0 only,    ``wdir_bank.lef``, all four
                           M7 reserved tracks open, VDD    orientations
                           and VSS pins at the bump sites
Liberty, SS, TT, FF        ``wdir_slice.{slow,typical,     ``wdir_bank.{slow,typical,
                           fast}.lib``                     fast}.lib``
Liberty, shift, SS, FF     ``wdir_slice.shift.{slow,
                           fast}.lib``
SPEF                       ``wdir_slice.{slow,fast}.spef`` ``wdir_bank.spef``
Netlist with scan          ``wdir_slice.v``                ``wdir_bank.v``
SDC                        ``wdir_slice.func.sdc``,        ``wdir_bank.func.sdc``,
                           ``wdir_slice.shift.sdc``        ``wdir_bank.shift.sdc``
Peak power by partition    ``power_table.rst``
and macro
Drop at 1.25 times the     ``ir_drop_table.rst``,
peak                       ``ir_vdd.png``, ``ir_vss.png``
========================== =============================== ==============================

3 Documents
===========

============================== =================================================
Document                       Contents
============================== =================================================
``README.rst``                 Status, targets against measured figures, make
                               targets, tools
``doc/plan.rst``               The specification: units, pipeline, memories,
                               clocks, partitions, floorplan
``doc/interface.rst``          The interface specification: ports, protocols,
                               drivers and loads
``doc/integration.rst``        Notes for chip integration: outline, clocks and
                               resets, port timing, scan chains, power, bumps,
                               reserved tracks, views, estimates
``doc/design_review.rst``      The review findings and the test or run that
                               covers each
``doc/power_table.rst``        Peak power by partition and macro (generated by
                               ``make power-table``)
``doc/ir_drop_table.rst``      Drop at 1.25 times the peak (generated by
                               ``make ir-maps``)
``runs/``                      The run records, ``runs.csv`` and the sign-off
                               record ``signoff.csv``
``tools/README.rst``           The tools, their versions and the steps they run
============================== =================================================

4 What is signed off
====================

The sign-off command ``signoff`` judges the bank and the top after the
ECO under the release bars, with the locked limits compared and the
outline goals judged. The top after the ECO is judged with the slice's
limits and a frozen check against the base's routed top, which keeps
the base layers, the clock tree and every metal and via layer from V4
up. The base top itself was signed off whole once (run 034), and
``make eco-start-check`` shows that the rebuilt one equals its final
DEF. Only ``SIGNOFF PASS`` counts as signed off. The project's own
checks (scan shift, four-state reset simulation, flat timing across the
levels, clock slew, floorplan targets, SLVT share, drop maps, bank
latency at the bank's ports, bank invariants, the spare islands of both
levels, the hand-off views' loading check, the views' port arcs against
flat timing, the route across the abstract, the ECO's start) run in
``make checks`` and ``make signoff`` beside it.

5 Known limitations
===================

The items below are open in release 1.3. None is hidden by a waiver:
the sign-off command passes with each of them as stated.

- The SRAM and queue macro views are the platform's typical-only
  placeholders, used at every corner with a 10% derate. Their timing,
  and the power and drop that rest on the specification's SRAM power
  estimates, are estimates (integration notes, section 10).
- DRC checks a sample of windows: 48 of 240 in the bank and 210 of
  1,050 at the top. Three other draws at each level passed (run 019);
  the rest of the layout is not checked.
- ASAP7 has no antenna rules, so the antenna check has nothing to judge.
- The two drop solvers disagree at the top: the sign-off drop check
  reads a worst sum of 2.42% of 0.70 V at 1.25 times the peak, the
  project's maps 1.03%. The sign-off figure is held to the limit of 3%.
- The sign-off bench may not read inside the design, so its bank
  latency figure is the slice's latency less the top's 5 cycles. The
  bank's own latency (4 to 5 cycles) is measured only by ``make
  bank-latency``, an own check.
- Five mutants survive the sign-off command's two draws (slice 10 and
  102, bank 28, 103 and 104). The conditions behind them are held by
  assertions in ``make bench-invariants``, on the RTL under the bench's
  stimulus; no proof covers them, and the mutant check still counts them
  as survivors.
- Early acknowledge has no specified outcome, so no test judges it.
- The sticky single-bit test checks the corrected count in steps of two.
- The reset ports are bounded in functional mode by
  ``set_max_delay -ignore_clock_latency``, which Liberty cannot state.
  The views' setup arcs at ``rst_n`` and ``ring_rst_n`` are raised to
  that bound's figure at zero slew, and the chip must take the bound
  itself from the delivered SDC. ``scan_en`` and ``test_mode`` are held
  by case analysis in both modes and have no arcs in either view.
- The views' arcs are compared with flat timing at the ports of the
  stand-in chip, with no driver and a 4 fF load. At other slews and
  loads they rest on the tables' interpolation, which the 1 ps guard
  covers only where it was measured.
- ``make handoff-check`` hides the sign-off command's folder in a mount
  namespace (``unshare``), which needs the rights to make one. Without
  them the check fails; it never passes unread.
- The bank's hold repair pads past its margin as the top's did (772
  buffers for 92 failing ends at global route, 84 when aimed at the
  margin). Repaired to the margin, the bank missed its own hold and
  setup targets (7.4 ps and 94.0 ps), so it keeps its release 1.0 flow
  and its 2,399 hold buffers (run 030, section 7).
- The top's spine and channels no longer get the layout tool's sharper
  edges among hardened blocks (113.2 ps); their worst slew at SS is
  190 ps against the views' 320 ps limit. Coupling noise there is judged
  by no check of the project or the sign-off command.
- ``make slew-trace`` reads the lines of the layout tool's edge rule and
  serves only a build of the release 1.0 flow.
- The testbench judges when a retry count lands only relative to a ring
  write, once and on both sides alike, so a design in which both
  counters counted one edge early would pass. Its sweep of a write
  against a count starts from the ring edge after the write's last byte,
  which assumes the ring node's present timing.
- The top's global routing reads about 700 tracks over the adjusted
  capacity where the spine crosses the channel (51 in release 1.2),
  every edge with free tracks left, and detailed routing ends clean.
  Balancing the banks' clock took 408 hold cells out of the top but
  left this overflow as it was (run 036), so the clock skew did not
  cause it.
- The FREEZE ECO changes seven masks (M1, V1, M2, V2, M3, V3, M4). A
  write to ``RETRY_LOCAL`` sets its count and ``FREEZE`` together, so
  software that freezes both counts writes the local count back
  (integration notes, section 2.3).
- None of the sign-off command's drawn mutants falls in the FREEZE
  logic, so that logic rests on the bench's checks and ten hand-made
  mutants, each caught (run 035).
- The spare check measures the reach in a straight line between cell
  centres. The bank's farthest logic cell lies 29.7 um from an island.

The 1 GHz grade of release 1.4 keeps every item above that applies to
it and adds these:

- The sign-off's power and drop take the SRAMs at the specification's
  estimates at full rate, which the locked limits keep at their 900 MHz
  values, so they under-read the SRAMs at 1 GHz by 10%. The project's
  drop maps scale them by 1.111 (1.314% of 3%); the sign-off's top grid
  reads 1.632% of its 1.9% share, about 1.80% if scaled (Integration
  Notes, section 12.5).
- The top's global route reads 514 tracks over the adjusted capacity
  at the mouth of the east channel, where the east banks' half of the
  crossbar spills out of the full spine. A placement density of 0.68
  cured only part of it and cost most of the setup margin at global
  route, and a fence holding that half in the spine left the spine
  unroutable (14,249 tracks over), so neither was kept. ``make crossing-detours`` shows no net
  through it routed over 1.5 times its estimate with under 50 ps of
  setup (Plan, section 15.6).
- Flat hold at FF keeps +9.73 ps on all paths against the 8 ps target,
  on the input ports, whose budgets count from a mean that the banks'
  earlier registers pull before the top's.
- The sign-off's timing times the inputs of a gate that carry one
  signal one by one. laypnr, which times the flow, flat timing and
  ``make port-timing``, times them as switching together and adds about
  4.2 ps at SS to each such gate: the path from ``snp_ready`` reads
  +50.0 ps there against the sign-off's +59.1 ps (run 041, Integration
  Notes, section 12.4). Flat timing at +61.98 ps includes that adder.
- The bank's sign-off drop reads 0.454% of its 0.5% share, up from
  0.340% in release 1.3 at almost the same power, with its worst point
  at a clock buffer between the SRAM pairs.
- The scan chains' lengths and polarity differ from release 1.3's: every
  chain of the grade inverts (Integration Notes, section 12.3).
- The mutant check leaves one survivor at each level (bank control 103,
  slice 10), both among release 1.3's five above.

6 Changes in release 1.0.1
==========================

Release 1.0.1 corrects the slice's hand-off views (run 028).

- The Liberty views are written with the four banks as their routed
  netlists and SPEF, not as their Liberty views, whose clock reached the
  port registers about 10 ps early. Their clock-to-output, through and
  clock tree tables carry the constraints' derates, which the writer
  leaves out, and each arc lies 1 ps further to the safe side. ``make
  handoff-arcs`` holds every port figure of both modes at SS and FF
  between 0 and 10 ps on the safe side of flat timing: all 4,368 lay
  between 0.9 and 4.2 ps.
- New Liberty views of scan shift at SS and FF.
- The views' header and the integration notes, section 9.5, state that
  they are read with propagated clocks, and why an ideal clock moves
  every arc by the slice's clock insertion.
- The bank's SDC is delivered resolved in each mode, like the slice's,
  and ``make handoff-check`` reads every delivered SDC of both levels
  with the sign-off command's folder out of reach.
- The slice's SPEF takes wire resistance from the technology LEF, as
  flat timing does. Release 1.0's SPEF was extracted after the
  platform's wire estimates had been loaded and held 44% less wire
  resistance.
- ``make handoff-route`` routes a net on each of the 1,787 reserved M7
  tracks across the slice's abstract: every net crosses straight on its
  own track and the router ends with no violation.

7 Changes in release 1.1
========================

Release 1.1 cuts the top's hold and slew repair buffers to what its
paths and the stated limits ask for (run 030).

- Hold is repaired to the 15 ps margin and no further, at each of the
  top's three hold repairs. The layout tool's repair had padded ends
  that already met the margin, to a median of about 62 ps on the paths
  out of the banks.
- The hold repair may use the HB3xp67 and HB4xp67 delay cells, which
  the platform's don't-use pattern bars elsewhere, and leaves the port
  buffers at their size.
- Slew is repaired on global routes by the limits of the views and the
  constraints alone, without the layout tool's own edge rule among
  hardened blocks. No limit of the specification asks for sharper
  edges, so none was added to the constraints.
- Setup is repaired to a 50 ps margin at the top (0 before), since the
  global routes read setup 20 to 30 ps worse than sign-off.

In run 030 the top's hold buffers fell from 6,360 to 2,950, its slew
repair buffers from 1,879 to 213, and its placed cells from 23,409 to
18,329, with setup +141.1 ps at SS and hold +8.7 ps at FF at the top.

The sign-off record check holds the main figures within 2% of
``runs/signoff.csv``, so the top's cell area, slack and wire length
there were renewed with the sign-off command's ``--record``, run with
``--only`` on the layout of run 030. That run's power check lacked the
bank's report and counted the top alone (10.80 mW), so the slice's
power figure was left at release 1.0's 129.568 mW, which the layout of
run 030 meets within 0.2%.

8 Changes in release 1.2
========================

Release 1.2 adds the retry counters ``RETRY_LOCAL`` (0x34) and
``RETRY_REMOTE`` (0x38) to the register ring and moves the revision byte
of ``ID`` to 0x02 (Interface, section 9.3). The banks do not change.

The change is a functional ECO on the routed top of release 1.1 (Plan,
section 13), not a new pass of the flow. The RTL, the reference model,
the testbench and every script of release 1.1 stay as they were, so make
still rebuilds release 1.1's databases. The change to the sources is
``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy,
and ``make ECO=1`` builds the top after the ECO. ``make signoff`` now
rebuilds release 1.1's levels, shows that the rebuilt top equals release
1.1's final DEF, applies the ECO and signs off the bank and the top after
the ECO, whose configuration is ``signoff/wdir_slice_eco.toml``. The
hand-off views of the slice are those of the top after the ECO.

The ECO adds 36 registers (two 16-bit counters, their saturation flags
and the two port event registers) and about 450 gates to the top, and
removes 127 cells of the old read-data and status cones. No start cell
moves or changes size, and pins, pin order, outline and the abstract's
pins are those of release 1.1. In run 032 the ECO's stages took under
two minutes, and the whole sign-off of the top after the ECO passed
with 548 cells added, 127 removed, none moved or resized and 1,067 nets
rerouted. Setup at SS is +139.4 ps and hold at FF +8.3 ps at the top
(release 1.1: +141.1 ps and +8.7 ps), the top holds 18,750 placed cells
(18,329) and the slice's peak power is 129.45 mW (129.39 mW).

Release 1.1 holds no spare cells, so the ECO places new cells and
changes the base layers. A metal-only change would need a spread of spare
gates and flops placed after global placement, inputs tied and held from
repair, of the kinds and in the numbers that the change asks for, and the
frozen check would then keep the base layers as well (Plan, section
13.3).

The ECO's testbench patch judges the counters at the ports. Two
weaknesses remain. The time at which a count lands is judged only
relative to a ring write, once and on both sides alike, so a design in
which both counters counted one edge early would pass. The write against
a count is swept in offsets from the ring edge after the write's last
byte, which assumes the ring node's present timing. These two items are
added to section 5.

9 Changes in release 1.3
========================

Release 1.3 adds spare cells to both levels and proves them with a
metal-only ECO.

- Base. Both levels are laid out again with release 1.2's function,
  built from the copy patched with ``eco/retry/``. A spares stage after
  global placement places 14 islands of 28 cells in the bank (392
  spares, 1.70% of its cells) and 23 islands of 20 cells at the top
  (460, 2.41% in run 034 and 2.46% of the fewer cells of run 036), every logic cell within 30 um of one (Plan, section
  13.2). Their flops are on the scan chains and the clock tree from
  the start, which lengthens the bank's chains to 852 flops and the
  top's to 1,771, 1,771, 1,768 and 117.
- The bank repairs setup to a margin of 40 ps, since its tree balanced
  the gated branches against the spares' free one less well (run 034).
  The top may use the HB1 and HB2 delay cells for hold.
- ``make spare-check-bank`` and ``make spare-check-top`` hold both
  levels to the spares' rules, with bad cases in ``make checks-bad``.
  Flat timing now judges the specification's setup and hold targets,
  the input ports included.
- FREEZE. Bit 31 of ``RETRY_LOCAL`` stops both retry counters, and
  ``ID`` reads 0x57440C03 (Interface, section 9.3). The change is wired
  onto 13 spares of islands 00, 05 and 14 by ``eco/freeze/spares.map``.
  No cell is added, removed, moved or resized, the clock tree keeps its
  sinks, 34 nets are routed again and M5 to M9, V4 to V9 and Pad keep
  their wires (run 035).
- Clock balance. The top's tree builder hung each bank's ``clk`` pin
  by the slow view's latest register latency, so the banks' registers
  clocked 42 ps (SS) and 20 ps (FF) before the top's, and flat timing
  read -9.20 ps of hold at FF on the input ports, whose budgets count
  from the mean over all registers. The bank's hand-off now gives its
  registers' mean clock latency at SS and FF
  (``wdir_bank.{slow,fast}.latency``), and the top's tree stage puts
  one ``BUFx2_ASAP7_75t_R`` in front of each bank's ``clk`` pin, sized
  by it. The banks now clock 5.2 ps (FF) and 10.0 ps (SS) before the
  top, flat timing passes with +10.33 ps of hold at FF on all paths,
  and the top holds 408 fewer hold cells (Plan, section 14; run 036).
- What a later metal-only ECO can use: 401 free spares at the top, 12
  or more on every island, and all 350 of each bank (tie cells left
  out), with the island map
  in the integration notes, section 11. A later ECO writes its map in
  the same form and follows the same two stages, which hold every
  untouched net and route on M2 to M4.

10 Changes in release 1.4
=========================

Release 1.4 adds a 1 GHz grade of the slice, a drop-in for release
1.3 in the same outline, with the same pins and bumps (Plan, section
15). The 900 MHz grade stays release 1.3, and the head still builds
it. ``make GRADE=1g`` builds the grade into folders of its own.

- Grade. Levels ``wdir_bank_1g`` and ``wdir_slice_1g``, with the
  locked limits of the grade: the 900 MHz limits with the core clock at
  1.0 ns. The constraints read the grade from ``WDIR_GRADE``, which each
  level's settings and every sign-off configuration carry; the port
  delays, the uncertainty, the ring, scan and the bank's budgets of
  half a cycle each way stay. The grade's sign-off configurations also
  hold its targets as goals (setup at least +10 ps, hold at least
  +8 ps).
- Function. Release 1.2's retry counters and release 1.3's ``FREEZE``
  are synthesized into the grade's base, so it has no metal-only ECO.
  Both levels read the same patched copy of the sources. The locked
  testbench passes unchanged at 1.0 ns (2.0 transfers a cycle, 10
  cycles at the slice, 5 in the bank).
- Layout. The bank keeps release 1.3's core of 154.656 x 136.08 um, and
  ``make lef-pins`` holds both levels' abstracts to release 1.3's
  outline and pins (``eco/release_1_3``). Synthesis and repair at
  1.0 ns closed the bank's write-back class, the only class that failed
  when release 1.3 was timed at 1.0 ns (Plan, section 15.2).
- Hold. A stage on each routed level repairs hold on the extracted
  wires and routes only the changed nets again (``12_1_hold_eco``,
  ``10_1_hold_eco``), since global routing priced the clock wires short
  and both levels lost 3 to 8 ps between global and detailed routing.
  The grade's bank repairs hold to its margin alone, which took its hold
  cells from 2,587 to 1,830 (release 1.3: 2,304).
- Checks. ``make path-classes`` classes every endpoint by its worst
  path, ``make crossing-detours`` measures the nets through the top's
  global-route overflow, and flat timing reads its constraints after
  the parasitics. The drop maps scale the SRAM estimates by the
  grade's clock rate.
- Sign-off (run 040). ``SIGNOFF PASS wdir_bank_1g`` (28 checks; setup
  +59.5 ps, hold +11.0 ps, 30.09 mW) and ``SIGNOFF PASS wdir_slice_1g``
  (29 checks; setup +59.1 ps, hold +10.7 ps, 132.14 mW), each whole with
  ``--record``, and every own and hand-off check of the grade passes.
  The top's first whole sign-off passed with pins that the pin stage had
  placed anew; ``make lef-pins`` failed it on 500 pins, so the pin stage
  now takes release 1.3's pin table and the top was laid out again.
- Release commit 2ab0823. ``make GRADE=1g signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout of it passed at both
  levels (29 and 30 checks), with every own and hand-off check, and
  rebuilt both final DEFs equal to those of run 040 (run 042).
