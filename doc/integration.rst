======================================
Wallisite-DIR Integration Notes
======================================

1 The slice in the chip
=======================

Wallisite-DIR is one of the eight directory slices of a socket. It records
the sharers of the lines that its home agent serves and decides every
request and eviction that reaches it. Ports, word formats and registers are
specified in Wallisite-DIR Slice Interface (cited as Interface), and the
design in Wallisite-DIR Slice Plan (cited as Plan). The slice connects to
the partners below, each with the sections of the Interface that specify
its ports.

======================== ========================================== ======== ===============
Partner                  Ports                                      Edge     Sections
======================== ========================================== ======== ===============
Local home agent         ``lreq``, ``levict``, ``lrsp``             south    3, 5, 7
Link layer               ``rreq``, ``revict``, ``rrsp``             north    3, 5, 7
Snoop receiver           ``snp``, ``snp_ack``                       north    6
Register ring            ``ring_in``, ``ring_out``                  west     9
Core clock and reset     ``clk``, ``rst_n``                         south    10
Ring clock and reset     ``ring_clk``, ``ring_rst_n``               west     10
Test controller          ``scan_en``, ``test_mode``, ``scan_in``,   east     11
                         ``scan_out``
Supply                   VDD and VSS bumps                          top      none
======================== ========================================== ======== ===============

The slice is a hard block of 343.06 x 293.76 um (Plan, section 8.3), an
area of 100,777.9 um2 that the sign-off of run 047 held to the
specification's outline of at most 100,778 um2. Each bank is 158.976 x
140.4 um (22,320.2 um2, at most 22,321 um2). The slice is delivered as the
views of section 9. The 8-way derivative is a smaller block of its own
(section 13).

2 Home agents
=============

2.1 Requests
------------

The local home agent and the remote socket's home agent send requests and
evictions in the word of Interface, section 3. Every request must carry
this slice's select value in line-address bits 12:10, because the slice
neither stores nor checks them.

A transaction ID must not be reused on one port while a transfer with that
ID is outstanding on the same port. Responses from different banks return
in a free order (Interface, section 8.1), so two outstanding transfers with
one ID on one port cannot be told apart. The same ID may be used at once on
the request and eviction ports and on both sides, because the response
carries its side and port.

In traffic without victims, while its response port stays ready, a
transfer is answered within the wait bound of Interface, section 8.2. With
victims no bound is given, because the snoop receiver's pace then sets the
wait, and none holds during a re-initialization (section 2.3).

2.2 Requester rules
-------------------

Every home agent must keep requester rules 1 and 2 of Interface, section 7,
on behalf of its requesters. Before a requester requests a line that it has
evicted, the home agent waits for the response to that eviction
(``EVICT_HIT`` or ``EVICT_MISS``). An invalidation for a line on which the
requester has a request outstanding is held until that request's response
arrives, whatever its outcome, and is then applied. This holds for every
invalidation, both those of the snoop port and those that a home agent
sends itself after a read for ownership or to downgrade an owner. The
protocol model fails on an untracked holder when the home agent's own
invalidations are not held (Wallisite-DIR Design Review, case V2). The
acknowledge of a victim sequence must not wait for such a grant, because a
request for a pending victim is answered ``RETRY`` until the acknowledge
arrives.

2.3 Outcomes
------------

The home agent must act on each outcome as below.

================== ==========================================================
Outcome            Action of the home agent
================== ==========================================================
``GRANT_NEW``      Give the line to the requester. No other requester is
                   tracked for it.
``GRANT_HIT``      For a read, give a shared copy. Where ``prev_owned`` is
                   set, the previous owner (``prev_ptr`` pointer 0) is
                   downgraded first and stays a sharer. For a read for
                   ownership, invalidate every sharer in ``prev_ptr`` other
                   than the requester, or every requester where
                   ``prev_overflow`` is set, before the write proceeds.
``UNTRACKED``      Serve the request without tracking.
``RETRY``          Send the same request again later. Nothing was changed.
``EVICT_HIT``      The eviction is complete.
``EVICT_MISS``     The eviction is complete. The line was not tracked.
``ILLEGAL``        Nothing was changed. The sender used a reserved opcode.
================== ==========================================================

``RETRY`` answers a request for a line whose victim sequence is still
pending, or a miss that needs a victim while the bank's pending table is
full. It ends when the snoop receiver acknowledges a sequence of that bank.
A retried request takes a bank slot like any other, so the home agent
should wait a few cycles before it sends the request again.

From release 1.2 the slice counts the ``RETRY`` responses that it hands
over on each response port, for tuning that wait, and from release 1.3
``FREEZE`` stops both counts at once, so that software can read the two
counters of one window. The registers are listed below (Interface,
section 9.3). Software tells the releases apart by the revision byte of
``ID``, and must not read the counters of a release before 1.2, which
answers status 1 at their addresses.

======= ================ ====== ==============================================
Address Register         Access Content
======= ================ ====== ==============================================
0x00    ``ID``           R      0x57440C03 from release 1.3 (0x57440C02 in
                                release 1.2, 0x57440C01 before)
0x34    ``RETRY_LOCAL``  RW     Bits 15:0, ``RETRY`` responses on ``lrsp``,
                                saturating at 0xFFFF, cleared by the core
                                reset. Bit 31, ``FREEZE``: while 1 neither
                                counter counts. Cleared by the core reset
                                only
0x38    ``RETRY_REMOTE`` RW     Bits 15:0, the same on ``rrsp``
======= ================ ====== ==============================================

A count appears one cycle after its handover. To measure a window,
software writes both counters to zero, waits, sets ``FREEZE`` and reads
both counters, which then hold still. A write to ``RETRY_LOCAL`` sets its
count and ``FREEZE`` together, so the write that sets ``FREEZE`` carries
the local count read just before it, and the counts that fall between
that read and the write are lost. A count that falls on the edge of a
write to its counter is lost as well.

