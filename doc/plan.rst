======================================
Wallisite-DIR Slice Plan
======================================

1 Design
========

1.1 Function
------------

Wallisite-DIR is one slice of the sparse coherence directory of a
two-socket server processor. Each socket has eight slices. The slice
records the sharers of lines that can be written while shared. Requests
whose page attributes mark them private or read-only are looked up like any
other, but they never allocate. The slice is built in ASAP7 and runs at
900 MHz (1.111 ns) at SS, 0.63 V, 100 C.

Local and remote requests and evictions arrive on four 64-bit valid/ready
ports and wait in four 64-entry queues at the top. A 4x4 crossbar with one
aging round-robin arbiter for each bank feeds four identical bank
partitions, which are interleaved on line-address bits 1:0. A bank holds
256 sets of ``WAYS`` ways. A transaction reads its set, compares the tags
and checks the ECC of every way in the read cycle, and then updates the
sharer pointers or allocates a way. Where a tracked line must make room,
the bank sends its sharers a victim sequence on the snoop port and keeps the
line in a pending-victim table until the snoop receiver acknowledges the
sequence. Every transfer receives one decision on the response port of its
own side. A byte-wide register ring on its own clock carries control and
error counts.

Ports, word formats, directory states, registers and reset behavior are
specified in Wallisite-DIR Slice Interface and are not repeated here.

The arbiters use priority aging over round robin, the policy that bounds the
worst wait while keeping round robin's fairness (Arbitration Interview
Questions, section 1). Every response and snoop word carries the identity
of the transfer or decision that made it, because an answer steered to the
wrong owner breaks no handshake at any port and is invisible to a protocol
check (Arbitration Failures, section 5).

1.2 Hierarchy
-------------

The design has two levels, listed below with their planned and measured
cell counts. The module and instance names are fixed, because the
sign-off limits use them.

=========== ============== ============== ========= ============ ============
Level       Module         Instances      Planned   Synthesized  Placed
=========== ============== ============== ========= ============ ============
Partition   ``wdir_bank``  ``u_bank0`` to 24,000    18,198       22,634
                           ``u_bank3``    each      (run 010)    (run 012)
Top         ``wdir_slice`` one            14,000    13,355       22,488
                                          own       (run 009)    (run 015)
=========== ============== ============== ========= ============ ============

Associativity moves the size most. ``WAYS`` was planned at 8 and is 12,
set by the trial synthesis of run 010. No even value from 4 to 12 brings
the bank to 24,000 cells, and 12 comes nearest. Throughput does not
depend on it. The slice places about 113,000 cells and 32 SRAM macros.
The four banks share one design, so 31,553 cells are unique after
synthesis.

2 Units
=======

2.1 Top
-------

The top contains the units below, each in its own module and file.

==================== ===== ==================================================
Unit                 Count Function
==================== ===== ==================================================
``wdir_port_queue``  4     Port register, 64-entry queue in one 64x64 macro,
                           head register, and a pass-through path that takes
                           a word to the staging slot while the queue is
                           empty
``wdir_xbar``        1     A staging slot for each queue and bank, one arbiter
                           for each bank, the 4x4 crossbar, credit counters
                           for each bank and side, output registers
``wdir_rsp_merge``   2     Takes its side's responses from the four banks,
                           three entries for each bank, and drives ``lrsp``
                           or ``rrsp`` round robin over the banks
``wdir_snoop_merge`` 1     Grants the snoop path to one bank for a whole
                           victim sequence and drives the snoop port
``wdir_ring_node``   1     Ring packet node in the ``ring_clk`` domain
``wdir_regs``        1     Registers, error counters and, from release 1.2,
                           retry counters in the ``clk`` domain, and the
                           request and acknowledge handshake with the ring
                           node
==================== ===== ==================================================

An arbiter serves its four staging slots round robin, with one turn between
the two sides and, within each side, one between its request and eviction
queues. A grant on one side thus never costs a queue of the other side its
turn (Wallisite-DIR Design Review, case V1). A slot that has waited longer
than ``AGE_LIMIT`` cycles is served first, and a slot whose side has no
credit for the bank is passed over. The snoop acknowledge is registered
once at the top and reaches all four banks.

Every SRAM, clock gate and synchronizer stands behind one of the wrappers
below.

======================== ======================================================
Wrapper                  Contents
======================== ======================================================
``wdir_sram_64x64``      One ``fakeregfile_64x64`` with the project's own model
``wdir_sram_256x128``    One ``fakeram_256x128`` with the project's own model
``wdir_sram_256x32``     One ``fakeram7_256x32`` with the project's own model
``wdir_sync``            Two-flop synchronizer
``wdir_reset_sync``      Two-stage reset synchronizer, bypassed by
                         ``test_mode``
``wdir_clock_gate``      Integrated clock gate with ``scan_en`` as test enable
======================== ======================================================

2.2 Bank
--------

The bank contains the units below. It has one clock, ``clk``. The ring
logic and every clock crossing stay at the top.

==================== ========================================================
Unit                 Function
==================== ========================================================
Input buffers        One for each side, three entries, one credit an entry
Pipeline control     Issue, the same-set bypass, replay, stalls and the
                     bank's order numbers
Way compare          Tag compare, state check and syndrome for every way, in
                     the read cycle
Update               Pointer add and remove, allocation, victim choice, new
                     entry and SEC-DED encode
Replacement          Not-recently-used word of each set
Pending victims      Four slots, each freed by a matching acknowledge
Victim sequencer     Snoop words of each victim, held in an 8-word snoop
                     buffer
Response buffers     One for each side, three entries, one for each credit
                     that the merge grants
Set initializer      Writes every set INVALID after reset and after
                     ``reinit``
Error injection      Flips the entry bits that the ``INJECT`` register names
==================== ========================================================

The input buffers are sized by the credit loop between the crossbar and the
bank. A credit returns five cycles after its transfer left the crossbar
(crossbar output register, bank input register, issue, credit register, top
input register). The bank takes one transfer every two cycles, so a single
side needs three credits (five cycles over two, rounded up) to keep the bank
busy alone. The response buffers follow the same arithmetic for the loop
between the bank and the merge.

3 Bank pipeline
===============

3.1 Stages
----------

Each bank uses single-port macros, so it reads a set and writes it in
separate cycles. Reads start at even edges and writes at odd edges.
Transaction *k* issues at edge 2\ *k* and writes at edge 2\ *k*\ +3, so a
bank completes one transaction every two cycles. The stages are listed
below.

=========== ============== ==================================================
Stage       Ends at edge   Work
=========== ============== ==================================================
Issue       2\ *k*         Oldest eligible transaction chosen, set index
                           registered into the six 256x128 macros and the
                           256x32 replacement macro
Read (A)    2\ *k*\ +1     Tag compare and state check on every way, hit
                           vector, a syndrome for each way, replacement word
Decide (B)  2\ *k*\ +2     Pointer update on a hit, free way or victim on a
                           miss, pending-victim lookup, new entry, SEC-DED
                           encode, response, victim sequence
Write (W)   2\ *k*\ +3     Changed 128-bit words and the replacement word
                           written, response and snoop words passed to their
                           buffers
=========== ============== ==================================================

Tag compare and hit detect sit in the SRAM read cycle. A 256x128 macro
holds two ways, so a write of one way also writes its neighbor, whose value
the decide register holds.

3.2 Same-set bypass
-------------------

Transaction *k*\ +1 reads its set at edge 2\ *k*\ +2, one edge before
transaction *k* writes. Where both use the same set, transaction *k*\ +1
takes the set and the replacement word from transaction *k*'s decide
register in place of the macro outputs. The update is therefore seen
without a bubble. Transaction *k*\ +2 reads after the write and needs no
bypass for transaction *k*'s update. No other bypass exists.

A run is a sequence of transactions to one set, each in the read slot
after the one before, so that each takes the set through the bypass. The
decide register holds transaction *k*'s entries before the flip of an
``INJECT`` (Wallisite-DIR Slice Interface, section 9.3), so transaction
*k*\ +1 does not see the flip. Each way keeps the flip that its macro word
holds and the decide register lacks, as a valid bit, a double bit and the
two bit numbers, for as long as the run lasts. When a transaction of the
run writes the word for the other way, the kept flip is applied to this
way's half again, so the flip is first seen by the next transaction that
takes the set from the macro. A transaction of the run that changes the
way itself replaces its kept flip with its own flip, or drops it. The
decision of a transaction that reads the macro clears every flip kept
before it, a replay's included, and a flip that it makes starts a new
one.

3.3 Replay
----------

A nonzero syndrome in any way of the set, valid or not, stops the
transaction in stage B. The check covers invalid ways because a flipped
state bit can make a valid way look invalid. The set is written back
corrected, and the same transaction takes the next read slot (edge
2\ *k*\ +2), ahead of any newer one. The read from the macro in that slot
still returns the uncorrected set, and the bypass replaces it with the
corrected set from the decide register. A stuck macro bit thus costs one
replay for each access and cannot loop. A replay adds two cycles to the
transaction. The outcome of a corrected or uncorrectable error is given in
Wallisite-DIR Slice Interface, section 4.5.

3.4 Issue and stalls
--------------------

The bank issues the oldest waiting transaction whose side has room in its
response buffer, when the snoop buffer also has room for a whole victim
sequence. Both checks count the transaction ahead of the one that issues,
because that transaction decides at the same edge and its words are not
yet in their buffers. The response check therefore counts the
transactions of that side in flight, and the snoop check asks for room
for 4 words, or 8 while the transaction ahead may still place a victim.
Without the count, the pipeline model overflows the response buffer and
the snoop buffer (Wallisite-DIR Protocol Models, section 5.1).

The outcome is not known at issue, so every transaction waits for this
room, hits included. A stalled response port therefore holds only its own
side, while a stalled snoop port holds the bank. Issue also waits while a
replay takes the read slot and while the bank initializes its sets. The
replay itself issues without the two checks, because its first issue
already counted the transaction ahead and nothing has issued since. These
are the only stalls. Order within one side is kept, and order between the
sides is free.

4 Throughput and latency
========================

4.1 Throughput
--------------

A bank completes one transaction every two cycles, so four banks complete
two in each cycle. The ports carry the same rate. Each request port takes
one word a cycle, and each response port returns one decision a cycle. The
slice therefore sustains two victim-free transactions a cycle when both
sides are busy, the requests are spread over the four banks, and both
response ports are ready. A stream on one side alone is limited to one
transaction a cycle by its response port.

The peak workload is the testbench's sustained run of two reads a cycle
(one on ``lreq`` and one on ``rreq``), spread over all banks, each read
adding a sharer to a resident line, with every set full. It sets the power
of section 9. The workload run measured 2.0 transactions a cycle over its
steady window from 7,671.7 to 9,895.7 ns (run 031).

The snoop port carries one word a cycle within a victim sequence, and a
change of bank costs the handover of section 7.2. A pull is answered three
cycles after the merge registers it, the merge keeps pulling until it sees
the last word, and the grant then stays low for two cycles. A sequence of
*n* words therefore occupies the port for about *n* + 7 cycles when
successive sequences come from different banks, or 11 cycles for a full
pointer list (first estimate, from the rules of section 7.2). Victim
sequences are limited to about one in 11 cycles across the slice, and a
bank whose snoop buffer is full stops issuing until its sequences leave.

4.2 Latency
-----------

Without contention, the slice must answer within the bounds of
Wallisite-DIR Slice Interface, section 8.2. The cycles are spent as below,
counted from the edge at which the port accepts a request.

=============================================== ================ ========
Step                                            Register         Cycles
=============================================== ================ ========
Port to staging slot (pass-through when empty)  Staging slot     1
Arbitration and crossbar                        Crossbar output  1
Top to bank                                     Bank input       1
Bank, input register to response register       Bank response    4 to 5
Bank to top                                     Merge input      1
Response arbitration                            Port register    1
Total                                                            9 to 10
=============================================== ================ ========

