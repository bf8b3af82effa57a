======================================
Wallisite-DIR Design Review
======================================

1 Scope
=======

The slice's plan was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through the plan, recomputed its
budgets and kept only the faults that they could show with a failing case.
A second reading of the fixed plan found five further cases (S1 to S5). The
plan was fixed for every fault, and the fixes are now part of Wallisite-DIR
Slice Interface (cited as Interface) and Wallisite-DIR Slice Plan (cited as
Plan). Verification later found two more faults (V1 and V2), which section
6 lists. The ECO of release 1.2 had its own review, in section 7, and
the 1 GHz grade and the 8-way derivative theirs, in sections 9 and 10.

Each case is now covered by what has run. The protocol models pass, and
each of their switches makes its run fail on its named check
(Wallisite-DIR Protocol Models, section 4, cited as Models). The
testbench's twelve runs pass on the RTL in the sign-off runs of both
levels and on the bank's synthesized and final netlists (run 012 and
Plan, section 12.3). The bank's whole
sign-off passed (run 012). A run named below is a testbench run unless
stated otherwise.

2 Ordinary operation
====================

The faults found in ordinary operation are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Requester R evicts line X on ``levict`` behind 12 queued evictions
       for the same bank, then reads X on ``lreq``, whose queue is empty.
       The read is decided first, the eviction then removes R, and R holds
       X untracked.
     - High
     - Requester rule 1. A requester does not request a line again until
       the response to its own eviction of that line has arrived, and the
       outcome of breaking the rule is stated (Interface, section 7).
     - Models, ``EVICTION_RULE``, which fails on sharers tracked. Victims
       run, an eviction behind a backlog of twelve, then a re-read
   * - O2
     - With ``lrsp_ready`` low in peak traffic, local responses fill the
       bank's single response buffer and the bank stops issuing. ``rreq``
       and ``rrsp`` stall behind the local home agent, and two slices whose
       home agents wait on each other's socket deadlock.
     - Medium
     - A response buffer and input credits for each side, and issue of the
       oldest transaction whose side has room (Plan, section 3.4).
     - Backpressure run, peak reads with each response port held in
       turn and the wait bound asserted. Pipeline model, whose cover of
       the other side issuing past a full response buffer is reached
   * - O3
     - R misses on X and its grant waits behind a stalled ``lrsp``. Later
       misses in the set choose X as victim, and the invalidation reaches
       R before its grant. R ignores it and then installs X untracked.
     - Medium
     - Requester rule 2. An invalidation for a line with an outstanding
       request takes effect once that request's response has arrived
       (Interface, section 7).
     - Models, ``SNOOP_RULE``, which fails on sharers tracked. Victims
       run, a snoop ahead of the grant with the rule kept
   * - O4
     - An ``lreq`` and an ``levict`` with ID 0x12 both return on ``lrsp``
       with nothing to tell them apart. A one-sided mix of local reads and
       evictions also runs at only one transaction a cycle.
     - Medium
     - The response carries its port beside side and ID (Interface,
       section 5). The rate needs no change, because each side has one
       response port by the port plan. The limit is stated (Interface,
       section 8.2), and the peak workload uses both response ports.
     - Collide run. Every run checks each response by ID, side and
       port

3 Limits, errors and mode changes
=================================