Where a response has ``sharers_unknown`` set, the line may be held by any
requester. The home agent must recall it from every requester by broadcast
before the grant is used. ``ecc_uncorrectable`` reports that a way of the
set became LOST. The LOST ways of a bank are cleared only by flushing the
lines of that bank and then writing the bank's bit of ``REINIT``
(Interface, sections 4.5 and 9.3). During the re-initialization the bank
holds its transfers, and the other banks keep running. A port whose queue
holds a transfer for that bank waits as well, so with traffic spread over
the banks the slice pauses for the re-initialization.

2.4 Core reset
--------------

A core reset alone loses every outstanding transfer and all directory
state. No response will come for a transfer accepted before the reset, and
after it every set is INVALID. Before the home agents rely on the directory
again, they must bring every copy of a line of this slice to a state that
needs no tracking, for example by a flush. The chip's reset controller must
tell the home agents and the snoop receiver of each core reset, because the
ports alone do not show it once the slice is ready again.

3 Link layer
============

The remote socket's requests and evictions enter on ``rreq`` and ``revict``
and are answered on ``rrsp``. The remote home agent keeps the rules of
section 2. The link layer must take ``rrsp`` words without waiting for
``rreq`` or ``revict`` to accept a word, because a response path that waits
on a request path can deadlock across the two sockets. A stalled ``rrsp``
holds only the remote side of the slice, and local traffic goes on (Plan,
section 3.4). A stream on one side alone is limited to one transfer a cycle
by its response port.

4 Snoop receiver
================

The snoop receiver takes the victim sequences on ``snp`` and returns one
acknowledge for each on ``snp_ack_valid`` and ``snp_ack_data``. It must take
words and return acknowledges without waiting on any port of this slice
(Interface, section 6.3). A receiver that waits stops the banks, which do
not issue while their snoop buffers lack room for a whole sequence, and it
prolongs every ``RETRY`` on a pending victim.

Each snoop word is complete in itself. The receiver inserts its own slice
number into line-address bits 12:10 and invalidates the line at the target
requester, or at every requester where ``broadcast`` is set. It returns the
acknowledge once every invalidation of the sequence has been delivered to
its targets, with the bank, slot and order of the sequence's words. It must
not wait for the targets' outstanding grants, which requester rule 2 lets
them hold the invalidation behind. The slice takes one
acknowledge in every cycle. Sequences never interleave on the port, and
``snp_last`` marks the end of each. With full pointer lists the port carries
about one sequence in 11 cycles (first estimate, Plan, section 4.1).

At a core reset an open sequence ends without its last word, and the next
sequence starts at index 0 with a new order number. The receiver may finish
or drop the invalidations of the unfinished sequence, because all directory
state is lost at the reset. Once the core reset has ended, it must not
return an acknowledge for a sequence that it received before the reset. The
bank, slot and order of such a sequence can equal those of a new one, and
the acknowledge would then free the new one before its invalidations have
taken effect.

5 Clocks and resets
===================

The slice needs the clocks and resets below. The minimum reset lengths are
given in Interface, section 10, and derived in Plan, section 6.2.

============== ============ ================================================
Input          Edge         Requirement
============== ============ ================================================
``clk``        south        900 MHz in functional mode, 10 ns in scan shift
``ring_clk``   west         Up to 100 MHz and asynchronous to ``clk``,
                            10 ns in scan shift
``rst_n``      south        Asynchronous, active low, minimum length of
                            Interface, section 10.1
``ring_rst_n`` west         Asynchronous, active low, minimum length of
                            Interface, section 10.2
============== ============ ================================================

The reset lengths and what follows each release are listed below, from
Interface, section 10.

============== ================================ ==================================
Reset          Minimum length                   After release
============== ================================ ==================================
``rst_n``      64 ``clk`` cycles and 5          Each bank writes its 256 sets
               ``ring_clk`` cycles, whichever   INVALID in 260 cycles, and every
               is longer                        ready output of the ``clk`` domain
                                                stays low until all four are done
``ring_rst_n`` 8 ``ring_clk`` cycles            ``ring_in_ready`` and
                                                ``ring_out_valid`` rise at the
                                                second ``ring_clk`` edge
============== ================================ ==================================

The two resets may be asserted and released in any order and may overlap
in any way, so the chip needs no sequence between them. At 900 MHz and
100 MHz the core reset's bound is set by the core clock (64 cycles of
1.111 ns, 71.1 ns, against 5 cycles of 10 ns), and in the 1 GHz grade
too (64 ns). In functional mode ``scan_en`` and
``test_mode`` must be held at 0.

The slice builds its own clock tree, and the banks' registers and the
top's are clocked together (Plan, section 14). In flat timing of the
routed slice (run 047), midway between early and late:

=================================== ============ ============
Mean ``clk`` arrival after the pin  SS           FF
=================================== ============ ============
Top's registers (5,313)             385.5 ps     234.3 ps
Top's port registers (523)          386.9 ps     237.5 ps
Banks' registers (14,440)           389.7 ps     231.6 ps
Of which at the banks' ``clk`` pins 178.3 ps     107.3 ps
All registers                       388.6 ps     232.4 ps
=================================== ============ ============

The registers of each group spread by 2 to 4 ps (standard deviation).
The chip's tree must deliver ``clk`` to the pin early by the mean
arrival at the registers, so that the slice's registers and the
partners' are clocked together. The slice's Liberty views carry that
insertion in their clock tree tables (section 9.5).

6 Port timing
=============

The port budgets, drivers and loads are given in Interface, section 2.2.
They count from the mean clock arrival at the slice's port registers. Every
functional port has a register next to its pin, so the slice meets its part
of each budget inside the block, and the partner must meet the outside
delay. The port registers of each group lie within 30 ps of the mean clock
arrival, and the slice meets hold with zero outside delay at every port.
In functional mode ``rst_n`` and ``ring_rst_n`` are bounded to one core
period by ``set_max_delay -ignore_clock_latency``, without hold check, and
the chip must apply that bound from the delivered SDC (section 9.5). In
scan shift, where the reset synchronizers are bypassed, they are timed as
ordinary inputs.