Inside the bank, a transaction captured in the input register at edge *e*
issues at the next even edge, which is *e*\ +1 or *e*\ +2 (one cycle of slot
alignment). Its response leaves the bank at the write edge, three edges
after issue, which gives 4 or 5 cycles. The budget keeps one cycle of
margin in the bank and two at the slice, so a single replay still meets the
slice bound. The latency run leaves idle gaps of both parities between its
transfers, so that both slot alignments occur. With a monitor bound to the
ports of every bank (``make bank-latency``), it measured 4 to 5 cycles in
each bank on both sides, 3 cycles into the bank and 2 out of it, and at most
10 at the slice, on the RTL and on the bank's final netlist (run 031).

5 Memories
==========

The slice uses 32 macros of the ASAP7 platform. Each stands behind a
wrapper that carries the project's own model, because the platform's models
are missing or have the wrong ports. The macros are listed below.

======================= ===================== ===== ============= ============
Use                     Macro                 Count Size (um)     Area (um2)
======================= ===================== ===== ============= ============
Port queue              ``fakeregfile_64x64`` 4     8.36 x 28.0   234.1 each
Entries, two ways each  ``fakeram_256x128``   24    16.72 x 84.0  1,404.5 each
Replacement state       ``fakeram7_256x32``   4     8.36 x 42.0   351.1 each
Total                                         32                  36,048
======================= ===================== ===== ============= ============

A bank has ``WAYS``/2 entry macros, which is six at 12 ways. The
replacement word has one bit for each way and fits the 32-bit macro at any
accepted associativity. Every macro has all its pins on one long edge
(84 um, 42 um or 28 um) on M4, with read data on the lower half and write
data on the upper half.

The queue macro never reads an address in the cycle in which that address
is written, because the macro's read-during-write result is undefined. A
word that arrives at an empty queue takes the pass-through path instead.

The macro Liberty models are typical-only placeholders. Macro timing and
power figures that rest on them are estimates.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The design has two clocks, listed below.

============ ============ ============ =========== =============================
Clock        Functional   Scan shift   Port edge   Relation
============ ============ ============ =========== =============================
``clk``      1.111 ns     10 ns        south       Core clock of the top and
                                                   the banks
``ring_clk`` 10 ns        10 ns        west        Asynchronous to ``clk``
============ ============ ============ =========== =============================

The setup uncertainty is 35 ps and the hold uncertainty 8 ps on both clocks
in both modes. Timing uses a 5% derate, early and late, on cells and nets.
The corners are listed below.

========== ========= ============= =========================================
Corner     Supply    Temperature   Checked for
========== ========= ============= =========================================
SS         0.63 V    100 C         Setup and hold
FF         0.77 V    0 C           Hold
TT         0.70 V    25 C          Power and static IR drop
========== ========= ============= =========================================

Each level builds its own clock tree. The top's tree is balanced against
the banks' insertion delay, which it reads from the bank's timing view, so
that the registers on each side of the partition boundary see the clock
within the skew of section 10.2. Clock gating uses ``wdir_clock_gate``
only.

6.2 Resets
----------

Each domain has its own reset (``rst_n`` and ``ring_rst_n``). Both edges of
each reset pass through a two-stage synchronizer in its own domain, and
every flop resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. The bank registers the top's synchronized reset once
more. The data registers of the ring crossing have no reset, so a reset of
one domain changes only the request and acknowledge levels. What each
reset does at the ports is given in Wallisite-DIR Slice Interface, section
10.

The minimum length of ``rst_n`` must cover the core pipeline and the
crossing. The core pipeline needs the steps below, counted in ``clk``
edges after ``rst_n`` falls.

=================================================================== =====
Step                                                                Edges
=================================================================== =====
Synchronizer, top logic in reset                                    2
Bank reset register, bank logic in reset                            1
Last bank output before the bank's reset reaches the top's register 1
That output discarded by the top, which is still in reset           1
Total                                                               5
=================================================================== =====

The crossing needs the ring side to see the acknowledge fall before the
core may raise it again for a pending ring request. The acknowledge falls
within three ``clk`` edges (3.3 ns, less than one ``ring_clk`` period). The
ring side then samples it at its next edge, passes it through its own
two-stage synchronizer and acts on it at the following edge. This takes
five ``ring_clk`` cycles in all. At the 100 MHz ring clock, five
``ring_clk`` cycles are 50 ns, or 45 ``clk`` cycles. The core reset
minimum of 64 ``clk`` cycles and 5 ``ring_clk`` cycles (Wallisite-DIR
Slice Interface, section 10.1) covers both terms, with the 64 ``clk``
cycles rounded up from 45. The ``ring_clk`` term binds
when the ring clock runs slower than 100 MHz.

The minimum length of ``ring_rst_n`` follows from the same handshake seen
from the ring side. The steps are listed below in ``ring_clk`` edges.

=================================================================== =====
Step                                                                Edges
=================================================================== =====
Synchronizer, ring node in reset                                    2
Request level falls                                                 1
Core lowers the acknowledge (three ``clk`` edges, under one cycle)  1
Ring side samples the low acknowledge                               1
Ring side synchronizer                                              2
Ring node ready for a new handshake                                 1
Total                                                               8
=================================================================== =====

The node thus leaves reset with the acknowledge already seen low, which is
the 8-cycle minimum of Wallisite-DIR Slice Interface, section 10.2. After a
core reset each bank writes all 256 sets INVALID before any port accepts a
transfer.

A write of 1 to a bank's bit of ``REINIT`` re-initializes that bank alone.
The bank finishes the transactions in flight, holds its input buffers,
writes every set INVALID and then continues. The other banks keep running.
A port whose queue holds a transfer for that bank waits as well, so with
traffic spread over the banks the slice pauses for the re-initialization.

6.3 Modes
---------

The design has two timing modes, listed below. Scan is full.

========= ============ =============== ======================================
Mode      ``scan_en``  ``test_mode``   Clocks
========= ============ =============== ======================================
``func``  0            0               ``clk`` 1.111 ns, ``ring_clk`` 10 ns
``shift`` 1            1               Both 10 ns
========= ============ =============== ======================================

In test mode the reset synchronizers are bypassed, so that ``rst_n`` and
``ring_rst_n`` act directly on the flops. The clock gates take ``scan_en``
as their test enable.

7 Partition interface
=====================

7.1 Bank ports
--------------

Every bank output comes from a register, and every bank input is captured
in a register before use, so no path crosses the partition boundary
without a register at each end. The bank ``wdir_bank`` has the ports below.
``WAYS`` is its only parameter.

======================== ===== ====== =====================================
Port                     Dir   Width  Function
======================== ===== ====== =====================================
``clk``                  in    1      Core clock
``rst_n``                in    1      Synchronous reset from the top's
                                      reset synchronizer, registered again
                                      in the bank
``scan_en``              in    1      Scan shift enable
``test_mode``            in    1      Test mode
``scan_in``              in    4      Scan chain inputs
``scan_out``             out   4      Scan chain outputs
``bank_id``              in    2      Bank number, tied at the top
``in_valid``             in    1      Transfer from the crossbar
``in_side``              in    1      0 local, 1 remote
``in_port``              in    1      0 request port, 1 eviction port
``in_data``              in    64     Request word as received
``credit_local``         out   1      One local input entry freed
``credit_remote``        out   1      One remote input entry freed
``rsp_local_valid``      out   1      Local response to the merge
``rsp_local_data``       out   64     Local response word
``rsp_local_credit``     in    1      One local merge entry freed
``rsp_remote_valid``     out   1      Remote response to the merge
``rsp_remote_data``      out   64     Remote response word
``rsp_remote_credit``    in    1      One remote merge entry freed
``snp_request``          out   1      A victim sequence waits
``snp_grant``            in    1      The snoop path is this bank's
``snp_pull``             in    1      Send one snoop word
``snp_word_valid``       out   1      Snoop word answers a pull
``snp_word_last``        out   1      Last word of the sequence
``snp_word_data``        out   64     Snoop word
``ack_valid``            in    1      Acknowledge from the port
``ack_data``             in    12     Acknowledge fields
``reinit``               in    1      Start a re-initialization
``init_busy``            out   1      Sets are being initialized
``lost_present``         out   1      Some way is LOST
``err_corrected``        out   1      A transaction corrected an error
``err_uncorrected``      out   1      A transaction found a double error
``inject_armed``         in    1      Injection armed for this bank
``inject_sticky``        in    1      Inject at every write
``inject_double``        in    1      Flip both bits
``inject_bit_a``         in    6      First bit
``inject_bit_b``         in    6      Second bit
``inject_done``          out   1      An injection took place
======================== ===== ====== =====================================

7.2 Transfer rules
------------------

The crossbar holds 3 credits for each bank and side after reset. It sends
a transfer only with a credit of that side, and at most one transfer in a
cycle. The bank returns a credit pulse when the transfer leaves its input
buffer.

The bank holds 3 credits for each response side after reset, one for each
entry of the merge's buffer for that bank. It sends a response only with a
credit. The merge returns a credit pulse when it moves that bank's response
into its port register.

The snoop merge grants the snoop path to one requesting bank at a time, by
``snp_grant``. While granted, the bank answers every ``snp_pull`` exactly
two cycles later (pull registered at the merge at edge *p*, answer
registered at the bank at edge *p*\ +2, seen in the merge's input register
at *p*\ +3). The answer carries the next word of the bank's oldest
sequence, or ``snp_word_valid`` low where the bank has already sent the
last word during this grant. The merge drops the grant once it has
received the last word and every pull has been answered, and leaves every
grant low for at least two cycles before the next grant. A bank clears its
record of a sent last word when it sees its grant low.

``ack_valid`` and ``ack_data`` reach every bank from one register at the
top. A bank takes only those whose ``bank`` field equals ``bank_id``.

``inject_armed`` is high while the ``INJECT`` register is armed and names
this bank. After a flip without ``sticky``, the bank flips nothing more
until it has seen ``inject_armed`` low. ``inject_done`` pulses once for
each flip, and the register clears ``armed`` on it unless ``sticky`` is
set.

``err_corrected`` and ``err_uncorrected`` pulse once for each transaction
with such an error. ``reinit`` is a one-cycle pulse. The bank finishes its
transactions in flight, holds its input buffers, writes all sets INVALID,
and then continues. ``init_busy`` is high from reset, or from ``reinit``,
until the last set is written.

8 Floorplan
===========

8.1 Arrangement
---------------

The four banks stand in a 2x2 array around a vertical top spine. The spine
joins the south edge, which carries the local ports, ``clk`` and ``rst_n``,
to the north edge, which carries the remote ports and the snoop port. A
plain channel separates the north and south banks of each column. The ring
enters on the west edge and reaches the spine through the west channel, and
the test ports enter through the east channel. The arrangement is drawn
below.

::

                north edge   rreq  revict  rrsp  snp  snp_ack
      +---------------------+--------+---------------------+
      | [256x128 macro row] | remote | [256x128 macro row] |
      |  u_bank2 (R180)     | queues |  u_bank3 (MX)       |
      |   decide band  pins | xbar   | pins  decide band   |
 ring +--- west channel ----+ merges +--- east channel ----+ test
      |   decide band  pins | ring   | pins  decide band   |
      |  u_bank0 (MY)       | local  |  u_bank1 (R0)       |
      | [256x128 macro row] | queues | [256x128 macro row] |
      +---------------------+--------+---------------------+
                south edge   lreq  levict  lrsp  clk  rst_n

One bank abstract serves all four instances. The orientations below put
every bank's pins on the spine edge and its macro row along the die edge.

============ ============ ============= ============== =================
Instance     Position     Orientation   Pin edge       Macro row
============ ============ ============= ============== =================
``u_bank0``  south-west   MY            east           south
``u_bank1``  south-east   R0            west           south
``u_bank2``  north-west   R180          east           north
``u_bank3``  north-east   MX            west           north
============ ============ ============= ============== =================

Every signal between the top and a bank is registered on both sides. The
crossbar, staging slots, arbiters and merges lie at the middle of the spine,
next to the pins of all four banks. The local queue macros lie at the south
end of the spine and the remote ones at the north end, beside their ports,
so that only the 64-bit port buses run along the spine.

8.2 Bank
--------

The bank is rectangular at 54% starting utilization, counted as cells and
macros over the core at the floorplan. Its size is derived below from the
first synthesis at 12 ways (run 010).

