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
Plan). Every test and run named below is planned and has not run yet.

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
     - Message model with eviction and request on separate channels and
       the rule switched off, victims run with the backlog (both planned)
   * - O2
     - With ``lrsp_ready`` low in peak traffic, local responses fill the
       bank's single response buffer and the bank stops issuing. ``rreq``
       and ``rrsp`` stall behind the local home agent, and two slices whose
       home agents wait on each other's socket deadlock.
     - Medium
     - A response buffer and input credits for each side, and issue of the
       oldest transaction whose side has room (Plan, section 3.4).
     - Backpressure run with ``lrsp_ready`` low for 200 cycles, in which
       ``rrsp`` keeps delivering and the wait bound holds for ``rreq``
       (planned)
   * - O3
     - R misses on X and its grant waits behind a stalled ``lrsp``. Later
       misses in the set choose X as victim, and the invalidation reaches
       R before its grant. R ignores it and then installs X untracked.
     - Medium
     - Requester rule 2. An invalidation for a line with an outstanding
       request takes effect once that request's response has arrived
       (Interface, section 7).
     - Message model with the rule switched off, victims run with the
       requester model keeping the rule (both planned)
   * - O4
     - An ``lreq`` and an ``levict`` with ID 0x12 both return on ``lrsp``
       with nothing to tell them apart. A one-sided mix of local reads and
       evictions also runs at only one transaction a cycle.
     - Medium
     - The response carries its port beside side and ID (Interface,
       section 5). The rate needs no change, because each side has one
       response port by the port plan. The limit is stated (Interface,
       section 8.2), and the peak workload uses both response ports.
     - Collide run, checked by ID, side and port (planned)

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
     - Ecc run that flips a state bit of a valid entry, after which a miss
       to that set must correct and then hit or send the victim sequence.
       Pipeline model with the flip (both planned)
   * - L2
     - A stuck macro bit gives the same syndrome at every read after the
       write-back. The replay loops, and the bank and then every port stop.
     - High
     - The replay takes the next read slot, and the bypass gives it the
       corrected set. A stuck bit costs one replay for each access (Plan,
       section 3.3).
     - Ecc run with a sticky injection under random traffic and the
       wait-bound assertion on. Pipeline model with a persistent error
       (both planned)
   * - L3
     - The ring ports cannot refuse a byte. Bytes are lost during a ring
       reset and in the synchronizer cycles after it, and a release inside
       a packet makes the node parse a payload byte as a header.
     - High
     - Ready and valid held low during reset, and packet framing with
       first and last marks (Interface, sections 9.1 and 10.2, and S3).
     - Ring run with ``ring_rst_n`` asserted and released at every byte
       offset, resets run with a core reset alone during a ring write.
       Each packet must be refused or completed (both planned)
   * - L4
     - The core holds read data and raises the acknowledge, and ``rst_n``
       clears the holding register inside the ring side's capture window.
       The ring returns a metastable or zero value as valid.
     - High
     - The crossing's data registers have no reset, a reset changes only
       the request and acknowledge levels, and a pending request is served
       after the other side's reset, with repeatable reads and writes
       (Interface, sections 9.3 and 10.3).
     - Resets run sweeping ``rst_n`` over every ``clk`` cycle of a ring
       read's acknowledge and ``ring_rst_n`` over a ring write, and the
       crossing check at sign-off (both planned)
   * - L5
     - Two of four snoop words are taken, ``snp_ready`` drops and ``rst_n``
       asserts. The receiver joins the rest of the open sequence to a later
       one.
     - Medium
     - Every snoop word is complete in itself and carries its index and
       order number, and the receiver's view of a core reset alone is
       stated (Interface, sections 6.2 and 10.1).
     - Backpressure run with ``snp_ready`` low inside a sequence, resets
       run with a core reset alone and the receiver model checking the
       next sequence (both planned)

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
     - Early drop estimate of the top floorplan with the 36 bump sites as
       sources, then the sign-off IR check at each level (both planned)
   * - B2
     - The placeholder macro Liberty charges 1.345 pJ on each clock edge
       (2.4 mW at 900 MHz), and the SRAM estimates were added to it. The
       load rises to 170 to 200 mW, and no setting gives 1.5 mW for a
       256x32 or a 64x64.
     - High
     - Power runs read run-time copies of the macro Liberty without
       internal power, timing unchanged, and add the estimates to each
       instance (Plan, section 9.1).
     - The bank's power run, in which the macro power equals the estimates
       times the macro count, 17.5 mW (planned)
   * - B3
     - Back-to-back pairs at the bank's edge put one macro's pins on the
       partition boundary, and half of the 512 read bits cross a macro.
     - Medium
     - The four macros stand in one row as two face-to-face pairs, each
       around its own compare column, with the pairs back to back (Plan,
       section 8.2).
     - Bank floorplan and global route, and the CI floorplan check that
       every macro's pin edge faces logic inside the core (both planned)
   * - B4
     - With bank pins at mid-edge, merges at the spine ends and staging
       slots beside the queue macros, 700 to 1,090 wires cross the spine
       beside the crossbar, against about 1,060 usable tracks.
     - Medium
     - Bank pins in the half of the spine edge nearest the channel, and
       the crossbar, staging slots, arbiters and merges at the spine's
       middle. Only the port buses run along the spine (Plan, sections 8.1
       and 8.3).
     - Top global route with the bank abstracts, reading overflow on M3,
       M5 and M7 along the spine (planned)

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
     - Message model, which must fail with the table switched off, and the
       victims run (both planned)
   * - S2
     - A read for ownership that hits leaves nobody the task of
       invalidating the other sharers.
     - High
     - Every hit response returns the entry's previous sharer count,
       pointers, overflow and owned flag. The home agent invalidates those
       sharers before the write proceeds (Interface, section 5).
     - Collide and victims runs (both planned)
   * - S3
     - A ring node leaving reset cannot tell whether it is inside a packet.
       It either loses the first request or decodes payload as a header.
     - Medium
     - ``ring_in_first`` and ``ring_out_first`` mark the first byte. A node
       starts only on a first byte, and a first byte inside an unfinished
       packet discards that packet (Interface, section 9.1).
     - Ring and resets runs (both planned)
   * - S4
     - A double-bit error drops a tracked line, and a later request for it
       is granted with no error report.
     - High
     - The way is written back LOST. Every miss in a set with a LOST way
       returns ``sharers_unknown`` until the bank is flushed and
       re-initialized through ``REINIT`` (Interface, section 4.5).
     - Ecc run (planned)
   * - S5
     - Asynchronous reset assertion reaches synchronously reset flops at
       different edges, and a transfer into logic that is still running
       can be corrupted.
     - High
     - Assertion and release both pass through the synchronizer, and the
       minimum reset length includes it (Interface, section 10, and Plan,
       section 6.2).
     - Resets run and the crossing check at sign-off (both planned)