The slack that the slice leaves at each interface is listed below, for
paths from the input ports to their registers and from the registers to
the output ports, on the final layout of run 047 (``make
port-timing``, the routed top with the banks' timing views and the
top's sign-off parasitics). The budgets are those of Interface, section
2.2, so the partner may use the whole budget, and the slack is the
slice's margin inside it. The worst setup here, +117.5 ps into
``rreq``, lies 2.2 ps below the top's sign-off setup of that run
(+119.7 ps, at ``rreq_valid``), and the worst hold, +16.5 ps into
``snp``, lies 2.3 ps above the top's sign-off hold (+14.1 ps, between
two registers of ``u_local_merge``). Flat timing, which counts the
budgets from the mean over all of the slice's registers, banks
included, reads +15.2 ps of hold at FF from the input ports (Plan,
section 14.3).

============ ====== ============ ============== ============ ============== ============
Interface    Way    Budget func  Setup SS func  Hold FF func Setup SS shift Hold FF shift
============ ====== ============ ============== ============ ============== ============
``lreq``     in     450 ps       189.3 ps       19.8 ps      6,528 ps       19.8 ps
``lreq``     out    450 ps       183.8 ps       76.5 ps      3,403 ps       76.5 ps
``levict``   in     450 ps       182.2 ps       18.0 ps      6,521 ps       18.0 ps
``levict``   out    450 ps       187.0 ps       74.2 ps      3,407 ps       74.2 ps
``lrsp``     in     450 ps       303.4 ps       18.4 ps      6,642 ps       18.4 ps
``lrsp``     out    450 ps       247.9 ps       64.2 ps      3,483 ps       64.2 ps
``rreq``     in     560 ps       117.5 ps       22.3 ps      6,567 ps       22.3 ps
``rreq``     out    560 ps       181.5 ps       77.7 ps      3,527 ps       77.7 ps
``revict``   in     560 ps       163.5 ps       20.4 ps      6,612 ps       20.4 ps
``revict``   out    560 ps       182.5 ps       77.1 ps      3,528 ps       77.1 ps
``rrsp``     in     560 ps       167.8 ps       18.6 ps      6,617 ps       18.6 ps
``rrsp``     out    560 ps       169.6 ps       68.6 ps      3,527 ps       68.6 ps
``snp``      in     560 ps       173.9 ps       16.5 ps      6,623 ps       16.5 ps
``snp``      out    560 ps       206.7 ps       45.0 ps      3,552 ps       45.0 ps
``ring``     in     4 ns         990.1 ps       27.6 ps      3,574 ps       23.0 ps
``ring``     out    4 ns         5,554 ps       75.6 ps      3,574 ps       75.6 ps
============ ====== ============ ============== ============ ============== ============

In scan shift every port has a budget of 3 ns at a 10 ns clock. The
hold figures are the same in both modes for the ``clk`` ports, because
hold does not depend on the period. The ring inputs' differs, since
``ring_rst_n``, one of them, has a hold check in scan shift alone.

The pins lie on the edges below, near the spine or in the channel of their
edge (Plan, section 8.4). The exact positions are those of the final DEF
of section 9.

======== ================================================= ================
Edge     Pins                                              Layers
======== ================================================= ================
South    Local ports, ``clk``, ``rst_n``                   M5, M7
North    Remote ports, snoop ports                         M5, M7
West     Ring ports, ``ring_clk``, ``ring_rst_n``          M4
East     Test ports                                        M4
======== ================================================= ================

7 Scan
======

The slice has full scan with 20 chains, assigned as in Interface, section
11, with all scan ports on the east edge. In scan shift ``scan_en`` and
``test_mode`` are held at 1, both clocks run at 10 ns, and every port has a
3 ns budget. ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
and ``ring_rst_n`` act directly in test. The SRAMs are not scanned.

Each chain stays within one level and one clock domain. The chains of
the final netlists are listed below, as the scan shift check traced and
shifted them (run 047). They include the spare flops, two in each island
(section 11). A chain marked inverted delivers the complement of the
pattern at ``scan_out``.

========= ====================== ========= ==================
Chains    Level and clock        Flops     Output
========= ====================== ========= ==================
0 to 15   Banks (4b to 4b+3 in   901, 901, inverted, inverted,
          bank b), ``clk``       901, 900  inverted, true
16        Top, ``clk``           1,770     true
17        Top, ``clk``           1,770     true
18        Top, ``clk``           1,769     inverted
19        Top, ``ring_clk``      117       inverted
========= ====================== ========= ==================

The order of every chain is read from the hand-off netlists. The ASAP7 scan
flops have only an inverted output, so the data is inverted along parts of
each chain, and the pattern generator must take the inversions from the
netlist.

8 Power and bumps
=================

8.1 Supply
----------

The slice has one supply, VDD and VSS, with no power domains. Supply enters
only at the slice's bumps. The slice's mesh on M8 and M9 joins the bumps to
the grids of the top and the banks. The chip connects only its bumps over
the slice on M8 and M9.

8.2 Bump sites
--------------

The bumps form a 7 x 6 array on a 50 um pitch, centered on the die, with
the rails alternating in both directions (Plan, section 9.3). The sites
are listed below from the slice's lower-left corner. The chip's bump grid
must fall on these sites.

========= ======== ======== ======== ======== ======== ======== ========
y (um)    x 21.53  x 71.53  x 121.53 x 171.53 x 221.53 x 271.53 x 321.53
========= ======== ======== ======== ======== ======== ======== ========
271.88    VSS      VDD      VSS      VDD      VSS      VDD      VSS
221.88    VDD      VSS      VDD      VSS      VDD      VSS      VDD
171.88    VSS      VDD      VSS      VDD      VSS      VDD      VSS
121.88    VDD      VSS      VDD      VSS      VDD      VSS      VDD
71.88     VSS      VDD      VSS      VDD      VSS      VDD      VSS
21.88     VDD      VSS      VDD      VSS      VDD      VSS      VDD
========= ======== ======== ======== ======== ======== ======== ========

Each bump feeds the mesh over its whole pad. The drop analysis
takes a square pad of 16 um until the chip gives its pad size.

8.3 Power, current and drop
---------------------------