=============================================== ===========================
Item                                            Value
=============================================== ===========================
Cells at the floorplan (18,191)                 2,586 um2
Entry macros (6 x 16.72 x 84.0 um)              8,427 um2
Replacement macro (8.36 x 42.0 um)              351 um2
Cells and macros                                11,364 um2
Core at 54%                                     21,044 um2
Least width of the SRAM row (3 x 51.44 um)      154.32 um
Core height (21,044 / 154.32, in 2.16 um steps) 136.08 um
Core width (21,044 / 136.08, in 0.432 um steps) 154.656 um
Starting utilization                            0.540
Outline (2.16 um margin on each side)           158.976 x 140.4 um
=============================================== ===========================

The SRAM row sets the width. Each pair of macros needs a compare column
whose rows are at least 14 um long inside the 2 um keep-outs, which makes
51.44 um a pair (2 x 16.72 + 14 + 2 x 2). A core near square (145 um a
side) is too narrow for three such pairs, so the height is the core area
over the row's width, in steps of 2.16 um (8 rows, 45 M4 tracks), and the
width follows in steps of 0.432 um (8 sites, 9 M5 tracks). The floorplan
reached 0.540 (run 010), and the signed-off bank has this outline and core
(run 012).

The six 256x128 macros stand upright in one 84 um row along the south
edge of the core, 2.16 um from the bank edge. They form three
face-to-face pairs (MY and R0), each pair around its own column of tag
compare and syndrome logic, and neighboring pairs stand back to back. The
768-bit read path of the twelve ways thus never leaves the bank and never
crosses a macro. The row is laid out as follows in the bank's own frame
(R0), from west to east.

============================================ =============================
Part of the row                              Width (um)
============================================ =============================
Macro, MY, pins facing east                  16.72
Compare column for ways 0 to 3               18.112
Macro, R0, pins facing west                  16.72
Macro, MY, pins facing east                  16.72
Compare column for ways 4 to 7               18.112
Macro, R0, pins facing west                  16.72
Macro, MY, pins facing east                  16.72
Compare column for ways 8 to 11              18.112
Macro, R0, pins facing west                  16.72
Total, the core width                        154.656
============================================ =============================

Each compare column keeps rows of 14.1 um between the keep-outs, so its
rows receive taps. The backs of neighboring pairs touch, and their
keep-outs overlap, so no row lies between them.

The decide logic, the buffers and the replacement macro fill the band
between the macro row and the north edge of the core, 52.08 um high
(136.08 less 84). The replacement macro stands upright against the north
edge at the east end of the band, away from the pins, with its pin edge
facing the decide logic. The bank pins sit on the west edge beside the
band, from y = 90.3 to 138.1 um, in the order of the data flow (requests,
credits, responses, snoop, control), and neighboring pins alternate
between M4 and M6. The bank has 318 signal pins (110 inputs and 208
outputs). With a pin on every second track of M4 (48 nm pitch) and M6
(64 nm pitch), those 47.7 um hold about 870 pins.

The final bank of run 022 is drawn below in its own frame, with the entry
macros in blue, the replacement macro in green and the standard cells in
grey. It is written from the bank's GDS by ``make picture``.

.. image:: images/wdir_bank.png
   :width: 400
   :alt: Final bank, the SRAM row along the south edge and the decide band above it

8.3 Top and die
---------------

The die is derived from the banks, the spine and the channels, as below.

=================================================== =========================
Item                                                Value
=================================================== =========================
Bank outline (run 012)                              158.976 x 140.4 um
Spine (24 um, in whole sites of 0.054 um)           24.03 um
Channel (at most 12 um, in whole rows of 0.27 um)   11.88 um
Margin to the die edge (two rows)                   0.54 um
Die width (2 x 158.976 + 24.03 + 2 x 0.54)          343.06 um
Die height (2 x 140.4 + 11.88 + 2 x 0.54)           293.76 um
Die area                                            100,778 um2
Cells and macros over the core, all levels          92.5% (run 009)
Cell rows of the spine and channels, filled         29% (run 009)
=================================================== =========================

The spine width of 24 um is set by the queue macros. Each stands upright
(8.36 um wide, 28 um along the spine) against the west side of the
spine, with its pin edge facing the rest of the spine, and the two of each
end stand one above the other. Beside a macro this leaves 15.7 um, which
holds a 1 um halo and rows of at least 14 um that still receive taps.

The spine also has room for the wires along it. The port buses at the
busiest cut are those of the north half (``rreq``, ``revict``, ``rrsp``,
``snp`` and ``snp_ack``), about 280 wires. The bank pins enter the middle
of the spine from the sides (4 x 318 wires) on the horizontal layers. The
first global route of the top used at most 72.0% of the M3 tracks, 66.3%
of M5 and 62.3% of the free M7 tracks at the busiest cut (y = 137.5 um,
run 009), with no overflow. The detailed route closed without violations
once the banks' pins met the top's tracks (run 014).

The channels are 11.88 um wide, within the 12 um that a plain channel may
have. The west channel carries the ring wires and the east channel the
test wires, with the buffers on them. The banks' lower-left corners in die
coordinates are listed below.

============ ================== ====================
Instance     Lower-left (um)    Outline (um)
============ ================== ====================
``u_bank0``  0.54, 0.54         158.976 x 140.4
``u_bank1``  183.546, 0.54      158.976 x 140.4
``u_bank2``  0.54, 152.82       158.976 x 140.4
``u_bank3``  183.546, 152.82    158.976 x 140.4
============ ================== ====================

The spine runs from x = 159.516 to 183.546 um, and the channels from
y = 140.94 to 152.82 um.

8.4 Pins and layers
-------------------

Bank signals route on M1 to M6 and top signals on M1 to M7. On M7 the chip
keeps one track in three free for mesh wires that cross the slice. M8 and
M9 carry power. The top's pins are placed as below, with the capacity
counted at a pin on every second track.

======== ===================================== ====== =========================
Edge     Groups                                Pins   Capacity
======== ===================================== ====== =========================
South    ``lreq``, ``levict``, ``lrsp``,       200    375 over the spine's
         ``clk``, ``rst_n``                           24 um (M5, free M7)
North    ``rreq``, ``revict``, ``rrsp``,       278    375 over the spine's
         ``snp``, ``snp_ack``                         24 um (M5, free M7)
West     Ring ports, ``ring_clk``,             26     215 over the channel's
         ``ring_rst_n``                               11.88 um (M4, M6)
East     ``scan_en``, ``test_mode``,           42     215 over the channel's
         ``scan_in``, ``scan_out``                    11.88 um (M4, M6)
======== ===================================== ====== =========================

The layout places the west and east pins on M4 alone (setting
``PIN_LAYERS_H``), whose 123 sites at every second track over the channel
hold each edge's pins.

The bank places its pins on its own M4 and M6 tracks. The north banks are
mirrored about the x axis, so their pins cannot lie on the same M4 and M6
tracks as those of the south banks. The top's M4 and M6 tracks are
therefore laid out in two parts, split at the middle of the channel
(y = 146.88 um), each on the offset of its own banks' pins (run 014).

9 Power
=======

9.1 Estimate
------------

The peak workload of section 4.1 sets the power. The bank was measured by
the sign-off power run of the workload window at TT (run 012). Its SRAMs
count at the estimates of the specification on typical-only placeholder
models, so the bank figure and every total built on it are estimates. The
slice's power at 12 ways is estimated below.

=================================== ======= =========== ===========
Item                                Count   Each (mW)   Total (mW)
=================================== ======= =========== ===========
Bank, measured (run 012)            4       29.65       118.6
``fakeregfile_64x64``               4       1.5         6.0
Top logic (first estimate, run 007)                     7.96
Total                                                   132.6
=================================== ======= =========== ===========

The slice's own sign-off power run later measured 129.39 mW, with 4.29 mW
in the top's cells and 6.52 mW in the queue macros (run 031). Wallisite-DIR
Integration Notes, section 8.3, gives that measurement by partition and
macro. The estimate above gives 1.32 W/mm2 over the die. A bank takes 29.65 mW, of which
25.5 mW are the SRAM estimates (six ``fakeram_256x128`` at 4.0 mW and the
``fakeram7_256x32`` at 1.5 mW), 0.96 mW the placeholder SRAM views'
leakage and output load, and 3.19 mW the logic. The top's logic keeps the
first estimate's rate of 60 mW over 110,000 cells, applied to the 14,596
cells of its first placement.

The platform's placeholder macro Liberty charges 1.345 pJ on every clock
edge, which is 2.4 mW at 900 MHz whatever the activity. Power is therefore
computed with run-time copies of the macro Liberty that carry no internal
power, timing unchanged, and the SRAM estimates above are added to each
instance.

9.2 IR-drop budget
------------------

Static drop must stay within 3% on each rail at 1.25 times the peak
workload's power, counting the top and a partition together. Drop is
linear in load current, so the limit at the workload's own power is
3% / 1.25 = 2.4%. It is shared between the levels as below, at the TT
supply of 0.70 V.

======================= ============ ============ ========================
Level                   Workload     1.25 x peak  At 0.70 V, workload
======================= ============ ============ ========================
Top grid                1.9%         2.375%       13.3 mV
Bank grid               0.5%         0.625%       3.5 mV
Together                2.4%         3.0%         16.8 mV
======================= ============ ============ ========================

The top takes the larger share because it carries the current of every
bank from the bumps through M9 and M8 down to the banks' grids. A bank's
grid carries only its own current over short distances. The sign-off
measures each level at the workload's power against its own share.

The measured drops are listed below, in percent of 0.70 V at the
workload's power.

=============================== ============ ============ ================
Level                           Drop         Share        Run
=============================== ============ ============ ================
Bank grid, sign-off             0.388%       0.5%         012
Top mesh, early estimate        0.629%       1.9%         014
=============================== ============ ============ ================

The early estimate spreads estimated loads evenly over the banks' supply
pins and the top's taps, before placement.

9.3 Bumps and grid
------------------

Supply enters only at bumps on a 50 um pitch across the slice, with VDD and
VSS alternating in both directions. The array is as large as the die holds
with whole 16 um pads and is centered, so the 343.06 x 293.76 um die holds
7 x 6 bumps, 21 of each rail (runs 007 and 009). The bump centers lie at
x = 21.53 + 50 *i* um (*i* from 0 to 6) and y = 21.88 + 50 *j* um (*j*
from 0 to 5), with VDD where *i* + *j* is even. Each bump feeds the grid
over its whole pad footprint. The current of each bump is derived below.

============================================ =============================
Item                                         Value
============================================ =============================
Workload power (estimate, section 9.1)       132.6 mW
Current of each rail at 0.70 V               189 mA
Bumps of each rail                           21
Current of each bump                         9.0 mA
Current of each bump at 1.25 times the peak  11.3 mA
============================================ =============================

At the measured 129.39 mW the rails carry 184.8 mA each, 8.8 mA a bump,
and 11.0 mA a bump at 1.25 times the peak (run 031).

The top carries the mesh on M8 and M9 and joins each bank's grid, whose
highest layer is M6. The via stacks from M8 down to M6 keep clear of the
reserved M7 tracks. The early drop estimate of the top floorplan, with the
42 bump sites as sources, set 1.6 um straps on M8 and M9 in pairs every
5.4 um, and a pair of M7 straps every 12 groups of three tracks
(2.304 um), which take 2 of the 24 free M7 tracks in every 36 (run 007).

10 Timing budget
================

10.1 Ports
----------

Every functional port has a register next to its pin. The port budgets of
Wallisite-DIR Slice Interface, section 2.2 leave the inside paths the time
below, which is the period less the outside delay and the setup
uncertainty.

============================================ ========== ==========
Ports                                        Outside    Inside
============================================ ========== ==========
Local ports, scan and test ports (``func``)  450 ps     626 ps
Remote request, eviction, response, snoop    560 ps     516 ps
Ring ports                                   4 ns       5,965 ps
All ports (``shift``)                        3 ns       6,965 ps
============================================ ========== ==========

The port registers of each group are held within 30 ps of the mean clock
arrival at every corner, since the budgets count from that mean.

10.2 Partition boundary
-----------------------

Each bank is constrained on its own with an outside delay of 555 ps on
every port except ``clk``, counted from the mean clock arrival at the
bank's registers. A path across the boundary runs from a register on one
side to a register on the other, and is shared as below.