The faults found at the limits, in error handling and at mode changes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A single-bit error turns a valid way's state into INVALID. With a
       replay only on syndromes of valid ways, a later miss overwrites the
       way without a victim sequence, and its sharers are lost.
     - High
     - Replay on a nonzero syndrome in any way of the set, valid or not
       (Plan, section 3.3).
     - Ecc run, a state bit of a valid entry and then a miss to the set.
       Models, ``REPLAY_ANY_WAY``, which fails on a decision on a
       corrupted set
   * - L2
     - A stuck macro bit gives the same syndrome at every read after the
       write-back. The replay loops, and the bank and then every port stop.
     - High
     - The replay takes the next read slot, and the bypass gives it the
       corrected set. A stuck bit costs one replay for each access (Plan,
       section 3.3).
     - Ecc run, a sticky flip of a state bit under random traffic.
       Pipeline model with a stuck bit. Models, ``REPLAY_BYPASS``, which
       fails on the replay bound
   * - L3
     - The ring ports cannot refuse a byte. Bytes are lost during a ring
       reset and in the synchronizer cycles after it, and a release inside
       a packet makes the node parse a payload byte as a header.
     - High
     - Ready and valid held low during reset, and packet framing with
       first and last marks (Interface, sections 9.1 and 10.2, and S3).
     - Ring run, a ring reset at every byte of a write and a read
       request. Resets run, a core reset alone during a ring write
   * - L4
     - The core holds read data and raises the acknowledge, and ``rst_n``
       clears the holding register inside the ring side's capture window.
       The ring returns a metastable or zero value as valid.
     - High
     - The crossing's data registers have no reset, a reset changes only
       the request and acknowledge levels, and a pending request is served
       after the other side's reset, with repeatable reads and writes
       (Interface, sections 9.3 and 10.3).
     - Resets run, ``rst_n`` swept over a ring read and ``ring_rst_n``
       over a ring write. The top's crossing check, 6 of 6 (run 013)
   * - L5
     - Two of four snoop words are taken, ``snp_ready`` drops and ``rst_n``
       asserts. The receiver joins the rest of the open sequence to a later
       one.
     - Medium
     - Every snoop word is complete in itself and carries its index and
       order number, and the receiver's view of a core reset alone is
       stated (Interface, sections 6.2 and 10.1).
     - Backpressure run, the snoop port held inside victim sequences.
       Resets run, a core reset alone inside a held victim sequence

4 Budgets
=========

The faults found in the area, wiring and power budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - At 1.7 W/mm2 with 18 bumps of each rail, the top grid can drop more
       than the top's former share of 1.6%, while the bank's former 0.8%
       was several times what a block grid needs in this kit.
     - High
     - The shares are now 1.9% for the top and 0.5% for a bank at the
       workload's power (2.4% together, 3% at 1.25 times), and each bump
       feeds the grid over its pad footprint (Plan, sections 9.2 and 9.3).
     - Early drop of the top mesh from the 42 bump sites, 0.629% against
       1.9% (runs 007 and 014). The bank's sign-off drop, 0.388% against
       0.5% (run 012)
   * - B2
     - The placeholder macro Liberty charges 1.345 pJ on each clock edge
       (2.4 mW at 900 MHz), and the SRAM estimates were added to it. The
       load rises to 170 to 200 mW, and no setting gives 1.5 mW for a
       256x32 or a 64x64.
     - High
     - Power runs read run-time copies of the macro Liberty without
       internal power, timing unchanged, and add the estimates to each
       instance (Plan, section 9.1).
     - The bank's sign-off power run. The macros take 26.46 mW, the
       25.5 mW of estimates for six 256x128 and one 256x32 and 0.96 mW
       of leakage and output load (run 012)
   * - B3
     - Back-to-back pairs at the bank's edge put one macro's pins on the
       partition boundary, and half of the 512 read bits cross a macro.
     - Medium
     - The six macros stand in one row as three face-to-face pairs, each
       around its own compare column, with neighboring pairs back to back
       (Plan, section 8.2).
     - The floorplan check of the bank's three pairs (run 010). The
       routed bank, with no overflow and its worst path in the read
       cycle at 101.6 ps of slack (runs 011 and 012)
   * - B4
     - With bank pins at mid-edge, merges at the spine ends and staging
       slots beside the queue macros, 700 to 1,090 wires cross the spine
       beside the crossbar, against about 1,060 usable tracks.
     - Medium
     - Bank pins in the half of the spine edge nearest the channel, and
       the crossbar, staging slots, arbiters and merges at the spine's
       middle. Only the port buses run along the spine (Plan, sections 8.1
       and 8.3).
     - Top global route with the bank abstracts, no overflow and at most
       72.0%, 66.3% and 62.3% of the spine's M3, M5 and M7 tracks (run
       009). Clean detailed route (run 014)

5 Second reading
================