The figures below were measured on the final layouts of run 047. They
rest on the SRAMs' typical-only placeholder views and on the
specification's estimates of SRAM power, so every figure is an estimate.
The peak power of each partition and macro is given first.

.. include:: power_table.rst

The specification limits the static drop to 3% on each rail at 1.25 times
the peak power, at the top and in every bank instance, counted from the
bump. Any drop in the package and the bumps comes on top of it and is the
chip's. The drop is given in percent of 0.70 V, the typical supply, at
which the sign-off power and drop checks compute the current and judge
the drop and at which Plan, section 9.2, shares the limit between the
levels. The specification's SS corner at 0.63 V is the supply that
timing is signed off at, which already allows for the drop. Taken as a
share of 0.63 V instead, every percentage below would be 1.11 times
larger.

.. include:: ir_drop_table.rst

The maps below show each rail at 1.25 times the peak, from white at no
drop to red at the rail's largest sum in the first table. A bank's cells
carry the top's drop at that bank added to their own. Grey areas hold no
supply pin, such as the SRAM macros.

.. image:: images/ir_vdd.png
   :width: 400
   :alt: Static drop of VDD over the slice at 1.25 times the peak power

.. image:: images/ir_vss.png
   :width: 400
   :alt: Static drop of VSS over the slice at 1.25 times the peak power

8.4 Reserved tracks
-------------------

On M7 one track in three is kept free over the whole slice for the chip's
mesh wires. The slice's layout leaves these tracks free of its own wires
and straps. The chip's wires that cross the slice must use only these
tracks, and no other layer up to M7.

9 Hand-off views
================

9.1 Building
------------

``make handoff`` builds the views of both levels from the final
databases, one folder a level, and make rebuilds whatever is out of
date first. The slice's views are written to ``build/handoff/wdir_slice/``
by ``make views-top``. The bank's views are written by ``make
handoff-bank`` into the bank's own build folders and copied to
``build/handoff/wdir_bank/`` by ``make handoff-views-bank``. None of
these files is kept in the repository.

9.2 Views of the slice
----------------------

The table below lists the slice's views in ``build/handoff/wdir_slice/``.
Each is written by ``make views-top``.

=========== =============================== ==================================
View        File                            Contents
=========== =============================== ==================================
GDS         ``wdir_slice.gds``              The slice with the four banks'
                                            GDS merged, the SRAMs and queue
                                            macros as empty cells (``make
                                            gds-top``)
DEF         ``wdir_slice.def``              The routed top with the banks as
                                            blocks
LEF         ``wdir_slice.lef``              Abstract for placement in R0,
                                            described in section 9.4
Liberty     ``wdir_slice.slow.lib``,        Functional mode, one corner each,
            ``wdir_slice.typical.lib``,     written flat from the routed
            ``wdir_slice.fast.lib``         slice and banks, section 9.5
Liberty,    ``wdir_slice.shift.slow.lib``,  Scan shift mode, SS and FF,
shift       ``wdir_slice.shift.fast.lib``   section 9.5
SPEF        ``wdir_slice.slow.spef``,       The routed top, extracted with
            ``wdir_slice.fast.spef``        the platform's rules, the banks
                                            as blocks
Netlist     ``wdir_slice.v``                The top with scan and the banks
                                            as instances, fillers left out,
                                            from the same database as the
                                            SPEF
SDC         ``wdir_slice.func.sdc``,        The constraints of each mode
            ``wdir_slice.shift.sdc``        with the port budgets, section
                                            9.6
=========== =============================== ==================================

The platform's extraction rules hold one RC model, so the slow and fast
SPEF carry the same values, and the typical Liberty view is written
with the slow SPEF. The SPEF takes each layer's resistance from the
technology LEF, as flat timing does. Up to release 1.0 it was extracted
after the platform's wire estimates had been loaded, which overwrite
the layers' resistance, and it held 44% less wire resistance (run 028). The netlist is the layout's own, which the sign-off
reads with the final DEF. The synthesized netlist has no scan.

9.3 Views of the bank
---------------------

The bank's views in ``build/handoff/wdir_bank/`` are listed below.
``make handoff-bank`` writes them, and ``make handoff-views-bank``
copies them from ``build/wdir_bank/views/`` (LEF, Liberty, SDC) and
``build/wdir_bank/final/`` (the rest).

=========== =============================== ==================================
View        File                            Contents
=========== =============================== ==================================
GDS         ``wdir_bank.gds``               The bank, with the SRAMs as empty
                                            cells
DEF         ``wdir_bank.def``               The routed bank
LEF         ``wdir_bank.lef``               Outline, pins and obstructions up
                                            to M6, one abstract for all four
                                            orientations
Liberty     ``wdir_bank.slow.lib``,         One corner each, written from the
            ``wdir_bank.typical.lib``,      final database and its SPEF
            ``wdir_bank.fast.lib``
SPEF        ``wdir_bank.spef``              Parasitics of the routed bank
Netlist     ``wdir_bank.v``                 The bank with scan, fillers left
                                            out
SDC         ``wdir_bank.func.sdc``,         The constraints of each mode,
            ``wdir_bank.shift.sdc``         resolved as the slice's are
=========== =============================== ==================================

The bank's Liberty views and abstract are those that the slice's flow
reads. Its SDC files are written like the slice's (section 9.6): the
source file is read on the routed bank with its SPEF in each mode and
written back with each port budget as a plain delay from the port
register nearest the mean clock arrival, so they need neither the mode
switch nor the sign-off command's procedures.

9.4 Abstract of the slice
-------------------------

The abstract has the outline of the final DEF (343.062 x 293.76 um)
and every signal pin on its edge. The pins are on M5 and M7 on the
south and north edges and on M4 on the west and east edges. VDD and
VSS are pins on M9, one port at each of the 42 bump sites of section
8.2, drawn over the M9 straps under the 16 um pad.