========================================================== ==========
Part                                                       Budget
========================================================== ==========
Top register and bank pin, either direction (top share)    520 ps
Bank pin and bank register, either direction (bank share)  521 ps
Clock skew between top and bank registers                  35 ps
Setup uncertainty                                          35 ps
Period                                                     1,111 ps
========================================================== ==========

The bank pins lie within a few tens of microns of the top logic at the
spine's middle, so both shares leave wide margin. Hold at the boundary is
checked in the flat timing of the slice at SS and FF. Each bank is closed
with 10 ps of hold margin at FF, because flat timing can read a bank's hold
paths a few picoseconds worse than the bank's own run. The signed-off
bank has 10.4 ps of hold slack at FF, at the path from ``ack_data[5]`` into
the victim sequencer, and 101.6 ps of setup slack at SS (run 012).

10.3 Read cycle
---------------

The read cycle of the bank holds the macro access, the bypass selection,
the tag compare, the state check and the syndrome. The macro's model is
typical-only, so its access time of 218 ps carries a 10% derate. The budget
is below.

============================================================= ==========
Item                                                          Budget
============================================================= ==========
Period                                                        1,111 ps
Setup uncertainty                                             35 ps
Macro clock to read data (218 ps typical, 10% derate)         240 ps
Setup of the read register (first estimate)                   30 ps
Macro pins to register, bypass selection, compare, syndrome   806 ps
============================================================= ==========

The worst setup path of the signed-off bank starts at a 256x128 macro and
ends at the read stage's error flag, with 101.6 ps of slack at SS (run
012). The path rests on the macro's typical-only view, so the slack is an
estimate.

10.4 Crossings and asynchronous inputs
--------------------------------------

The clock crossing between ``clk`` and ``ring_clk`` passes only the request
and acknowledge levels through ``wdir_sync``. Its data registers hold still
while the other side samples them. Every path between the two domains is
bounded by a maximum delay of 1.111 ns, without clock latency, and has no
hold check. The receiving side samples the data at least two synchronizer
cycles after the level changes, so data that arrives within one core period
is stable when taken.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs to their
synchronizers. In ``func`` mode each is bounded by one core period
(1.111 ns), without hold check. In ``shift`` mode ``test_mode`` bypasses
the synchronizers, and the resets are timed as ordinary inputs with the
3 ns budget.

No other timing exception is planned. Each exception carries its reason in
the constraints.

10.5 Cells
----------

SLVT cells may be at most 32% of the cells of each level. LVT is free. The
cell-mix check found 0.3% SLVT in the bank's final layout of 22,634 cells.

11 Scan
=======

Scan is full, with the 20 chains of Wallisite-DIR Slice Interface, section
11. The chains of the stitched layouts are listed below. The top's chains
are those of run 013, and the bank's four chains hold its 3,380 registers
(run 012) in equal parts.

============= ============ ============ ================ ====================
Chains        Level        Clock        Flops            Length
============= ============ ============ ================ ====================
0 to 15       Each bank    ``clk``      3,380 a bank     845 each
16 to 18      Top          ``clk``      5,230            1,743, 1,745, 1,742
19            Top          ``ring_clk`` 115              115
============= ============ ============ ================ ====================

Release 1.2 adds 36 registers to the top's ``clk`` chains (section 13),
and release 1.3 the spare flops, two in each island (section 13.2). The
chains of release 1.3 hold 852 flops in each bank chain, and 1,771,
1,771, 1,768 and 117 at the top (run 034).

The scan shift check shifts a random pattern through each chain of the
bank's final netlist and of the slice's, and finds these lengths. The
longest chain sets the shift time, 17.71 us for each pattern at 100 MHz
in release 1.3.

The flops are swapped to scan flops after the floorplan and stitched by
placement after the first global placement, at each level separately. No
chain leaves its level or mixes clocks, so no lockup latch is needed. The
ASAP7 scan flops have only an inverted output, so data is inverted along
parts of a chain, and the shift simulation follows the inversions. Each
synchronizer's first stage stands in its chain right before its own second
stage, so that in functional mode it drives only that stage. ``scan_en``
has its own buffer tree at each level. The SRAMs are not scanned.

12 Verification
===============

12.1 Reference model
--------------------

A transaction-level reference model of the directory is written before the
RTL. It holds every bank's sets, entries, replacement words, pending-victim
table and LOST ways, and it gives the expected response and snoop words of
each transfer as Wallisite-DIR Slice Interface, sections 3 to 6 define
them. The testbench orders each bank's decisions by their ``order`` field
and applies them to the model in that order.

12.2 Protocol models
--------------------

Two Murphi models check the protocol. They run outside CI with ``make
model``, each within five minutes, and their scope, limits and traces are
given in Wallisite-DIR Protocol Models. Their sizes are listed below.

=========== ================================== =================================
Model       Size                               Checks
=========== ================================== =================================
Messages    Two requesters with request,       At most one writer, no stale
            eviction, response, snoop and      read (a version for each line),
            acknowledge channels, one set of   the sharer list covers every
            two ways, three lines, the         holder, no unexpected message,
            pending-victim table with          deadlock, every request and
            acknowledges, each requester       victim answered
            acting as its own home agent
Pipeline    One bank cycle by cycle, two sets  Every decision sees the earlier
            of two ways, three tags, the       update, a replay never loops,
            decide register, the               the macro matches a reference,
            pending-victim table, input,       order within a side is kept,
            response and snoop buffers, the    no buffer overflows, every
            bypass, replay with a flipped or   transfer answered
            stuck bit, and the stalls of
            section 3.4
=========== ================================== =================================

Both models pass (Wallisite-DIR Protocol Models, section 4). The message
model reached 2,347,042 states, and the pipeline model 674,932 with
traffic and 1,389,546 with injected errors. A switch drops each safeguard
in turn, and the run with the switch set must fail on the check named
below. All nine do.

==================== ============================================ ======================== ======
Switch               Safeguard dropped                            Fails on                 Case
==================== ============================================ ======================== ======
``EVICTION_RULE``    Requester rule 1                             Sharers tracked          O1
``SNOOP_RULE``       Requester rule 2 for victim invalidations    Sharers tracked          O3
``HOME_SNOOP_RULE``  Requester rule 2 for a home agent's own      Sharers tracked          V2
                     invalidations
``VICTIM_TABLE``     Pending-victim table                         One writer               S1
``SET_BYPASS``       Same-set bypass                              Stale or corrupted set
``REPLAY_ANY_WAY``   Replay on a syndrome in any way              Stale or corrupted set   L1
``REPLAY_BYPASS``    Replay through the bypass                    Replay bound             L2
``RESPONSE_AHEAD``   Response check counting the one ahead        Response buffer overflow O2
``SNOOP_AHEAD``      Snoop check counting the one ahead           Snoop buffer overflow
==================== ============================================ ======================== ======

The message model showed that requester rule 2 must also hold a home
agent's own invalidations, sent after a read for ownership or to
downgrade an owner, and Wallisite-DIR Slice Interface, section 7 now says
so. The pipeline model showed that both issue checks of section 3.4 must
count the transaction ahead. The traces of the switched runs are given in
Wallisite-DIR Protocol Models, section 5.2.

12.3 Testbench
--------------

The self-checking top-level testbench is written from the specification by
an engineer who did not write the RTL. It checks every response against the
model by ID, side and port, and every snoop word as well. It counts its
comparisons and fails a run that compared nothing. It asserts, from the
ports, the wait bound of the arbiters, the snoop port's hold over a whole
victim sequence, the latency bounds, ready low during reset and
initialization, and exactly one response for each transfer. Its twelve
runs are listed below.

=============== ========================================================== ===========
Run             Content                                                    Covers
=============== ========================================================== ===========
workload        Every set filled, then two reads a cycle on ``lreq`` and   Throughput,
                ``rreq`` over all banks, responses always ready. Prints    power
                ``FIGURE transactions_per_cycle`` over a steady window,
                and gives the activity for power
latency         One transfer at a time on each port in turn, after idle    Latency
                gaps of both parities. Prints
                ``FIGURE bank_latency_cycles`` and
                ``FIGURE slice_latency_cycles``, the largest seen. Under
                ``make bank-latency`` each transfer is also timed at the
                ports of its bank
collide         Transfers from all four ports on one set and one line,     O4, S2,
                the same ID on the request and eviction ports of a side,   V1
                four-way contention on each bank in turn, the arbiter's
                turns and aging
backpressure    Response and snoop ports held low for long stretches,      O2, L5
                ``lrsp_ready`` low for 200 cycles in peak traffic,
                ``snp_ready`` low inside a sequence
victims         Full pointer lists and broadcast, 12 queued evictions      O1, O3,
                then a re-read, a snoop ahead of its grant, ``RETRY`` on   S1, S2
                pending victims until the acknowledge, private and
                read-only requests
ecc             Single and double errors through ``INJECT``, a state bit   L1, L2, S4
                of a valid entry, a sticky injection under random traffic.
                Each corrected set is read back from the macro and
                compared way by way, and the error counts are read step
                by step from low values to saturation. Ends with
                ``inject_bypass``: a flip followed by reads of the same
                set in the next read slots, which must not see it, while
                the next read from the macro must
resets          Each reset alone in traffic, an access in the first cycle  L3, L4, L5,
                after each, both at their minimum lengths alone and        S3, S5
                together, sweeps over the ring crossing
ring            Every register, wrong lengths, packets for other nodes, a  L3, S3
                ring reset at every byte offset
random          Random traffic with seeds 1 to 4, one run each             General
=============== ========================================================== ===========

The design review's cases (O, L, B, S and V) are listed in Wallisite-DIR
Design Review.

All twelve runs pass on the RTL in the sign-off runs of both levels
(``build/signoff/wdir_bank.full`` and ``build/signoff/wdir_slice.full``),
and on the bank's synthesized and final netlists from four start states
each (run 012). In the bank's sign-off, line and branch coverage are 100%
(423 and 168 points), and the testbench catches 27 of 30 mutants, 19 of 20
among those in control logic.

12.4 Figures
------------

The testbench prints the figures below. The sign-off holds the throughput
to its goal, and the testbench asserts the latency bounds. The sign-off's
bench may not look inside the slice, so there ``bank_latency_cycles`` is
the slice latency less the top's five cycles. ``make bank-latency`` binds a
monitor to the ports of every bank, measures the bank's latency there,
asserts the top's 3 cycles in and 2 out for every transfer, and prints the
last two figures. The values are those of the bank's bench run and of
``make bank-latency``.

=================================== ============== ========= ============
Figure                              Bound          Run       Measured
=================================== ============== ========= ============
``transactions_per_cycle``          at least 2.0   workload  2.0
``bank_latency_cycles``             at most 6      latency   5
``slice_latency_cycles``            at most 12     latency   10
``top_in_cycles``                   exactly 3      latency   3
``top_out_cycles``                  exactly 2      latency   2
=================================== ============== ========= ============

12.5 Sign-off
-------------

Each level is signed off by the ``signoff`` command with its own
configuration, ``signoff/wdir_bank.toml`` for the bank and
``signoff/wdir_slice.toml`` for the top. The bank is signed off first and
the top then reads its views, built by ``make handoff-bank``. The command
checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in both modes at SS
and FF with extracted parasitics, port budgets and port-register skew,
slew, capacitance and fanout, placement, routing, the power grid and
static IR drop, and DRC and LVS.

The bank has signed off. Its whole sign-off run gave ``SIGNOFF PASS
wdir_bank`` with 28 checks passed (run 012,
``build/signoff/wdir_bank.full``), with the figures below.

===================================== =====================================
Figure                                Value
===================================== =====================================
Setup slack, SS (func)                101.6 ps, TNS 0
Hold slack, FF (func)                 10.4 ps
Static drop                           0.388% (2.72 mV), limit 0.5%
Placed cells                          22,634 (3,257 um2), 3,380 registers
Utilization                           57.6% (cells, taps and macros)
Power, TT, workload window            29.65 mW (estimate)
Router violations, DRC, LVS           0, 0, clean
===================================== =====================================

The DRC deck ran on 48 of the bank's 240 windows, and ASAP7 gives no
antenna rule, so no antenna was checked. The top's whole sign-off has not
yet given a verdict.

Short scripts of the project cover what the command does not measure.
They are listed below with their make targets. ``make checks`` runs them
all, and ``make checks-bad`` runs each on a bad case that it must fail.