The five cases found at the second reading are listed below. The interface
already settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A replaced line is granted again while its invalidations still wait
       in the bank or at the receiver. A new requester can then get stale
       data.
     - High
     - A pending-victim table of 4 slots in each bank, each slot freed by
       a matching acknowledge on ``snp_ack``. A request for a listed line,
       and a miss that needs a victim while the table is full, are answered
       ``RETRY`` (Interface, sections 4.4 and 6.3).
     - Models, ``VICTIM_TABLE``, which fails on one writer. Victims run,
       a pending victim answered ``RETRY`` until the acknowledge
   * - S2
     - A read for ownership that hits leaves nobody the task of
       invalidating the other sharers.
     - High
     - Every hit response returns the entry's previous sharer count,
       pointers, overflow and owned flag. The home agent invalidates those
       sharers before the write proceeds (Interface, section 5).
     - Collide and victims runs. The message model's home agent acts on
       the previous pointers
   * - S3
     - A ring node leaving reset cannot tell whether it is inside a packet.
       It either loses the first request or decodes payload as a header.
     - Medium
     - ``ring_in_first`` and ``ring_out_first`` mark the first byte. A node
       starts only on a first byte, and a first byte inside an unfinished
       packet discards that packet (Interface, section 9.1).
     - Ring run, cut packets and stray bytes. Resets run
   * - S4
     - A double-bit error drops a tracked line, and a later request for it
       is granted with no error report.
     - High
     - The way is written back LOST. Every miss in a set with a LOST way
       returns ``sharers_unknown`` until the bank is flushed and
       re-initialized through ``REINIT`` (Interface, section 4.5).
     - Ecc run, a double flip, every way LOST and the re-initialization.
       Pipeline model, whose cover of a way lost to a double error is
       reached
   * - S5
     - Asynchronous reset assertion reaches synchronously reset flops at
       different edges, and a transfer into logic that is still running
       can be corrupted.
     - High
     - Assertion and release both pass through the synchronizer, and the
       minimum reset length includes it (Interface, section 10, and Plan,
       section 6.2).
     - Resets run, both resets at their minimum lengths, overlapping
       three ways. The top's crossing check, 6 of 6 (run 013)

6 Verification
==============

The testbench and the message model found the faults below after the
plan had been fixed. Both fixes are now part of the Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - All four ports send a transfer to one bank in the same cycle, with
       no victims and every response port ready. The last of the four
       waits for three bank turns and then for the merge, and is answered
       later than the wait bound of 16 x (*P* + 1) cycles. With one
       rotation over all four queues, grants of one side can also move
       the turn past a waiting queue of the other side.
     - Medium
     - The bound is 16 x (*P* + 1) + 8 cycles. The arbiter keeps one turn
       between the sides and, within each side, one between its request
       and eviction queues (Interface, section 8.2, and Plan, section
       2.1).
     - Collide run, four-way contention on each bank in turn and the
       arbiter's turns and aging. Every run asserts the bound outside
       the initialization
   * - V2
     - R0 reads A0 and R1 reads A0 for ownership. R1's grant lists R0, and
       R1's home agent invalidates R0 before R0's own grant arrives. R0
       applies the invalidation at once, then installs A0 from its grant
       and holds it untracked while R1 owns it.
     - High
     - Requester rule 2 covers every invalidation, those of the snoop port
       and those that a home agent sends itself after a read for
       ownership or to downgrade an owner (Interface, section 7).
     - Models, ``HOME_SNOOP_RULE``, which fails on sharers tracked. The
       rule binds the home agents, so no testbench run can show it

7 Retry-counter ECO
===================

The change of release 1.2 (Plan, section 13) was reviewed in the same way
by a reviewer who had no part in it, with the Interface, the Plan, the RTL
patch, the constraints and the ECO scripts. The reviewer worked through
the count's timing, the write against a count, saturation, each reset
alone and a handover while the core reset asserts, the ring crossing into
the new registers, the new port paths at SS, and the sweep, boundary,
clock and chain steps of the ECO, and found no fault in the RTL, its
crossings or its timing. The faults found in the method are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ECO's sources name the testbench patch, which did not yet
       exist, so the patched sources could not be built and nothing
       simulated the counters against the Interface.
     - High
     - The testbench patch was written from the Interface by an engineer
       who wrote no RTL (``eco/bench.patch``).
     - The sign-off bench of the ECO level, on the patched RTL and on
       the ECO's final netlist (runs 032 and 033); the patched bench
       fails on release 1.1's RTL at the first ``ID`` read
   * - E2
     - The reset synchronizer's output was found in the database as the
       last net with a load outside the module. Two nets qualify there:
       the reset itself and the synchronizer's inverted stage, which
       feeds a chain buffer. With the other order the new registers'
       reset would be the inverted level, and the counters would never
       leave zero.
     - Medium
     - The cones take the output's net name from the released netlist,
       and the cells stage stops unless a cell of the module drives
       that net.
     - The ECO's equivalence with the patched netlist and RTL in the
       sign-off (runs 032 and 033)
   * - E3
     - The scan shift result on record came from an earlier ECO attempt
       (chains of 1,743, 1,781 and 1,742 flops), not from the final
       layout, whose chains hold 1,744, 1,779 and 1,743.
     - Low
     - The shift check runs on the ECO's final database in every
       release run.
     - ``make ECO=1 scan-shift-top`` in run 033