Obstructions cover the whole outline on M1 to M6, M8 and M9. On M7 they
are strips between the reserved tracks of section 8.4, with a design
rule width of 0.032 um, so that each of the 1,787 reserved tracks
(x = 0.016 + 0.192 k um from the slice's origin) is left open for a
0.032 um wire at the minimum spacing. The abstract gives no symmetry,
because a mirrored slice would move its reserved tracks off the chip's
grid and its port edges.

9.5 Timing views of the slice
-----------------------------

The Liberty views hold the port arcs of one mode at one corner: setup
and hold at every input against ``clk`` or ``ring_clk``,
clock-to-output at every output, and in shift mode the through arcs from
the reset ports, which ``test_mode`` routes straight to the registers'
resets. Functional mode holds ``scan_en`` and ``test_mode`` at 0 and
shift mode at 1, so these two ports carry no arc in either view, and
the chip must hold them as the constraints do. Each view is written in
a session of its own, from the slice's routed netlist and SPEF with the
four banks as their routed netlists and SPEF, under the constraints
without ``set_driving_cell``. The SRAM and queue paths rest on the
platform's typical-only views, so every arc that crosses them is an
estimate.

The view writer derates the setup and hold checks but writes the
clock-to-output, through and clock tree delays without the derates of
the constraints. Each late table is therefore scaled by 1.05 and each
early one by 0.95 after writing, and every arc is moved 1 ps further to
the safe side, for the tables' interpolation between their slew and
load points. The reset ports ``rst_n`` and ``ring_rst_n`` are bounded in
functional mode by ``set_max_delay -ignore_clock_latency``, which a
Liberty arc cannot state; their setup arcs are raised to that bound's
own figure (data delay and the synchronizer's setup time), and the chip
must also apply the bound from the delivered SDC.

The views are read with propagated clocks at ``clk`` and ``ring_clk``,
as their header says. Their arcs count from those pins and contain the
slice's own clock tree, whose insertion the clock pins carry as
``min_clock_tree_path`` and ``max_clock_tree_path`` (328 and 412 ps at
SS for ``clk``, run 047). With an ideal clock OpenSTA takes the clock to
reach the slice's registers at the ideal edge, as it does the chip's
own registers, and therefore moves every arc by that insertion once
more: a setup check at SS by 328 ps and a hold check by 412 ps (run
047). That reading is right only for a chip whose own tree will
deliver the clock to the slice's pins earlier by exactly that
insertion. A chip timed before its own tree should read the views with
propagated clocks and the planned arrival at the slice's pins.

``make handoff-arcs`` compares every port figure of the SS and FF views
of both modes with flat timing of the routed slice under the same
constraints, without uncertainty and without drivers, and fails on any
figure that is optimistic or more than 10 ps pessimistic. In run 047
all 4,368 figures lay between 0.9 and 6.6 ps on the safe side. The
table below gives, for the functional views, the figure of each
interface with the least margin.

=========== ==================== ======== ==================== ========
Interface   SS, least margin     ps       FF, least margin     ps
=========== ==================== ======== ==================== ========
lreq        ``lreq_data[16]``    +0.9     ``lreq_data[12]``    +0.9
            setup                         hold
levict      ``levict_data[32]``  +0.9     ``levict_data[0]``   +0.9
            setup                         hold
lrsp        ``lrsp_ready`` setup +1.0     ``lrsp_ready`` setup +1.0
rreq        ``rreq_data[27]``    +0.9     ``rreq_data[27]``    +0.9
            setup                         setup
revict      ``revict_data[0]``   +1.0     ``revict_data[2]``   +0.9
            setup                         hold
rrsp        ``rrsp_ready`` setup +1.0     ``rrsp_ready`` setup +1.0
snp         ``snp_ack_data[4]``  +0.9     ``snp_ack_data[0]``  +0.9
            setup                         setup
ring        ``ring_in_data[0]``  +1.0     ``ring_in_data[0]``  +1.0
            setup                         setup
scan        ``scan_in[0]`` setup +1.0     ``scan_in[5]`` setup +0.9
reset       ``rst_n`` setup      +1.0     ``rst_n`` setup      +1.0
=========== ==================== ======== ==================== ========

The shift views give the same least margins, and their largest margin
is 6.6 ps (``rreq_valid`` hold at SS).

9.6 Constraints
---------------

The source of both modes is ``constraints/wdir_slice.sdc`` for the
slice and ``constraints/wdir_bank.sdc`` for the bank. Each selects the
mode by ``SIGNOFF_MODE`` and places the port budgets at the mean clock
arrival at the port registers through the sign-off command's
``/opt/signoff/sdc.tcl``. The delivered files are the source read on
the routed level with its tree and SPEF, in each mode, and written back
by the layout tool. Each budget then stands as a plain delay with a
``-reference_pin`` at the port register nearest the mean, so the
delivered files need neither the mode switch nor the sign-off command.
They keep the drivers and loads of Interface, section 2.2, the derates,
the case analysis of the mode, the crossing and reset bounds and
propagated clocks. The drivers name their cell without a library, so
that the files read at every corner. In the bank's files the derates
of cells and nets, given apart in the source, are written as one pair
of the same values, and each port has a line of its own.

9.7 Loading the views
---------------------

``make handoff-check`` loads every view of both levels in the tools
that a chip team would load it in, and fails when one of them does not
load. The steps are listed below.

=================================== ============ ===============================
Step                                Tool         Check
=================================== ============ ===============================
Abstract read, placed in a scratch  Layout tool  Outline, pins on edges, supply
design, supply pins joined                       ports at the bump sites, open
                                                 M7 tracks against the track
                                                 grid, other layers closed
Netlist of each level with the      OpenSTA      Every loaded net annotated,
SPEF and the SDC of each mode, SS                every port constrained, worst
and FF                                           setup at SS and hold at FF
                                                 found and met
Each Liberty view of the slice as a OpenSTA      Setup and hold at the inputs
cell, clocks propagated                          and clock-to-output at the
                                                 outputs of every interface
=================================== ============ ===============================

Each SDC is read in a mount namespace in which an empty file system
covers the sign-off command's folder, and the timer refuses ``source``
and any file read outside the folder that holds the SDC, so that a
delivered SDC that reaches beyond the hand-off fails.

``make handoff-route`` places the abstract in a scratch chip, puts one
net on each of the 1,787 reserved M7 tracks from beyond the slice's
south edge to beyond its north edge, and routes them with M7 the only
layer allowed over the slice. In run 047 the router routed all 1,787
nets, each straight across on its own track, with no violation.
``make handoff-arcs`` makes the comparison of section 9.5.

``make handoff-check-bad``, ``make handoff-route-bad`` and ``make
handoff-arcs-bad`` run the same checks on damaged copies, each of which
must fail: the abstract without its M7 strips, a Liberty view cut short,
SPEF short of one net, the bank SDC of release 1.0 that sources the
sign-off command's procedures, resolved bank SDCs that read a file
outside the hand-off or leave one input open, the constraints read with
the sign-off command's folder in reach, the abstract with one reserved
track closed, and a Liberty view whose ``lrsp_valid`` arcs are 20 ps
fast.

9.8 Drop maps and power
-----------------------

``make handoff`` also writes the table of peak power by partition and
macro (``make power-table``) and the drop table and maps of both rails at
1.25 times the peak (``make ir-maps``), which section 8.3 shows, and
copies them beside the slice's views. Both read the sign-off power
reports of both levels (``report.json`` and ``power/`` in
``build/signoff/``), so they follow ``make signoff``, which ends with
them. The drop scales with the current, so the maps are solved at 1.25
times each instance's measured power, and a bank's cells carry the top's
drop at that bank added to their own.

10 Estimates
============

The figures below rest on models or assumptions that the chip team
should know, with the reason for each.

=================================== ===========================================
Figure                              Why it is an estimate
=================================== ===========================================
SRAM and queue macro timing         The platform's SRAM and register-file
                                    views are typical-only placeholders, used
                                    at every corner with a 10% derate, twice
                                    that of the cells (Plan, sections 5 and
                                    10.3)
SRAM and queue macro power          The specification's estimates at full
                                    rate (4.0 mW a 256x128, 1.5 mW a 256x32
                                    or 64x64), added to the placeholders'
                                    leakage and output switching
Static drop                         Rests on the power above, on a square pad
                                    of 16 um at each bump, and on a drop of
                                    zero in the package and the bumps
=================================== ===========================================

Two solvers give different drops at the top. The sign-off drop check,
which feeds the top at one point of each strap under a bump, reads the
worst sum at 2.48% of 0.70 V on VSS, and the maps of section 8.3, which
feed each bump's whole pad, read 1.06% (VSS at ``u_bank0`` and
``u_bank1``). The sign-off figure is the one held against the limit.

11 Spare cells
==============

Both levels carry spare islands for later metal-only ECOs (Plan, section
13.2). Every spare is named ``spare_II_KIND_N`` after its island ``II``,
its cell kind and its index, and every tie cell ``spare_II_tie_N``. All
inputs of an unused spare sit on a tie cell of its island (``TIELOx1``,
low), and its outputs are open. The two flops of each island are scan
flops (``SDFHx1``, inverted output) on the scan chains and on leaves of
the clock tree, with D tied low. A bank island holds 25 spares and 3 tie
cells, a top island 18 spares and 2 tie cells, in the mix of Plan,
section 13.2. The kit has no 2:1 multiplexer, so an AO22 with a spare
inverter on the select serves as one, and an AOI21 or OAI21 with one
input left on its tie serves as a NAND2.

The bank's islands are listed below, in the bank's own coordinates,
each at the mean of its cells (run 047). Every island's flops are on
``clk``. Each of the four bank instances holds all fifteen, under the
instance's name.

====== ======== ======== =====================================
Island x um     y um     Over
====== ======== ======== =====================================
00     31.8     40.2     Channel between entry SRAMs 0 and 1
01     31.7     61.8     Channel between entry SRAMs 0 and 1
02     27.9     104.6    Logic above the SRAMs
03     25.0     126.6    Logic above the SRAMs
04     79.9     36.2     Channel between entry SRAMs 2 and 3
05     80.7     61.2     Channel between entry SRAMs 2 and 3
06     64.8     99.6     Logic above the SRAMs
07     85.7     35.7     Channel between entry SRAMs 2 and 3
08     85.8     62.0     Channel between entry SRAMs 2 and 3
09     102.6    96.1     Logic above the SRAMs
10     130.9    40.5     Channel between entry SRAMs 4 and 5
11     133.7    62.9     Channel between entry SRAMs 4 and 5
12     133.8    89.3     Logic above the SRAMs
13     145.8    133.9    Beside the replacement SRAM
14     89.7     130.7    Above the logic, by the north edge
====== ======== ======== =====================================

The top's islands are listed below, in the slice's coordinates (run
047). Island 10 holds ``ring_clk`` flops, the others ``clk`` flops.
Every spare of both levels is free.

====== ======== ======== ==============================
Island x um     y um     Over
====== ======== ======== ==============================
00     90.8     147.2    West channel, registers
01     166.4    90.7     Spine, south
02     150.5    143.2    West channel, by the crossing
03     166.2    186.7    Spine, north
04     173.9    36.1     Spine, south ports
05     176.1    90.1     Spine, south
06     182.0    128.9    Spine, below the crossing
07     176.9    192.3    Spine, north
08     176.7    240.0    Spine, north
09     227.5    146.3    East channel
10     62.3     147.9    West channel, ring node
11     170.6    6.5      Spine, south edge, local ports
12     177.3    64.2     Spine, south
13     170.0    286.5    Spine, north ports
14     119.1    147.1    West channel, registers
15     179.2    165.2    Spine, above the crossing
16     200.9    150.3    East channel, by the crossing
17     5.0      146.8    West channel, ring ports
18     333.6    144.4    East channel, test ports
19     164.2    116.5    Spine, south
20     276.1    151.5    East channel
21     308.0    151.4    East channel
====== ======== ======== ==============================

A later ECO maps its change onto free spares of the islands nearest the
cells that it drives, in a map of its own, and follows the route of
release 1.3, which held every untouched net and changed only M1 to M4
and V1 to V3 (Plan, section 13.3).


12 The 1 GHz grade
==================

12.1 What changes for the chip
------------------------------

The 1 GHz grade (Plan, section 15) takes the place of the 900 MHz
slice without a change to the chip's floorplan: the outline, every pin
of both levels (layer and box), the bumps, the reserved M7 tracks and
the port budgets are release 1.3's, and ``make GRADE=1g lef-pins``
compares both abstracts with release 1.3's pin tables. The function is
release 1.3's, ``FREEZE`` included, so the register map and ``ID``
(0x57440C03) are the same. What the chip sees differ in are the core
clock (``clk`` at 1.0 ns, with the same 35 ps setup and 8 ps hold
uncertainty), the timing views, the scan chains' lengths,
the spare islands, and the power and drop of sections 12.4 and 12.5.

The views have the names of section 9 and are written by ``make
GRADE=1g handoff`` into ``build/handoff_1g``, one folder a level; the
grade's bank views also carry the bank's clock latency files. The
constraints read the grade from ``WDIR_GRADE``, which the delivered SDC
files have resolved.

12.2 Clock arrival
------------------

Flat timing of the grade's final layouts (run 047), ``func``:

=========================================== ============ ============
Mean ``clk`` arrival                        SS           FF
=========================================== ============ ============
Banks' registers (14,432)                   406.4 ps     250.2 ps
Top's registers (5,315)                     432.9 ps     256.9 ps
Top's port registers (523)                  434.7 ps     258.7 ps
All registers                               413.5 ps     252.0 ps
=========================================== ============ ============

The banks' registers clock 6.7 ps (FF) and 26.5 ps (SS) before the
top's. The top's tree stage needed no cell before the banks' ``clk``
pins, since its estimates put the gap at FF under half a step (Plan,
section 14.2).

12.3 Scan
---------

Every chain of the grade shifts in simulation (``make GRADE=1g
scan-shift-top``). Each flop inverts, so a chain with an odd number of
flops inverts the pattern.

======== ========================== ========== ==================
Chains   Level                      Flops      Pattern
======== ========================== ========== ==================
0 to 15  Banks (4b to 4b+3 in bank  901, 901,  inverted, inverted,
         b, in that order)          901, 898   inverted, true
16       Top, ``clk``               1,770      true
17       Top, ``clk``               1,772      true
18       Top, ``clk``               1,769      inverted
19       Top, ``ring_clk``          117        inverted
======== ========================== ========== ==================

The grade's spare islands are its own: 14 in the bank (392 spares, 1.68%
of its cells, every logic cell within 29.6 um) and 23 at the top (460,
2.35%, within 28.2 um), each with release 1.3's mix. A later ECO of the
grade takes them from the grade's final DEF.