======================= ========================== ============================
Script                  Targets                    Check
======================= ========================== ============================
Scan shift              ``scan-shift-bank``,       A pattern shifted through
                        ``scan-shift-top``         every chain of the final
                                                   netlists and compared at
                                                   its output
Reset simulation        ``reset-x-bank``,          A four-state simulation in
                        ``reset-x-slice``          which no control output is
                                                   unknown after reset, on RTL
                                                   and netlists
Bank latency            ``bank-latency``           The latency run with a
                                                   monitor bound to the ports
                                                   of every bank, on the RTL
                                                   and the bank's final
                                                   netlist
Bank invariants         ``bench-invariants``       Every testbench run with
                                                   checkers bound into the
                                                   bank's RTL: credit loop,
                                                   update block, replacement
                                                   word and victim slots
Flat timing             ``flat-timing``            Setup and hold across the
                                                   hierarchy, both netlists
                                                   with their parasitics, at
                                                   SS and FF in both modes
Floorplan and scan      ``check-bank``,            Utilization, keep-outs, pin
                        ``floorplan-targets-top``  sides, macro orientation,
                                                   routing layers, the
                                                   reserved M7 tracks and the
                                                   chains
Cell mix                ``vt-share-bank``,         SLVT share at most 32%
                        ``vt-share-top``
Clock slew              ``clock-slew-bank``,       Slew at every clock pin at
                        ``clock-slew-top``         each corner and mode,
                                                   against the SDC's limits
Drop maps               ``ir-map``                 Static drop of both levels
                                                   together at 1.25 times the
                                                   measured power
======================= ========================== ============================

CI (``make ci``) runs on every change to the main branch, in two lanes
side by side. It runs lock, design, bench, coverage and mutants of both
levels (the top's on the copy patched for the base), lock, design and bench of the top after the FREEZE ECO (section 13), the bank's flow
through detailed placement with its floorplan and scan check, the bad cases
of every script, the equivalence of the placed bank with the RTL,
``signoff run --early`` on the placed layout of each level, and the top's
flow through detailed placement. The whole sign-off runs outside CI. No
single make target yet rebuilds every level from a clean checkout and runs
both sign-offs and the scripts in one pass. The design is signed off when
one such run gives SIGNOFF PASS at every level and the scripts pass. Until
then each miss stands in ``signoff/pending`` with its figure.

13 Spare cells and metal-only ECOs
==================================

13.1 Function of the base
-------------------------

Release 1.2 added the retry counters ``RETRY_LOCAL`` and ``RETRY_REMOTE``
to ``wdir_regs`` (Wallisite-DIR Slice Interface, section 9.3) as a
functional ECO on release 1.1's routed top. Release 1.3 lays both levels
out again with spare cells and carries that function in its base. The
top registers each port's ``RETRY`` handover for one cycle in
``retry_pulse`` and counts it in the next, as the error counters do with
their bank pulses. The change adds 36 registers to the top, and the
banks do not change.

The base is built from a patched copy. ``rtl/``, ``model/`` and ``tb/``
stay release 1.1's, and release 1.2's change stays the pair of patches
``eco/retry/rtl.patch`` and ``eco/retry/bench.patch``, which make applies
to a copy in the top's build folder. The testbench and the reference
model are locked at release 1.1, so a checkout whose ``rtl/`` took the
change would no longer pass its own bench. With the copy, ``rtl/`` and
``tb/`` remain a matching pair, each later function is one more pair of
patches in ``eco/``, and the base synthesizes the same sources that
release 1.2 signed off. The bank's modules take no part in either patch
(the retry patch adds two constants to ``wdir_pkg``), so the bank is
built from ``rtl/`` itself.

13.2 Spare islands
------------------

A spare island is a small block of unused cells placed among the logic,
so that a fix found after the base layers are made can be wired as a
metal-only change. Each level places its islands in a stage of its own
(``flow/bank/spares.tcl``, ``flow/top/spares.tcl``, procedures in
``flow/common/spares.tcl``) after global placement and before the scan
stitch and the clock tree.

The sites follow the globally placed logic. The core is cut into squares
of ``SPARE_PITCH``, and each square that holds at least 100 logic cells
gets one island at the logic cell nearest the centre of its cells. Any
cell still farther than ``SPARE_REACH`` from every island then gets an
island in the middle of the far cells around it, until every cell is
covered, distance being the straight line between cell centres. Cells
that global placement left over a macro are not counted,
and at the top no island stands where the spine crosses the channel or
within 12 um of it, since that is the most crowded spot of the top's
routing. The top places for a reach of 25 um, because its repair and
clock buffers join after the islands, so that every final cell stays
within 30 um. The island nearest the ring node holds ``ring_clk`` flops,
and every other island's flops are on ``clk``.

Each island's mix follows what release 1.2's cones used (inverters,
AND and OR terms, AND-OR cells and scan flops) and what a metal-only fix
needs. The kit has no 2:1 multiplexer, so an AO22 with a spare inverter
on the select takes its place. The bank's islands are larger, since its
logic lies in one wide band. The mix is given below.

=================== ====== ===== =========================================
Cell                Bank   Top   Use
=================== ====== ===== =========================================
SDFHx1 (scan flop)  2      2     New state, on a chain and a clock leaf
INVx1, INVx3        3, 1   2, 1  Inversion, two drives
BUFx2, BUFx4        1, 1   1, 1  Buffering, two drives
NAND2x1, NOR2x1     2, 2   1, 1  Gates
AND2x2, OR2x2       1, 1   1, 1  Gates, as release 1.2's cones used
AOI21x1, OAI21x1    1, 1   1, 1  Gates, or a NAND2 with one input tied
AOI22x1, OAI22x1    1, 1   1, 0  AND-OR terms
AO32x1              1      0     AND-OR term, as release 1.2's cones used
AO22x1              2      1     2:1 multiplexer
XOR2x1, XNOR2x1     1, 1   1, 0  Parity, compare
HB3xp67             2      2     Delay for hold
TIELOx1             3      2     One for every 12 spares
=================== ====== ===== =========================================

Every spare input sits on a tie cell of its own island, every output is
open, and every spare except the flops is held from repair. Spare flops
stay free, because the tree builder stops on a flop that may not be
touched, so repair may size them. The flops are scan flops on the
chains and sinks of the clock tree from the start, with D on the tie.
A flop that an ECO uses is then already on its chain and its leaf, the
ECO leaves the tree and the chain order as they are, and the shift
paths through it were timed and repaired with the base. The cost is
their clock load (28 flops in each bank and 46 at the top).

The counts are below, from run 034. The share counts the spares, tie
cells included, against all logic cells of the final layout.

=========== ======== ============ ========= ============================ =====================
Level       Islands  Spare cells  Share     Area                         Farthest logic cell
=========== ======== ============ ========= ============================ =====================
Bank        14       392          1.70 %    44.7 um2, 1.36% of cell area 29.7 um
Top         23       460          2.41 %    54.4 um2, 1.66% of cell area 25.7 um
=========== ======== ============ ========= ============================ =====================

``make spare-check-bank`` and ``make spare-check-top`` hold each level's
final layout to these rules: every spare's inputs on a tie of its island
(flops: clock, scan enable and chain excepted), outputs unloaded or on
the chain alone, the mix of every island, every logic cell within 30 um
of an island, and the share within 1.5 to 2.5 %. With ``ECO=1`` the
check reads the ECO's map and exempts the spares that it names from the
tie and output rules (at commit 14d2869, section 13.3). ``make spare-check-bad`` shows the check failing
on a moved tie, a loaded output, a deleted island and a map that names
a missing cell. The islands and their contents are listed in
Wallisite-DIR Slice Integration Notes, section 11.

13.3 FREEZE as a metal-only ECO
-------------------------------

Release 1.3 proves the spares with a small change, ``FREEZE`` in bit 31
of ``RETRY_LOCAL`` and the ``ID`` revision 0x03 (Wallisite-DIR Slice
Interface, section 9.3). Its RTL and bench changes are
``eco/freeze/rtl.patch`` and ``eco/freeze/bench.patch``, applied after
the retry patches. Every grade that make builds synthesizes them into
its base. The ECO itself, described below, is release 1.3's: its stage
scripts, make include, map, start sums and sign-off configuration stay
in ``eco/freeze`` outside the build, and ``make ECO=1`` runs them at
commit 14d2869, where they stood in ``flow/eco`` and ``signoff``.

No tool computes a functional patch. ``eco/freeze/spares.map`` maps the
change onto named spares by hand, from the base's final netlist, each
function on the island nearest the cells that it drives. It uses 13
spares on three islands (00, 05 and 14), the flop for ``FREEZE`` among
them. The counters stop by an OR of ``FREEZE`` into the inverted event
of the local side and into the full flag of the remote side, each where
the counter's logic reads it. Bit 31 of the read data takes five cells,
since the base's decode of address 0x34 is wired up to M6 and is built
again from its inputs, and bit 0 of ``ID`` one OR. The upright
``FREEZE`` runs 155 um to three islands, so an INVx3 drives it and a
BUFx4 the branch to island 05. Where the base offered
several nets with one function, the map takes one wired on M1 to M4
alone, so that the route leaves the masks above them as they were.
That choice follows the base: on the base of run 036 the reset copy
that the freeze's next state had read is wired up to M5, so it reads
the reset's inverse and the write data's inverted bit through a NOR2
instead (run 036, section 5). A map is checked against each new base
that way, and the spares stage stops on a base net that the base
lacks.

=================== ============================================================
Stage               Action
=================== ============================================================
Start               The base top's final database, checked against
                    ``eco/freeze/start.sha256`` by ``make eco-start-check``
Spares              ``eco/freeze/spares.tcl`` moves each mapped spare pin from
                    its tie net to its net and each listed base pin onto the
                    spare's output. It adds, removes, moves and resizes no
                    cell
Route               ``eco/freeze/route.tcl`` gives the touched nets guides on M2
                    to M4 and takes the wires off those that lost a pin. Every
                    other net is held as a special net while the detailed
                    router runs on M2 to M4 alone
Finish              The top's own finish stage: the chain trace and the final
                    database, from which the GDS and views follow
=================== ============================================================

Timing is repaired with spares alone. The route stage stops on any
slew, capacitance or fanout over its limit on the routed wires, which
first caught the ``FREEZE`` net driven by one INVx1 (498 ps of slew),
and with the stronger drive the touched paths kept 25 ps of hold at FF
and 190 ps of setup at SS in the flow's extraction (run 035). The ECO changes the masks M1, V1, M2,
V2, M3, V3 and M4, and leaves V4 to V9, M5 to M9 and Pad as they were.

13.4 Sign-off of the ECO
------------------------

The top after the ECO has its own configuration,
``eco/freeze/wdir_slice_eco.toml``, with the slice's locked limits, the
sources patched for ``FREEZE`` and a ``[frozen]`` table whose start is
the base top's routed layout. It keeps ports, pins, pin order, outline,
base layers and clock tree, and names in ``layers`` every metal and via
layer that the ECO leaves as it was. Nothing needs an exception, since
the flop that the ECO uses was a clock sink from the start. Equivalence
compares the final netlist with the synthesized patched RTL, and the RTL
check compares it with the patched RTL. ``make signoff`` then runs every
own check with ``ECO=1`` on the top after the ECO: the scan shift
through every chain, the reset simulation, flat timing, the clock slew
and the spare check with the map, which exempts the used spares.

Release 1.2's functional ECO, on a release without spares, placed 548
new cells and changed every base layer. Its scripts stand in release
1.2's commit.

14 Clock arrival of the banks and the top
=========================================

14.1 Cause
----------

The port budgets count from the mean clock arrival over the slice's
registers (section 10.1), and a chip's tree balances the slice's ``clk``
pin on that mean too. The banks hold 13,660 of the slice's 18,974
registers. In the base of run 034 the banks' registers clocked 20.1 ps
before the top's at FF and 41.8 ps at SS (flat timing), so the mean fell
17 ps before the top's port registers at FF, and flat timing read the
input ports' hold at -9.20 ps against the top's own +8.3 ps.

The top's tree builder takes each bank's ``clk`` pin as a sink and
balances it by the insertion delay of the bank's view, its
``max_clock_tree_path``: the latest of the bank's registers, with the
late derate of 5% in. It reads that figure from the view read first,
the slow one, and builds the tree at that corner. On the estimates of
the tree stage it hung the banks' pins 247 ps before the top's mean at
SS, where the slow view's figure at the pin's slew is 234 to 238 ps and
the mean latency of the bank's registers 217 ps (midway between early
and late). Built again with the fast view read first, the same tree
hung them 137 ps before the top's mean at FF, the fast view's own
figure (run 036, section 2). So the banks' registers clocked 30 ps
early at SS. At FF the same tree gives 15 ps: the path to a bank's pin
has more wire and fewer cells than the paths to the top's registers,
and its delay falls by 1.61 times from SS to FF where theirs falls by
1.69. Routing added 11 ps at SS and 5 at FF, since the top's tree has
the longer wires. The flow's hold margin at the ports, the lever of run
034, moves neither mean.