8 Spare cells and the FREEZE ECO
================================

The change of release 1.3 (Plan, section 13) was reviewed by a reviewer
who had no part in it, with the requirements, the Plan, the Interface's
register section and the ECO's map, and read-only access to the built
layouts. The reviewer checked the spare mix and the island counts, the
map's logic against the Interface cycle by cycle on 30,000 random
states of the touched registers (reset, the write against a count, the
edges that set and clear ``FREEZE``, bits 31 and 0 of the read data),
the spare flops on the chains and clock leaves, and the masks that the
route keeps, and found no fault in the logic. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - One INVx1 on island 14 drove the upright ``FREEZE`` to islands
       14, 00 and 05, 155 um of wire, and five pins saw up to 498 ps of
       slew against the library's 320 ps. The ECO's route stage did not
       look at limits, and the trial sign-off ran only the frozen and
       equivalence checks.
     - High
     - The island's INVx3 drives the net, and its BUFx4 drives the
       branch to island 05. The route stage now stops on any slew,
       capacitance or fanout over its limit.
     - ``eco_2_route.limits.rpt`` with no violation (run 035); the
       electrical check of the whole sign-off of the top after the ECO
   * - S2
     - ``eco/freeze/start.sha256``, which the start check reads, did
       not exist, so ``make signoff`` would stop at the ECO's start.
     - Medium
     - The sums of the base top's and the bank's final DEFs were
       committed once the base top was signed off whole.
     - ``make eco-start-check`` on a clean checkout (run 035)
   * - S3
     - The plan named no scan, reset or flat timing check for the top
       after the ECO, and neither equivalence (scan held off) nor the
       frozen check would see a chain broken by a map row.
     - Medium
     - ``make signoff`` already runs every own check with ``ECO=1`` on
       the top after the ECO, the spare check with the map among them.
       The plan now says so.
     - The own checks with ``ECO=1`` in run 035
   * - S4
     - The plan counted the spares used as 12 and a flop, and bit 31 as
       one AND-OR term, where it takes five cells.
     - Low
     - Corrected, with the map changed for S1 (13 spares).
     - Plan, section 13.3
   * - S5
     - The reach is a straight line between cell centres (the bank's
       farthest cell lies 29.7 um away, 37.7 um in x plus y), and the
       bank is placed for the same 30 um that it is checked against.
     - Low
     - The plan states the straight-line measure. The bank is left at
       30 um, since its final cells stay within it, and a later layout
       that moves past it fails the spare check.
     - ``make spare-check-bank`` in ``make checks`` (run 034)
   * - S6
     - The plan cited run 035, which had no record yet.
     - Low
     - Runs 034 and 035 are recorded.
     - ``runs/``

9 The 1 GHz grade
=================