12.4 Port timing
----------------

The slack that the grade leaves at each interface, on the final layout
of run 047 (``make GRADE=1g port-timing``: the routed top with the
banks' timing views and the top's sign-off parasitics), against the same
budgets as section 6. The worst setup, +75.8 ps from ``revict_valid``
into the occupancy count of its queue, reads +82.5 ps in the top's
sign-off. The difference lies mostly in the delay model of laypnr, which
runs this report (run 041). By default it times the inputs of a gate
that carry one signal as switching together, and on this path
``AO332x1`` takes one signal on two inputs (45.9 against 39.8 ps at SS).
The sign-off's timing times those inputs one by one, and so does ``make
GRADE=1g port-timing PORT_JOINT_INPUTS=0``, which reads +82.0 ps on that
path. Its worst setup is then +79.3 ps from ``revict_valid`` to the
queue's port clock gate, the path that sets the top's sign-off setup,
where it reads +79.8 ps. Besides, it raises only the setup of the
``lreq``, ``levict``, ``rreq`` and ``revict`` inputs, by 8.9, 8.1, 0.1
and 3.5 ps in both modes, and moves the ``ring`` figures by under 3 ps.
The table keeps laypnr's default, the more cautious reading. The worst
hold, +12.9 ps into ``revict``, lies 0.4 ps below the sign-off's
+13.3 ps with either setting. That difference was not traced. Flat
timing, which counts the budgets from the mean over all registers, reads
+92.92 ps of setup into ``revict`` and +10.15 ps of hold at FF from the
input ports.