14.2 Fix at the top
-------------------

The fix is made at the top, after the tree is built and before any
repair (``flow/top/clock_tree.tcl``, procedures in
``flow/top/bank_clock.tcl``). A change in the bank would move its own
latency, and the top's builder would take it in with the same error.

- The bank's hand-off gains ``wdir_bank.slow.latency`` and
  ``wdir_bank.fast.latency`` (``flow/bank/latency.tcl``, one corner a
  session, as the views): the count, mean, least and greatest clock
  latency of its 3,415 registers from the ``clk`` pin, midway between
  early and late, at slews of 0, 10, 20, 40 and 80 ps on the pin.
- The tree stage reads, at each corner, the mean arrival at the top's
  registers and, for each bank, the arrival at its ``clk`` pin plus the
  bank's mean latency at the pin's slew. While the banks' registers
  clock more than half a step (8.5 ps) before the top's at FF, each
  bank's ``clk`` pin gets one more ``BUFx2_ASAP7_75t_R`` in front of it,
  held from repair, for at most three rounds. The stage stops with an
  error if the gap at FF is still over 17 ps. Its report is
  ``8_clock_tree.banks.rpt``.

One cell a bank was enough: the estimates read the gap at 30.1 ps (SS)
and 14.7 ps (FF) before and at -4.4 and -0.9 ps after. The cell's delay
is about 17 ps at FF and 31 ps at SS. In a trial on the same tree, one
LVT clock buffer (``BUFx4_ASAP7_75t_L``) on each pin left +4.2 ps at SS
and one ``BUFx2_ASAP7_75t_R`` -0.9 ps, both about 0 at FF (run 036,
section 2). The RVT cell was taken, since routing then adds about 11 ps
at SS and 5 at FF to the top's side. The four cells add 0.29 um2 to a
tree of 623 buffers.

14.3 Effect
-----------

Flat timing of the routed slice, before (run 034's top) and after (run
036), on the same bank:

=========================================== ============ ============
Flat timing, ``func``                       Run 034      Run 036
=========================================== ============ ============
Banks' registers, mean arrival, FF          227.3 ps     243.1 ps
Top's registers, mean arrival, FF           247.4 ps     248.3 ps
Top's port registers, mean arrival, FF      250.1 ps     250.8 ps
All registers, mean arrival, FF             232.9 ps     244.6 ps
Banks' registers, mean arrival, SS          375.6 ps     409.9 ps
Top's registers, mean arrival, SS           417.4 ps     419.9 ps
Top's port registers, mean arrival, SS      417.8 ps     420.0 ps
Gap, top's mean less banks' mean, FF / SS   20.1 / 41.8  5.2 / 10.0
Spread (sd) at FF: banks, top, ports        2.2, 3.3,    2.2, 3.1,
                                            2.5 ps       2.6 ps
Setup at SS, between registers              +108.2 ps    +108.2 ps
Hold at FF, between registers               +10.0 ps     +10.3 ps
Hold at FF, all paths (input ports)         -9.20 ps     +10.33 ps
Hold at FF, input ports alone               -9.20 ps     +13.12 ps
Bank to top: setup SS / hold FF             +131.4 /     +187.8 /
                                            +20.6 ps     +21.1 ps
Top to bank: setup SS / hold FF             +224.9 /     +214.7 /
                                            +71.4 ps     +54.3 ps
=========================================== ============ ============

The banks now clock 5.2 ps before the top at FF and 10.0 ps at SS,
within the aim of about 10 ps at FF. Paths out of the banks lost the
hold padding that the early launch had asked for and gained 56 ps of
setup; paths into the banks, whose capture moved later, gave up 17 ps
of their wide hold margin and 10 ps of setup.

=========================================== ============ ============
Top                                         Run 034      Run 036
=========================================== ============ ============
Hold cells, all                             3,091        2,683
Hold cells where spine and channel cross    149          133
Global route, tracks over the adjusted      716          717
capacity after the first route
Same, at the end of the stage               779          789
Placed cells                                19,125       18,712
SLVT share                                  0.4%         2.5%
=========================================== ============ ============

The hold cells are counted by ``scripts/crossing_holds.py`` on each
final DEF, the crossing being the box between the four banks' inner
edges. The balance took 408 hold cells out, 16 of them at the
crossing, but left the global route's overflow where it was, so the
skew did not drive it. The overflow stands where the spine crosses the
channel beside the east banks' input pins, with free tracks on every
edge, and detailed routing ends clean; it follows the wiring demand of
the crossing's logic, which run 034 traced to the bank view's port
timing (its section 3).

15 The 1 GHz grade
==================

15.1 Definition
---------------

The 1 GHz grade is the slice of release 1.3 with its core clock at
1.000 ns at SS, laid out anew in the same outline with the same pins and
bumps, so that a chip can take either grade. Its levels are
``wdir_bank_1g`` and ``wdir_slice_1g``, built by ``make GRADE=1g`` into
folders of their own, and its limits are the 900 MHz limits with the
core clock's period at 1.0 ns. The constraints read the grade from
``WDIR_GRADE`` (``900m`` or ``1g``), which the flow and the grade's
sign-off configurations set.

The following stay as in release 1.3.

================================ =========================================
Item                             Value
================================ =========================================
Function                         Release 1.1's RTL with release 1.2's retry
                                 counters and release 1.3's ``FREEZE``,
                                 both synthesized into the grade's base
Ports and pin positions          Every pin on the same layer at the same
                                 place, at both levels
Outline                          Bank core 154.656 x 136.08 um (die
                                 22,320.2 um2), slice 100,777.9 um2
Bumps and layers                 The same bumps; M6 in the bank, M7 at the
                                 top with one M7 track in three left free,
                                 M8 and M9 for power
Spare islands                    About 2% of the cells, every logic cell
                                 within about 30 um of an island
Scan and ring                    Full scan, shift at 100 MHz; ring at
                                 100 MHz
Port delays                      450 ps (local), 560 ps (remote and snoop),
                                 4 ns (ring), from the mean clock arrival
Uncertainty                      35 ps setup, 8 ps hold
Throughput and latency           2.0 transfers a cycle, 12 cycles at the
                                 slice and 6 in the bank, uncontended
Mutants and coverage             As section 12
================================ =========================================

The neighbours' port delays do not scale with the grade, so every
port path loses the full 111 ps. The grade is free to change the Vt
mix (SLVT at most 32% of the cells at each level), sizing and
buffering, placement inside the floorplan (a bank's macros may move
inside its outline where a path calls for it), the clock trees, the
partitions' port budgets, and the pipeline where a timing report shows
a path that no cell change can close. The locked testbench must pass
unchanged at 1.0 ns, which it takes as its period argument.

The grade's targets are setup at SS of at least +10 ps at each level
and in flat timing (in ``func``, with the 35 ps uncertainty in), hold at
FF of at least +8 ps at each level and flat on every path, shift met at
each level and flat with every chain simulated, and a static drop of at
most 3% per rail at 1.25 times the peak power of the workload run at
1.0 ns, at the top and in every bank. The period at which the worst
flat path would just meet is given as the grade's headroom.

15.2 Release 1.3 at 1.0 ns
--------------------------

Before any new layout, release 1.3's routed bank and top (after the
``FREEZE`` ECO) were timed at 1.0 ns on their own parasitics, without a
change (run 038). The parasitics are those that flat timing extracts,
and ``make path-classes`` gives every endpoint one class by its worst
path. The commands were ``make ECO=1 TIME_GRADE=1g flat-timing`` and
``make ECO=1 TIME_GRADE=1g path-classes`` on release 1.3's build, which
run at commit 14d2869.

The table below gives each class's failing endpoints (setup at SS below
zero) and worst setup slack in ps. A dash marks a class that the view
does not hold. No endpoint of any view fell below +8 ps of hold at FF.

=========================================== ============ ============ ============
Class                                       Bank alone   Top alone    Flat slice
=========================================== ============ ============ ============
SRAM read to tag compare, ECC, way select   0 / +8.85    --           0 / +19.75
Replacement macro                           0 / +101.65  --           0 / +101.65
Write-back and update                       2 / -2.80    --           8 / -2.80
Other bank logic                            0 / +5.41    --           0 / +5.41
Queue macros                                --           0 / +143.69  0 / +143.69
Arbiter with aging                          --           0 / +137.30  0 / +137.30
Crossbar                                    --           0 / +145.36  0 / +145.36
Merges and response steering                --           0 / +98.95   0 / +98.95
Other top logic (ring crossing bound)       --           0 / +64.49   0 / +64.49
Bank to top, across the banks' pins         0 / +152.76  0 / +553.10  0 / +554.68
Top to bank, across the banks' pins         0 / +156.25  0 / +347.24  0 / +347.04
Local inputs, 450 ps                        --           0 / +52.52   0 / +58.32
Remote inputs, 560 ps (``rreq``)            --           0 / +14.04   0 / +19.83
Local outputs                               --           0 / +99.31   0 / +77.31
Remote outputs                              --           0 / +64.38   0 / +42.37
=========================================== ============ ============ ============

In the bank alone, the banks' pins are its own ports against the 500 ps
budgets; at the top alone they start or end at a bank's timing view.

Only the write-back and update class fails, in each bank. Its worst
path runs from ``u_victim.slot_valid[0]`` to
``u_decide.decided_entries[767]`` through 24 cells (8 LVT, 6 RVT, 10
SLVT) with 915.5 ps of cell delay, 18.9 ps of wire, one net of fanout 28
and 27.3 ps of capture-clock skew against it. The second endpoint
(-0.95 ps) starts at ``u_read.found_hit_entry[30]``. The planned fix is
the cheapest: the RVT cells of both paths to LVT. A trial in the
timer's memory alone, on the same wires, took the two endpoints to
+36.45 and +46.69 ps and left the bank's worst at +5.41 ps (other bank
logic, a fanout of 64 from ``u_issue.stage_bypass``), with hold
unchanged at +11.15 ps. Sizing the fanout-28 and fanout-64 drivers comes
next, placement and skew after that. No class calls for a pipeline
change.

The SRAM read cycle keeps +8.85 ps in the bank (239.8 ps of macro
clock-to-output, 15 stages). The ``rreq`` inputs, at +125.0 ps at
900 MHz on the same view, keep +14.04 ps at the top alone and +19.83 ps
flat, where the budget counts from the mean over all registers. The
top's own logic keeps over +98 ps; its worst path is the ring crossing,
whose bound is one core period. Every figure of the SRAMs and queue
macros rests on their typical-only views, so those classes are
estimates.

15.3 Closure
------------

The grade is laid out anew from synthesis at 1.0 ns, with the flow of
release 1.3 and three changes, each found on a layout of the grade and
kept to the grade (run 039). The bank keeps release 1.3's core of
154.656 x 136.08 um (``bank_CORE_SIZE``), where the 900 MHz grade sizes
it from utilization, so that its outline and pins stay as they were.

The failing class of section 15.2 was closed by the cheapest means, Vt
and sizing: synthesis and the repair steps of the flow, run at the
grade's period, took the write-back and update paths to +75.4 ps in
the bank alone (18 cells: 6 LVT, 7 RVT, 5 SLVT). No placement, clock
or pipeline change was needed, and no useful skew is used. The SLVT
share rose from 0.9% to 1.0% in the bank and from 2.5% to 4.9% at the
top.