The 1 GHz grade (Plan, section 15) was reviewed by a reviewer who had
no part in its flow, with the requirements, the Plan, the Interface, the
constraints, the grade's sign-off configurations and the make files, in
three lights: ordinary operation, limits and mode changes, and budgets.
The reviewer ran the locked testbench at 1.0 ns in the sign-off's
function checks (lock, design, bench 16 of 16, coverage and mutants
passed; 2.0 transfers a cycle, 10 cycles at the slice and 5 in the bank)
and found no fault in the function. The budgets were recomputed at
1.0 ns from the Plan's own figures (Plan, section 15.4). The faults
found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - ``make GRADE=1g handoff`` copied the grade's power and drop
       documents into the 900 MHz hand-off folder.
     - Medium
     - They go to the grade's own hand-off folder.
     - ``make GRADE=1g handoff`` in the grade's sign-off run
   * - G2
     - The latency and reset benches of the own checks ran at 1.111 ns
       whatever the grade.
     - Low
     - Both take the grade's period as ``+period_ns``.
     - ``BENCH NOTE ... period 1.000 ns`` in the grade's bank latency log
   * - G3
     - The top's early drop estimate, which gates the pin stage, used
       the 900 MHz powers.
     - Low
     - The grade scales them by 1.111 (0.630% of 1.9%).
     - ``make GRADE=1g ir-early-top``
   * - G4
     - With ``WDIR_GRADE`` unset the constraints fell back to 900 MHz
       without a word, and a 1 GHz stage rerun outside make would be
       timed at 900 MHz.
     - Medium
     - Each level's ``settings.sh`` carries the grade, the constraints
       stop where it is unset, and every sign-off configuration passes
       it.
     - A timer session that reads either constraint file without the
       variable stops with ``WDIR_GRADE is not set``
   * - G5
     - ``WDIR_GRADE`` on make's command line overrode the grade of the
       folder, so one folder could mix grades and flat timing could judge
       a 1 GHz layout at 1.111 ns.
     - Medium
     - make refuses it. ``TIME_GRADE=1g`` times a finished 900 MHz build
       by the 1 GHz constraints in ``flat-timing`` and ``path-classes``
       alone.
     - ``make WDIR_GRADE=1g sources`` stops
   * - G6
     - The grade's sign-off steps named ``lef-pins``, which no make file
       defined, and both grades wrote one folder of step logs.
     - Low
     - ``scripts/lef_pins.mk`` is included, and the step logs go to a
       folder per grade.
     - ``make GRADE=1g signoff``
   * - G7
     - The sign-off adds the SRAMs' power as the limits' fixed estimates
       at full rate, which stand for 900 MHz: at 1.0 ns it under-reads
       the SRAMs by 10% and the top grid's drop by about 0.15 of its
       0.25 points of margin.
     - Medium
     - The limits are locked and keep the estimates, so the sign-off's
       power and drop figures rest on them. The own drop maps scale the
       estimates by 1.111 for the grade and are judged against 3%.
       Release note, section 5 lists it.
     - ``make GRADE=1g ir-map``
   * - G8
     - Nothing judged the grade's port paths against its +10 ps setup
       target: flat timing judges paths between registers, and the
       sign-off's slack check asks only for no negative slack.
     - Medium
     - The grade's sign-off configurations hold goals of +10 ps setup
       and +8 ps hold.
     - The goals check of the grade's whole sign-off runs
   * - G9
     - Flat timing read release 1.3's bank 10.9 ps worse than the bank's
       own sign-off, so a bank closed at +10 ps alone could miss +10 ps
       flat.
     - Low
     - The grade's bank closes with margin, and flat timing judges the
       grade with both levels' final layouts.
     - ``make GRADE=1g flat-timing``
   * - G10
     - The documents gave only 900 MHz, and the integration notes said
       that the ring clock bounds the core reset, where 64 cycles of
       1.111 ns (71.1 ns) exceed 5 ring cycles (50 ns).
     - Low
     - Plan, section 15 gives the grade; the integration notes gain the
       grade's figures and the corrected sentence.
     - Plan, section 15; Integration Notes, section 5

10 The 8-way derivative
=======================

The 8-way derivative (release 1.5, levels ``wdir_bank_8w`` and
``wdir_slice_8w``) was reviewed by a reviewer who had no part in its flow.
The review covered ordinary operation at 8 ways, limits and mode changes,
and budgets. The reviewer read the Plan, the Interface, the derivative's
patch, limits and sign-off configurations, the make files at b2d60b2 (four
commits above release 1.4), and the RTL, reference model and testbench at
every ``WAYS``-sized structure. The reviewer also read the derivative's
first bank layout and the top's stages up to global route. The sign-off's
function checks ran on the derivative's patched sources with
``make GRADE=8w function-slice``. Lock, design, bench (16 of 16),
coverage (907 of 907 lines, 425 of 425 branches) and mutants (29 of 30,
control 20 of 20) passed in 10 min 42 s. Every run read ``WAYS 8`` from the
``ID`` register. The run measured 2.0 transfers a cycle over the steady
window from 5,394.3 to 7,618.3 ns, 10 cycles at the slice and 5 in the bank.