============ ====== ============ ============== ============ ============== ============
Interface    Way    Budget func  Setup SS func  Hold FF func Setup SS shift Hold FF shift
============ ====== ============ ============== ============ ============== ============
``lreq``     in     450 ps       164.1 ps       13.8 ps      6,614 ps       13.8 ps
``lreq``     out    450 ps       202.9 ps       62.0 ps      3,559 ps       62.0 ps
``levict``   in     450 ps       158.1 ps       14.6 ps      6,608 ps       14.6 ps
``levict``   out    450 ps       187.6 ps       57.8 ps      3,533 ps       57.8 ps
``lrsp``     in     450 ps       167.1 ps       20.6 ps      6,617 ps       20.6 ps
``lrsp``     out    450 ps       156.4 ps       68.9 ps      3,502 ps       68.9 ps
``rreq``     in     560 ps       86.3 ps        14.6 ps      6,646 ps       14.6 ps
``rreq``     out    560 ps       129.2 ps       65.5 ps      3,585 ps       65.5 ps
``revict``   in     560 ps       75.8 ps        12.9 ps      6,636 ps       12.9 ps
``revict``   out    560 ps       137.2 ps       75.6 ps      3,594 ps       75.6 ps
``rrsp``     in     560 ps       121.4 ps       15.7 ps      6,681 ps       15.7 ps
``rrsp``     out    560 ps       128.7 ps       50.0 ps      3,584 ps       50.0 ps
``snp``      in     560 ps       136.9 ps       14.0 ps      6,697 ps       14.0 ps
``snp``      out    560 ps       139.5 ps       48.0 ps      3,597 ps       48.0 ps
``ring``     in     4 ns         887.6 ps       27.8 ps      3,590 ps       18.1 ps
``ring``     out    4 ns         5,557 ps       73.8 ps      3,590 ps       73.8 ps
============ ====== ============ ============== ============ ============== ============