The first layout met setup with room (sign-off, slack and clocks only:
bank +71.2 ps, top +45.0 ps; flat +35.9 ps) but missed hold at FF: bank
+8.04 ps, top +7.60 ps and flat +7.12 ps, the last on a spare flop's
scan hop into a crossbar register behind a clock gate. Both levels lost
3 to 8 ps of hold at FF between global and detailed routing (bank
+11.9 to +8.5 ps, top +15.0 to +7.1 ps in the flow's own timing),
because the global routes price the clock wires short. The fix is a
stage on each routed level, ``12_1_hold_eco`` in the bank and
``10_1_hold_eco`` at the top, which repairs hold on the extracted wires
to 12 ps and routes only the changed nets again, taking back a round
that loses. On the first layout it added one hold cell in the bank and
three at the top.

The bank's hold repair in the clock-tree and global-route stages padded
ends that already met its 10 ps margin, as it has since release 1.0.
The grade repairs to the margin alone, as the top does, and leaves the
last misses to the hold stage, which then added 173 cells on the routed
bank (hold +6.0 to +12.1 ps). The bank's hold cells fell from 2,587 to
1,830. The top's clock tree needed no cell before the banks' ``clk``
pins (section 14.2): its estimates put the banks' registers 0.3 ps
before the top's at FF and 9.9 ps at SS.

The first top placed its pins anew, and 500 of its 546 signal pins
stood elsewhere or on another layer than release 1.3's, so it was no
drop-in. The grade's pin stage now places every signal pin on the layer
and at the box of release 1.3's pin table (``eco/release_1_3``, written
from release 1.3's hand-off LEF by ``scripts/lef_pins.py``), and stops
if any differs; ``make lef-pins`` compares both levels' abstracts with
those tables. With the pins fixed, flat timing counted the input ports'
hold from a mean that the banks' earlier registers pull about 5 ps
before the top's own at FF, and read +7.15 ps into ``snp_ready``. The
top's hold stage therefore keeps 15 ps (40 hold cells), which gave
+9.73 ps.

The layouts, by the flow's own timing and by flat timing of the final
layouts (setup at SS, hold at FF, ``func``):

============================ ========== ========== ========== ==========
Figure                       First      Hold       Bank to    Release
                             layout     stages     margin     1.3's pins
============================ ========== ========== ========== ==========
Bank, setup / hold           +66.1 /    +66.1 /    +57.9 /    as before
                             +8.5 ps    +12.5 ps   +12.1 ps
Top, setup / hold            +35.4 /    +81.0 /    +81.0 /    +45.7 /
                             +7.1 ps    +12.7 ps   +12.4 ps   +15.1 ps
Flat, setup all paths        +35.89 ps  +66.08 ps  +64.55 ps  +61.98 ps
Flat, hold all paths         +7.12 ps   +12.50 ps  +12.01 ps  +9.73 ps
Hold cells, bank / top       2,587 /    --         1,830 /    1,830 /
                             2,774                 2,465      2,329
Top's pins as release 1.3's  no         no         no         yes
============================ ========== ========== ========== ==========

The flat figures of the last two columns are read with the constraints
after the parasitics (section 15.4). The top's setup rose from the
first layout to the second with the bank's new timing views, on the
same flow, and fell in the last when the hold stage's first round took
a path that setup shares. Flat timing of the last layout puts the
banks' registers 4.8 ps before the top's at FF and 17.0 ps at SS. The
grade's headroom, the period at which the worst flat path would just
meet, is 1000 - 61.98 = 938.0 ps (1.066 GHz), since every path, the
port paths included, loses the same amount.

15.4 Budgets at 1.0 ns
----------------------

The neighbours' port delays stay, so each port path loses the whole
111 ps, and the bank's ports share the shorter cycle with the top. The
budgets below follow from the figures of section 10 at 1.0 ns.

====================================================== ========== ==========
Budget                                                 1.111 ns   1.000 ns
====================================================== ========== ==========
Local, scan and test ports, inside (less 450 and 35)   626 ps     515 ps
Remote and snoop ports, inside (less 560 and 35)       516 ps     405 ps
Bank port budget, in and out                           555 ps     500 ps
Read cycle, macro pins to register (section 10.3)      806 ps     695 ps
Crossing and reset bound                               1,111 ps   1,000 ps
====================================================== ========== ==========

The bank's budgets stay at half the cycle each way. With both levels in
view, the paths across the banks' pins keep, at SS in ``func``:

=================== ============================= =========== ===========
Direction           Bank alone, at its 500 ps     Top alone,  Flat
                    budget                        bank views
=================== ============================= =========== ===========
Bank to top         +183.26 ps                    +563.54 ps  +564.21 ps
Top to bank         +175.85 ps                    +286.94 ps  +286.90 ps
=================== ============================= =========== ===========

Each direction keeps over 175 ps at each level, so neither budget
calls for a move, and the layouts of run 034, where a bank repaired to
a wide margin asked its inputs for data earlier, are not repeated. The
narrowest interfaces are the remote inputs: ``snp`` keeps +50.65 ps at
the top alone and +61.98 ps flat (the worst flat path), ``revict``
+83.82 and +95.14 ps, ``rreq`` +110.28 and +121.61 ps. The figures are
those of the final layouts (run 040) by ``make GRADE=1g path-classes``.

Flat timing now reads the constraints after the parasitics, so that
the port budgets count from the register nearest the mean arrival with
the wires in; read before them, the input ports' hold at FF read 3 ps
worse (+9.01 against +12.01 ps). The parasitics are read again after
the constraints, so that the outputs' loads are priced.

15.5 Hold cells
---------------

Hold cells are the instances named ``hold*`` in each final DEF.

============================== ============ ============ ============
Level                          Release 1.3  Grade, first Grade, final
                                            layout       layout
============================== ============ ============ ============
Bank (each of four)            2,304        2,587        1,830
Top                            2,683        2,774        2,329
============================== ============ ============ ============

The bank's fall comes from repairing to its margin (section 15.3): 173
of its 1,830 cells were added by the hold stage on the routed bank. The
top's hold stage added 40 cells at its 15 ps margin. Release 1.3's
bank, repaired to its margin in run 030, missed its own hold and setup
targets; the grade's bank meets them, since the routed hold stage mends
what routing takes.

15.6 Routing where the spine crosses the channel
------------------------------------------------

The top's global route reads tracks over the adjusted capacity where
the spine crosses the channel: 717 in release 1.3 and 514 in the
grade's final layout (the first route's total). The overflow lies in the
mouth of the east channel, x 181 to 194 um and y 140.8 to 152.8 um, on
the horizontal layers (M2, M4 and M6), and detailed routing ends clean
at both grades. The picture below, drawn by ``make GRADE=1g
crossing-detours`` on the grade's final layout, shows the overflowed
gcells over the die (yellow one track over, dark red five or more), the
pins of the nets through them (blue) and the east banks' pins
(magenta).

.. image:: images/crossing_overflow_1g.png
   :width: 600
   :alt: Global-route overflow at the mouth of the east channel

The cause is the placement of the crossbar. The east banks' half of it
(the ``slot_word`` registers of ``g_bank[1]`` and ``g_bank[3]``) takes
its data from the queue words in the spine and feeds the east banks'
``in_data`` pins, which face the spine at x 183.546 um. The spine near
the crossing is full at the placement density of 0.60, so global
placement puts 310 (release 1.3) to 365 of those 512 registers into the
east channel, and every such bit crosses the 11.88 um mouth twice. The
capacity there is the same in every release: the core grid's M5 strap
pairs every 2.16 um drop via stacks onto each rail of the channel, which
cuts the horizontal tracks of those gcell columns to 8 to 13.

Two fixes at the cause were tried at global route on the grade's top,
each in a scratch build. A placement density of 0.68, so that the spine
keeps more of the crossbar, moved only 58 of the 365 registers back
(307 stayed in the channel), cut the overflow from 482 to 310 tracks,
and took the setup slack at global route from +72.3 to +6.0 ps. A fence
that held the east half of the crossbar (520 cells) in the spine's east
half beside the crossing (x 171 to 183.5 um, y 105 to 190 um) kept every
one of those registers out of the channel, but the spine could then not
be routed: global routing ended 14,249 tracks over and stopped
(GRT-0116). Neither was kept. A sparser M5 grid over the channel would
add capacity there but changes the grid and its drop, and was not
tried.

The overflow is therefore shown to put no detour on a path that is
critical at 1 GHz. ``make crossing-detours`` takes every net with a wire
through the overflowed gcells, compares its routed length with a
Steiner estimate and times it flat at SS. On the grade's final layout
1,096 nets pass through the 286 overflowed gcells; 31 are routed over
1.2 times their estimate (worst setup slack +155.4 ps) and 2 over 1.5
(+161.3 ps), against the 50 ps that the check takes as critical. The
least slack of any net through the overflow is +62.0 ps, on two clock
nets of the tree's trunk, which carry the worst slack of their domain
with no detour (1.00 and 1.02); the least of a signal net is +115.6 ps.

15.7 Power and drop
-------------------

The workload runs at 1.0 ns, so the sign-off's power is that of 1 GHz
with the grade's SLVT leakage in: 132.14 mW for the slice and 30.09 mW
a bank, against 130.77 mW and 29.87 mW at 900 MHz (run 040). The SRAMs
and queue macros, 112.4 mW of it, count with the specification's
estimates at full rate, which the locked limits keep at their 900 MHz
values; the logic's power rose by 7%, from 18.4 to 19.7 mW.

The top's grid read 1.62% of its 1.9% share at 900 MHz. Scaled by the
clock rate alone it would read 1.80%, under the share, so the grid, M8
and M9 and the bumps stay as in release 1.3. The sign-off read 1.632%
for the top's grid and 0.454% in the bank (share 0.5%), at the
unscaled SRAM estimates. The project's drop maps take the SRAM
estimates times 1.111 and solve both levels at 1.25 times the peak:
the worst sum is 1.314% of 0.70 V (VDD at ``u_bank2``), against 3%.

15.8 Sign-off
-------------

Both levels were signed off whole with ``--record`` (run 040):
``SIGNOFF PASS wdir_bank_1g`` with 28 checks and ``SIGNOFF PASS
wdir_slice_1g`` with 29, each with the grade's goals of +10 ps setup and
+8 ps hold. Every own check of the grade passes on the final layouts:
flat timing at 1.0 ns, the spares, the chains and their shift
simulation, the reset simulations, the bank latency and invariants,
the drop maps, SLVT, the floorplan targets, the clock slews, the
hand-off views with their loading check, their port arcs against flat
timing and the route across the slice's abstract, and ``make lef-pins``
against release 1.3's abstracts.

Release 1.4 is commit 2ab0823. Its release run, ``make GRADE=1g signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the locked
limits with an empty home folder, passed at both levels (29 and 30
checks under the release bars) with every own and hand-off check, in
1 hour 46 minutes, and rebuilt both final DEFs equal to those signed off
(run 042).

16 The 8-way derivative
=======================

16.1 Definition
---------------

The 8-way derivative (release 1.5) sets ``WAYS`` to 8, the
specification's planned associativity, in four 256x128 SRAMs a bank:
24 SRAM macros in the slice (16 of 256x128, 4 of 256x32 and 4 of 64x64)
against 32 at 12 ways. Wallisite-DIR Slice Interface, section 12 gives
what stays and what changes at the ports and registers. The levels are
``wdir_bank_8w`` and ``wdir_slice_8w``, with the 900 MHz limits and no
outline goal until this section's outline joins them, and ``make
GRADE=8w`` builds them in folders of their own.

The frozen RTL keeps 12 ways. A hardened bank is instantiated with no
parameter override, so the derivative sets the package's ``BANK_WAYS``
in its own patched copy of the sources, after release 1.2's retry
counters and release 1.3's ``FREEZE``, as the 1 GHz grade synthesizes
both. The flow, constraints, clocks, port budgets, layers, spare
islands, scan and targets are release 1.3's. The outline, the floorplans
of both levels, the pin positions, the bumps and the grid are new.

16.2 Bank outline
-----------------

The bank's outline is derived from its first synthesis at 8 ways (run
043) by the method of section 8.2, at 54% starting utilization.