Several own checks were also run at 8 ways, into a scratch folder. The
bench invariants passed in all 12 runs, and the bank latency passed on the
RTL and on the final bank netlist (4 to 5 cycles in each bank, 3 in and 2
out). The reset check passed on the bank's RTL and netlist. Scan shift
passed (4 chains of 707 flops), the floorplan check passed (utilization
0.539, four entry SRAMs in two pairs) and the spare check passed (9
islands, share 1.53%). No fault was found in the function.

The 900 MHz and 1 GHz builds resolve every make setting exactly as at
release 1.4. The derivative's sign-off steps leave out the pin comparison
with release 1.3, which the bank's abstract fails by design in 371 places,
outline included. The outline, die, power, drop, bumps and timing were
recomputed by the Plan's methods. The bank's outline is 120.096 x 131.76 um,
set by the band that holds the replacement SRAM, not by the SRAM row. The
die is 265.302 x 276.48 um with 5 x 6 bumps. The slice takes about 96 mW,
and each bump carries 9.2 mA (11.5 mA at 1.25 times the peak).

No layout target was run, and the top's layout was still in progress. The
derivative's equivalence, flat timing, power, drop and both sign-off runs
were not checked. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The supply feed points in the slice's sign-off configuration
       (``signoff/wdir_slice_8w.toml``, ``[power]``) are release 1.3's, copied
       unchanged. They sit on the 12-way die's 7 x 6 bumps at
       y = 21.88 + 50 *j* um. Of the 135 points, 36 lie beyond the
       derivative's 265.302 um die width. None coincides with a feed point
       of the derivative's 5 x 6 bumps at y = 13.24 + 50 *j* um, as
       ``flow/top/bump_sources.py`` prints them from the derivative's power
       grid. The sign-off's power and drop runs would feed the mesh where
       it has no bumps, and the own drop map reads their result.
     - High
     - Both tables were replaced by the output of ``make GRADE=8w
       power-sources-top`` on the final top (48 points a rail on 15 bumps
       a rail). ``make feed-points`` compares a configuration's feed
       points with the final DEF's bumps, and fails on a shifted point
       (``make feed-points-bad``).
     - ``make feed-points`` in the own checks of every grade; the
       slice's sign-off ``ir`` check on the new points (run 044)
   * - D2
     - The derivative edited two scripts that the released grades share.
       ``flow/bank/floorplan.tcl`` changed its sum from 6f31ab21 to
       8d19bd98. ``flow/top/global_place.tcl`` changed from 171adb97 to
       71ae4073 and added the setting ``CHANNEL_BLOCKAGES``, which the
       tops' ``settings.sh`` files lack. The content stamps of
       ``wdir_bank``, ``wdir_bank_1g``, ``wdir_slice`` and
       ``wdir_slice_1g`` still hold the old sums. The next ``make`` at
       either grade therefore lays out both released banks again from the
       floorplan, and both released tops from global placement. At
       900 MHz this includes the base top under the metal-only ECO.
     - Medium
     - The new code leaves the released cores and placements unchanged
       on paper. Release 1.3's core is set by its SRAM row, and the
       blockages are ``0 0`` there. Both released grades were rebuilt to
       their final DEFs in folders of their own and compared with those
       signed off.
     - Run 043: scratch builds of the flow at b2d60b2 rebuilt the 1 GHz grade's
       final DEFs equal to release 1.4's, and the 900 MHz grade's bank, base
       top and top after the ECO equal to release 1.3's. ``eco:eco-start-check``
       in ``make signoff`` fails on any change to the rebuilt base.
   * - D3
     - The ``GRADE`` guard (``Makefile``, ``filter-out 1g 8w``) accepts a
       list. ``GRADE="8w 1g"`` builds a mixed configuration with
       ``WDIR_GRADE=1g``, a 1.0 ns period, four entry SRAMs in release 1.3's
       fixed core of 154.656 x 136.08 um, and configuration names
       ``wdir_bank_8w 1g``. make prints dozens of overridden recipes and
       ``jq`` errors but goes on.
     - Low
     - make refuses more than one word in ``GRADE``.
     - ``make grade-bad`` in ``make checks-bad``, which failed on the
       guard without that rule
   * - D4
     - The Plan has no section on the derivative. ``flow/top.mk``
       (``top_CHANNEL_BLOCKAGES``) and the Interface's new section 12 both
       cite Plan, section 16, which does not exist. The Plan's 12-way
       figures are wrong at 8 ways wherever they are carried over. The
       SRAMs are 24, not 32 (section 5), and 24,812 um2. The bank outline
       is 120.096 x 131.76 um, not 158.976 x 140.4, and is set by the
       band, not the row (section 8.2). The die is 265.302 x 276.48 um,
       not 343.06 x 293.76, with the spine at x = 120.636 to 144.666 um and
       the channel middle at y = 138.24 um (section 8.3). A bank takes
       about 20.6 mW, not 29.65 mW, and the slice about 96 mW, not 132.6
       (section 9.1). The bumps are 15 a rail, not 21, at 9.2 mA each
       (section 9.3). The bank chains hold 707 flops, not 845 or 852
       (section 11). The Integration Notes, sections 1, 8.2 and 9.4, still give
       343.06 x 293.76 um and 7 x 6 bumps.
     - Low
     - Plan, section 16 gives the derivative's outline, die, floorplan,
       power, bumps and budgets, and Integration Notes, section 13 its
       outline, bumps and chains beside release 1.3's.
     - Plan, section 16, from the figures of runs 043 and 044
   * - D5
     - The Interface, section 9.3 still gives the ``ID`` reset value with
       WW = 0x0C, and section 1 says 12 ways. The derivative reads
       0x57440803, and every bench run printed ``WAYS 8``. The bench
       accepts any even WW from 4 to 12, so it cannot catch the mismatch.
     - Low
     - Interface, sections 1 and 9.3 give both, and section 12 the
       derivative's ``ID`` after reset.
     - Interface, sections 1, 9.3 and 12