12.5 Power and drop
-------------------

The grade's peak power, from the sign-off power checks of run 047 with
the workload run at 1.0 ns, is 133.95 mW for the slice (30.58 mW in
each bank), against 131.77 mW at 900 MHz: the SRAMs and queue macros,
112.4 mW of it, count with the specification's estimates at full rate,
which the limits keep at their 900 MHz values. ``doc/power_table_1g.rst`` holds the table
by partition and macro.

The drop maps take the SRAM estimates times 1.111 for the grade's clock
rate, at 1.25 times the peak (182.42 mW for the slice, 41.76 mW a bank):
the worst sum is 1.192% of 0.70 V (VSS at ``u_bank0`` and ``u_bank1``),
against 3% (``doc/ir_drop_table_1g.rst``, maps
``doc/images/ir_1g_vdd.png`` and ``ir_1g_vss.png``). The sign-off's own
drop checks, at the unscaled estimates, read 1.657% for the top's grid
against its share of 1.9% and 0.335% in the bank against 0.5%; scaled to
1.25 times, their worst sum is 2.478%. Scaled by 1.111 as well, the
top's grid would read about 1.84% and that sum about 2.75%, each under
its limit, so the grid, the M8 and M9 straps and the bumps stay as in
release 1.3.

13 The 8-way derivative
=======================

13.1 What changes for the chip
------------------------------

The 8-way derivative (Plan, section 16) holds 8 ways a set, so its
``ID`` reads 0x57440803. Its ports, words, register map, budgets and
clocks are release 1.3's, and each port stands on the same edge. The
block is smaller, so its outline, pins and bumps are its own:

=============================== ========================= =========================
Item                            Releases 1.3 and 1.4      Derivative
=============================== ========================= =========================
Slice outline                   343.06 x 293.76 um        265.302 x 276.48 um
Slice area                      100,777.9 um2             73,350.7 um2
Bank outline                    158.976 x 140.4 um        120.096 x 131.76 um
Bumps                           7 x 6, 21 of each rail    5 x 6, 15 of each rail
Reserved M7 tracks              one in three              one in three
Peak power (estimate)           131.77 mW                 94.62 mW
=============================== ========================= =========================

The views have the names of section 9 and are written by ``make
GRADE=8w handoff`` into ``build/handoff_8w``, one folder a level. The
abstract of run 047 has 546 signal pins, placed over the spine on the
south and north edges and over the channel on the west and east edges
(Plan, section 16.5).

13.2 Bump sites
---------------

The bumps form a 5 x 6 array on the 50 um pitch, centred on the die,
with the rails alternating in both directions. The chip's bump grid
must fall on these sites.

========= ========= ========= ========= ========= =========
y (um)    x 32.651  x 82.651  x 132.651 x 182.651 x 232.651
========= ========= ========= ========= ========= =========
263.24    VSS       VDD       VSS       VDD       VSS
213.24    VDD       VSS       VDD       VSS       VDD
163.24    VSS       VDD       VSS       VDD       VSS
113.24    VDD       VSS       VDD       VSS       VDD
63.24     VSS       VDD       VSS       VDD       VSS
13.24     VDD       VSS       VDD       VSS       VDD
========= ========= ========= ========= ========= =========

13.3 Power and drop
-------------------

The peak power of run 047 is 94.62 mW for the slice and 20.91 mW in
each bank, with every SRAM at the specification's estimate
(``doc/power_table_8w.rst``). At 1.25 times the peak the drop maps read
at most 0.924% of 0.70 V (VDD at ``u_bank3``), and the sign-off's own
drop checks 1.288% on the top's grid against its 1.9% share and 0.178%
in the bank against 0.5% (``doc/ir_drop_table_8w.rst``).

13.4 Scan
---------

Every chain of the derivative shifts in simulation (run 047).

======== ========================== ========== ==================
Chains   Level                      Flops      Pattern
======== ========================== ========== ==================
0 to 15  Banks (4b to 4b+3 in bank  743, 743,  inverted, inverted,
         b, in that order)          743, 740   inverted, true
16       Top, ``clk``               1,768      true
17       Top, ``clk``               1,768      true
18       Top, ``clk``               1,765      inverted
19       Top, ``ring_clk``          117        inverted
======== ========================== ========== ==================

The spare islands are the derivative's own: 13 in the bank (364
spares, 2.04% of its cells, every logic cell within 26.3 um) and 18 at
the top (360, 2.04%, within 24.2 um).

13.5 Port timing
----------------

The slack that the derivative leaves at each interface in ``func``
mode, on the final layout of run 047 (``make GRADE=8w port-timing``,
laypnr's delay model as in section 12.4), against the budgets of
section 6. The worst setup, +129.0 ps into ``lreq``, is the path that
sets the top's sign-off setup (+129.5 ps). In ``shift`` every setup
exceeds 3.4 ns and the hold figures are those below.

============ ====== ============ ============== ============
Interface    Way    Budget       Setup SS       Hold FF
============ ====== ============ ============== ============
``lreq``     in     450 ps       129.0 ps       17.2 ps
``lreq``     out    450 ps       148.3 ps       76.3 ps
``levict``   in     450 ps       206.6 ps       15.0 ps
``levict``   out    450 ps       155.2 ps       72.0 ps
``lrsp``     in     450 ps       302.2 ps       18.7 ps
``lrsp``     out    450 ps       269.2 ps       45.7 ps
``rreq``     in     560 ps       135.8 ps       17.0 ps
``rreq``     out    560 ps       166.6 ps       62.3 ps
``revict``   in     560 ps       164.6 ps       15.2 ps
``revict``   out    560 ps       185.0 ps       67.7 ps
``rrsp``     in     560 ps       167.9 ps       17.8 ps
``rrsp``     out    560 ps       173.8 ps       45.4 ps
``snp``      in     560 ps       200.5 ps       17.9 ps
``snp``      out    560 ps       177.3 ps       39.1 ps
``ring``     in     4 ns         1,002 ps       15.2 ps
``ring``     out    4 ns         5,622 ps       55.8 ps
============ ====== ============ ============== ============