================================================ ===========================
Item                                             Value
================================================ ===========================
Cells at the floorplan (13,782)                  1,985.1 um2
Entry macros (4 x 16.72 x 84.0 um)               5,617.9 um2
Replacement macro (8.36 x 42.0 um)               351.1 um2
Cells and macros                                 7,954.1 um2
Core at 54%                                      14,729.8 um2
Square core (side)                               121.4 um
Least width of the SRAM row (2 x 51.44 um)       102.88 um
Core height (84 + 42 um, in 2.16 um steps)       127.44 um
Core width (14,729.8 / 127.44, in 0.432 um)      115.776 um
Starting utilization                             0.539
Outline (2.16 um margin on each side)            120.096 x 131.76 um
Outline area                                     15,823.9 um2
================================================ ===========================

At 12 ways the SRAM row set the width, since a square core was too
narrow for three pairs. At 8 ways two pairs need only 102.88 um, less
than the square's side, and the band over the row sets the height
instead. The band holds the replacement macro (42 um tall) against the
north edge, and rows beneath that macro must be either none or at least
14 um inside the keep-outs, so the band is either 42 um or at least
60 um. The square's height of 121.4 um is below the taller choice
(144 um), so the core takes the band that just holds the macro, 126 um
rounded up to the 2.16 um step, and the width follows from 54%.

The aspect follows the data flow. The 512-bit read path of the eight
ways stays inside the two pairs' compare columns. With the width no
longer held to the row, each column is 24.448 um wide (20.448 um of
rows inside the keep-outs) against 18.112 um at 12 ways, for the tag
compare and syndromes of four ways. The decide band spans both columns
at 43.44 um, so each column's hit vector and syndromes reach it by a
short run north, and the band is next to the pins. The taller choice
(144.72 um) would have narrowed the columns to their 14 um minimum and
made the die 34.6 um taller and 1.9% larger, at a starting utilization
of 0.532.
The pins stand on the spine edge beside the band as at 12 ways, from
y = 90.16 to 127.44 um in the bank's frame: 37.28 um for the 318 pins,
one every 0.117 um, alternating between M4 and M6.

16.3 Bank floorplan
-------------------

The row along the south edge is laid out as follows in the bank's own
frame, from west to east. The replacement macro stands upright against
the north edge at the east end of the band, 1.44 um above the east
entry macro, with its pins facing the decide logic.

============================================ =============================
Part of the row                              Width (um)
============================================ =============================
Macro, MY, pins facing east                  16.72
Compare column for ways 0 to 3               24.448
Macro, R0, pins facing west                  16.72
Macro, MY, pins facing east                  16.72
Compare column for ways 4 to 7               24.448
Macro, R0, pins facing west                  16.72
Total, the core width                        115.776
============================================ =============================

16.4 Die
--------

The die follows from the banks, the spine and the channels by the method
of section 8.3.

=================================================== =========================
Item                                                Value
=================================================== =========================
Bank outline                                        120.096 x 131.76 um
Spine (24 um, in whole sites of 0.054 um)           24.03 um
Channel (at most 12 um, in whole rows of 0.27 um)   11.88 um
Margin to the die edge (two rows)                   0.54 um
Die width (2 x 120.096 + 24.03 + 2 x 0.54)          265.302 um
Die height (2 x 131.76 + 11.88 + 2 x 0.54)          276.48 um
Die area                                            73,350.7 um2
Against 12 ways (100,778 um2)                       -27.2%
=================================================== =========================

Eight slices to a socket save 0.219 mm2 against release 1.3. The banks'
lower-left corners are (0.54, 0.54), (144.666, 0.54), (0.54, 144.18)
and (144.666, 144.18) um for ``u_bank0`` to ``u_bank3``, with the
orientations of section 8.1. The spine runs from x = 120.636 to
144.666 um and the channels from y = 132.3 to 144.18 um, and the top's
M4 and M6 tracks are split at the channel's middle (y = 138.24 um).

16.5 Top floorplan
------------------

The queue macros stand against the west side of the spine as at
12 ways, the local pair at the south end (y = 10.572 to 67.564 um) and
the remote pair at the north end, each beside its ports. The merges
lie along the spine between the queues and the banks' pins, the local
merge to the south and the remote and snoop merges to the north. The
ring's node and registers lie in the west channel, and the test ports'
buffers in the east channel.

The crossbar and its staging stand at the middle of the spine, between
the south banks' pins (y = 90.7 to 128.0 um in die coordinates) and
the north banks' (148.5 to 185.8 um). The request pins of each bank
come first in the data flow's order and so lie nearest the channel,
which draws the crossbar to the crossing. At release 1.4 the east
banks' half of it spilled from the full spine into the mouth of the
east channel (section 15.6). On the derivative's first top, with
nothing to stop it, 339 of the east half's 520 cells went into the east
channel, and 95 of the arbiters' and staging cells as well. The first
global route ended 1,685 tracks over, and every horizontal overflow of
the congestion report (1,629 tracks) lay within 20 um of the crossing
(run 043).

The global placement therefore holds two blockages, which are removed
again before detailed placement: one over the first 15 um of the west
channel from the spine, and one over the whole east channel, whose
only logic is the test ports' buffers. The ring's logic stays in the
west channel beyond the mouth. Run 043 judged it at the first global
route, with the congestion report read by region.

==================================== =========== ============ ============
Blockages during global placement    East half   Total over   Horizontal
                                     in east     at global    over at the
                                     channel     route        crossing
==================================== =========== ============ ============
None                                 339         1,685        1,629
15 um into both mouths               232         63           5
25 um into both mouths               116         79           3
15 um west, whole east channel       0           54           0
==================================== =========== ============ ============

With the mouths alone the east half jumped the blockage and settled
further out, so the east channel is closed whole. The remaining 54
tracks are single tracks of M3, M5 and M7 along the spine beside the
crossing, and the 116 cells of the crossbar that stay in the west
channel are the arbiters' aging counters and output registers, 15 to
35 um from the spine beside the ring registers that set their limits.

The top's pins are placed by release 1.3's rules in the order of the
data flow, over the spine on the south and north edges and over the
channel on the west and east edges.

======== ===================================== ====== ========================
Edge     Groups                                Pins   Extent (um)
======== ===================================== ====== ========================
South    ``clk``, ``rst_n``, ``lreq``,         200    x = 121.6 to 139.4
         ``levict``, ``lrsp``                         (M5, free M7)
North    ``rreq``, ``revict``, ``rrsp``,       278    x = 124.1 to 143.3
         ``snp``, ``snp_ack``                         (M5, free M7)
West     Ring ports, ``ring_clk``,             26     y = 135.96 to 139.13 (M4)
         ``ring_rst_n``
East     ``scan_en``, ``test_mode``,           42     y = 133.37 to 143.16 (M4)
         ``scan_in``, ``scan_out``
======== ===================================== ====== ========================

16.6 Power, drop and bumps
--------------------------

The estimate of section 9.1 at four macros a bank is below. The
placeholder views' leakage and load scale with the macro count and the
logic with the cells at the floorplan.

=================================== ======= =========== ===========
Item                                Count   Each (mW)   Total (mW)
=================================== ======= =========== ===========
``fakeram_256x128``                 16      4.0         64.0
``fakeram7_256x32``                 4       1.5         6.0
Placeholder leakage and load        4       0.69        2.8
Bank logic                          4       2.42        9.7
``fakeregfile_64x64``               4       1.5         6.0
Top logic (run 031's measurement)                       4.29
Total                                                   92.8
=================================== ======= =========== ===========

The drop shares of section 9.2 stand unchanged, since they are shares
of the supply. The die holds 5 x 6 bumps with whole pads on the 50 um
pitch, 15 of each rail, centred at x = 32.651 + 50 *i* um and
y = 13.24 + 50 *j* um, with VDD where *i* + *j* is even; each bump
feeds the grid over its pad footprint. At 92.8 mW each rail carries
132.6 mA, 8.8 mA a bump and 11.0 mA at 1.25 times the peak, as at
12 ways, since the slice lost 30% of its power and 29% of its bumps.
The top's grid therefore keeps release 1.3's straps, and its early drop
estimate, with the flow's 30.59 mW a bank (the specification's 8-way
figure), read 0.747% of 0.70 V against the top's 1.9% share (run 043).

The bank's grid keeps release 1.3's rails and straps and gains straps
where rails stop far from one. Release 1.4's bank read 0.454% of its
0.5% share at sign-off, against 0.340% in release 1.3 at almost the same
power, on the same grid. Its drop map puts the worst point at the clock
leaf buffer of an entry SRAM (BUFx8, 16.2 uW) inside the first pair's
compare column. The rails there stop at the keep-outs of the two
macros, and the M5 strap that would feed the east end begins exactly
where the rails stop, so it gets no via: the rail runs 5.34 um past its
last via, fed from one side. Every SRAM's clock pin lies at the top of
a column beside such ends, and the 1 GHz clock tree put each SRAM's
leaf buffer 2.2 to 3.8 um from its pin, four of them on rail ends, where
release 1.3's stood 4.3 to 14.1 um away. The rail rose 2.26 mV from the
last via to that buffer, which is the whole rise. The derivative's
first bank read 0.295% at the same kind of point (run 044).

Each rail end at a macro keep-out that lies more than a quarter of the
strap pitch (1.35 um) past its net's last strap therefore gets an M5
strap of that net, at least 0.288 um from the other net's straps
(``bank_RAIL_END_STRAPS``). The derivative's bank gains eight, and its
longest such end falls from 4.94 to 1.05 um. The leaf buffers may then
stand at their pins. The released grades keep their grids.

16.7 Timing budget
------------------

The period, the port budgets of section 10.1, the boundary shares of
section 10.2 and the read cycle of section 10.3 stand unchanged, since
the clock, the constraints and the macros are the same. The read
cycle's compare and syndrome cover four ways in each column, as at
12 ways, and the victim choice spans 8 ways instead of 12. The bank's
pins lie at most 47.5 um from the channel's middle, against 56.0 um.

16.8 First full pass and sign-off
---------------------------------

The first full pass (run 044) laid out both levels, ran the sign-off
command whole at both levels and every own check. It failed in three
classes: the record, since no sign-off of the new levels had been
recorded yet; the top's levels check, which read the bank's verdict;
and the top's spare reach, where 25 repair buffers of the test ports'
wires stood up to 55.9 um from an island in the east channel, which
global placement had kept empty. Two figures passed narrowly: the
bank's spares (1.53% of its cells) and its drop at an SRAM's clock leaf
buffer on a rail end (0.295%).

The bank's rail-end straps (section 16.6), its spare squares of 30 um
and islands along the empty channel mended all three (run 045). Both
levels were then signed off whole with ``--record``: ``SIGNOFF PASS
wdir_bank_8w`` (27 checks) and ``SIGNOFF PASS wdir_slice_8w`` (29), and
every own and hand-off check passes. The figures are below.

=============================== ======================= =======================
Figure                          Run 044                 Run 045
=============================== ======================= =======================
Setup at SS, bank and top       +127.3 ps, +135.8 ps    +151.2 ps, +98.6 ps
Hold at FF, bank and top        +11.1 ps, +12.7 ps      +9.9 ps, +13.4 ps
Flat setup (func, registers)    +120.72 ps              +116.65 ps
Flat hold at FF (all paths)     +12.14 ps               +12.08 ps
Flat shift setup                +212.18 ps              +214.94 ps
Bank drop at sign-off           0.295% of 0.5%          0.161% of 0.5%
Top grid drop at sign-off       1.281% of 1.9%          1.277% of 1.9%
Drop maps, 1.25 x peak          1.149%                  0.910%
Power, slice and bank           94.15 mW, 20.79 mW      93.88 mW, 20.71 mW
Placed cells, bank and top      16,418, 18,285          16,427, 17,902
Placed instances                83,957                  83,610
SLVT, bank and top              0.3%, 1.1%              0.5%, 0.4%
Spares, bank                    9 islands, 1.53%        14 islands, 2.39%
Spares, top                     15 islands, 1.64%,      17 islands, 1.90%,
                                55.9 um (fails)         24.3 um
Top global route, over          54 tracks               26 tracks
=============================== ======================= =======================

The derivative's outline, in run 045's layouts, is a bank core of
115.776 x 127.44 um (14,754.5 um2) in an outline of 120.096 x
131.76 um (15,823.9 um2), and a die of 265.302 x 276.48 um
(73,350.7 um2).