11 INJECT flips next to the bypass
==================================

The mend that keeps an ``INJECT`` flip through a run of bypassed
transactions (Plan, section 3.2) changes the bank's pipeline, so it was
reviewed by a reviewer who had no part in it. The reviewer read the
Interface, section 9.3, the Plan, section 3, and the bank's RTL with
``eco/inject/rtl.patch`` applied, and drove one bank with the patched RTL
from a bench of the review's own, checked against the reference model and,
at every idle point, against the expected content of every macro word in
use. 24 random runs of about 8,000 transactions each (12 and 8 ways, two
traffic modes, six seeds), with about 6,500 bypassed decisions, 770 to
1,430 injections, 130 to 410 kept flips applied and 430 to 600 replays in
each, ended without an error, and so did nine directed cases: runs that
change the other way of the word, another macro, nothing, or the same way;
sticky and double flips; an ``INJECT`` rewritten during a run; a replay of
another set in the next slot; victims; ``REINIT``; and a run of 16 bypassed
transactions at 12 ways. The RTL without the mend failed the same bench
(52 errors in the directed cases). Only the local side and bank 0 were
driven, the ``INJECT`` inputs were driven directly, and nothing was run at
gate level. No fault was found in the function. The faults found in the
Plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The Plan, section 3.2 said that each way keeps its flip as a valid
       bit and the two bit numbers. The RTL also keeps a double bit.
       Without it a kept single flip of ``INJECT`` with ``double`` 0,
       ``bit_a`` 40 and ``bit_b`` 17 would read as flips of bits 40 and 17.
     - Low
     - The Plan names the double bit.
     - Plan, section 3.2; the bench's ``inject_bypass`` test, single and
       double flips
   * - I2
     - The Plan did not say what a transaction of the run that changes the
       flipped way itself does, nor that a transaction that reads the
       macro starts a new kept flip when it makes one, nor where a replay
       clears them.
     - Low
     - The Plan states all three.
     - Plan, section 3.2; the review's directed cases
   * - I3
     - The Plan said that transaction *k*\ +2 needs no bypass, while in a
       run it takes the bypass from transaction *k*\ +1, and "the next
       read from the macro" could be read as any later read, which in a
       run does not see the flip.
     - Low
     - The Plan defines a run and says that the flip is first seen by the
       next transaction that takes the set from the macro.
     - Plan, section 3.2

