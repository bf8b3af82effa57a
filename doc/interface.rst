======================================
Wallisite-DIR Slice Interface
======================================

1 Overview
==========

Wallisite-DIR is one slice of the sparse coherence directory of a
two-socket server processor. It tracks the sharers of lines that can be
written while shared. Four request ports bring reads and evictions from the
local home agent and from the remote socket. Two response ports return one
decision for every transfer, and a snoop port sends the invalidations that
replacement requires. A byte-wide register ring on its own clock carries
control and error counts.

The slice holds 4 banks of 256 sets with 12 ways (``WAYS``). The line address
selects the bank with its two lowest bits. The slice runs at 900 MHz on
``clk``, and its 1 GHz grade at 1 GHz, with the same ports, budgets and
behaviour in cycles (Plan, section 15). The 8-way derivative holds 8 ways
in a smaller outline, with the same ports and budgets (section 12). The ring runs at up to 100 MHz
on ``ring_clk``, which is asynchronous to ``clk``.

2 Ports
=======

2.1 Port list
-------------

The slice has the ports below. Every valid/ready port transfers a word at a
rising edge of its clock where both valid and ready are high. A sender
holds valid and its data until the transfer. Ready may change at any time
and is never a function of valid in the same cycle.

======================== ===== ====== ========== ===========================
Port                     Dir   Width  Clock      Function
======================== ===== ====== ========== ===========================
``lreq_valid``           in    1      clk        Local request valid
``lreq_ready``           out   1      clk        Local request ready
``lreq_data``            in    64     clk        Local request word
``levict_valid``         in    1      clk        Local eviction valid
``levict_ready``         out   1      clk        Local eviction ready
``levict_data``          in    64     clk        Local eviction word
``lrsp_valid``           out   1      clk        Local response valid
``lrsp_ready``           in    1      clk        Local response ready
``lrsp_data``            out   64     clk        Local response word
``rreq_valid``           in    1      clk        Remote request valid
``rreq_ready``           out   1      clk        Remote request ready
``rreq_data``            in    64     clk        Remote request word
``revict_valid``         in    1      clk        Remote eviction valid
``revict_ready``         out   1      clk        Remote eviction ready
``revict_data``          in    64     clk        Remote eviction word
``rrsp_valid``           out   1      clk        Remote response valid
``rrsp_ready``           in    1      clk        Remote response ready
``rrsp_data``            out   64     clk        Remote response word
``snp_valid``            out   1      clk        Snoop word valid
``snp_ready``            in    1      clk        Snoop word ready
``snp_last``             out   1      clk        Last word of a victim sequence
``snp_data``             out   64     clk        Snoop word
``snp_ack_valid``        in    1      clk        Victim sequence acknowledge
``snp_ack_data``         in    12     clk        Acknowledged sequence
``ring_in_valid``        in    1      ring_clk   Ring input byte valid
``ring_in_ready``        out   1      ring_clk   Ring input ready
``ring_in_first``        in    1      ring_clk   First byte of a packet
``ring_in_last``         in    1      ring_clk   Last byte of a packet
``ring_in_data``         in    8      ring_clk   Ring input byte
``ring_out_valid``       out   1      ring_clk   Ring output byte valid
``ring_out_ready``       in    1      ring_clk   Ring output ready
``ring_out_first``       out   1      ring_clk   First byte of a packet
``ring_out_last``        out   1      ring_clk   Last byte of a packet
``ring_out_data``        out   8      ring_clk   Ring output byte
``clk``                  in    1                 Core clock
``rst_n``                in    1                 Core reset, active low
``ring_clk``             in    1                 Ring clock
``ring_rst_n``           in    1                 Ring reset, active low
``scan_en``              in    1                 Scan shift enable
``test_mode``            in    1                 Test mode
``scan_in``              in    20                Scan chain inputs
``scan_out``             out   20                Scan chain outputs
======================== ===== ====== ========== ===========================

``snp_ack_valid`` has no ready. The slice takes one acknowledge in every
cycle.

2.2 Port timing and electrical budget
-------------------------------------

Every port delay below counts from the mean arrival of its clock at the
port registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF.

================================================ ========= ========= ========
Ports                                            Input     Output    Mode
================================================ ========= ========= ========
``lreq_*``, ``levict_*``, ``lrsp_*``             450 ps    450 ps    func
``rreq_*``, ``revict_*``, ``rrsp_*``, ``snp_*``  560 ps    560 ps    func
``ring_*``                                       4 ns      4 ns      func
``scan_en``, ``test_mode``, ``scan_in``          450 ps    450 ps    func
All ports                                        3 ns      3 ns      shift
================================================ ========= ========= ========

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan
shift both are held at 1, and ``clk`` and ``ring_clk`` run at 10 ns.
``rst_n`` and ``ring_rst_n`` are asynchronous inputs.

3 Request and eviction words
============================

3.1 Format
----------

The four request ports carry the word below. The eviction ports use the
same format with the eviction opcode.

======= ================ ===================================================
Bits    Field            Meaning
======= ================ ===================================================
7:0     ``id``           Transaction ID, returned in the response
10:8    ``opcode``       Request ports 0 read, 1 read for ownership.
                         Eviction ports 0 evict. Other codes are illegal
11      ``private``      Page attribute private
12      ``read_only``    Page attribute read-only
18:13   ``requester``    Requester ID
60:19   ``line``         Line address, physical address bits 47:6
63:61                    Reserved, ignored
======= ================ ===================================================

The line address is divided as follows. The slice select bits choose the
slice upstream and are ignored here, so every request to this slice must
carry this slice's select value.

======= ============ =====================================================
Bits    Field        Use
======= ============ =====================================================
1:0     bank         Bank 0 to 3
9:2     set          Set within the bank
12:10   slice        Ignored, not stored
41:13   tag          29-bit tag held in the entry
======= ============ =====================================================

3.2 Requests
------------

A read (opcode 0) adds the requester to the line's sharers. A read for
ownership (opcode 1) makes the requester the only owner, and its response
lists the sharers that the home agent must invalidate before the write
proceeds. A request whose ``private`` or ``read_only`` bit is set is looked
up like any other. If it hits, it is served as a normal request. If it
misses, the line is not allocated and the outcome is ``UNTRACKED``.

3.3 Evictions
-------------

An eviction removes the requester from the line's sharers. Where it was the
last sharer or the owner, the way is freed. An entry in broadcast (overflow
set) is left unchanged, because its sharers are not known. An eviction of
a line that is not tracked is answered ``EVICT_MISS``. An eviction ignores
``private`` and ``read_only``.

4 Directory state
=================

4.1 Entry
---------

Each way of a set holds one 64-bit entry, protected by a (64,57) SEC-DED
code. Bit positions below are those used by the error-injection register.

======= ============== =================================================
Bits    Field          Meaning
======= ============== =================================================
28:0    ``tag``        Line address bits 41:13
31:29   ``state``      See below
37:32   ``ptr0``       Sharer pointer 0 (the owner in state OWNED)
43:38   ``ptr1``       Sharer pointer 1
49:44   ``ptr2``       Sharer pointer 2
55:50   ``ptr3``       Sharer pointer 3
56      ``overflow``   More than four sharers, invalidate by broadcast
63:57   ``check``      SEC-DED check bits
======= ============== =================================================

The state values are listed below. In state SHARED\ *n* the pointers 0 to
*n*-1 are valid and the others are zero.

======= =========== ======================================================
Code    State       Meaning
======= =========== ======================================================
0       INVALID     Way free
1 to 4  SHARED1..4  One to four sharers. With ``overflow`` set the state is
                    SHARED4 and the pointers are not used
5       OWNED       One owner, ``ptr0``, which may write
6       LOST        An uncorrectable error destroyed this entry
7                   Never written. Read as LOST
======= =========== ======================================================

4.2 Transitions
---------------

A lookup compares the tag with every way in states 1 to 5. A LOST way
never hits. The table below gives the new entry for each hit, with R the
requester. Every hit returns the entry as it was before the update in the
response (section 5).

======================== =========================== ==============================
Before                   Read                        Read for ownership
======================== =========================== ==============================
SHARED\ *n*, R listed    Unchanged                   OWNED by R
SHARED\ *n*, *n* < 4     SHARED\ *n+1*, R appended   OWNED by R
SHARED4, no overflow     Overflow set                OWNED by R
Overflow set             Unchanged                   OWNED by R, overflow clear
OWNED by R               Unchanged                   Unchanged
OWNED by another         SHARED2, owner then R       OWNED by R
======================== =========================== ==============================

Where two rows match, the upper one applies.

When the overflow bit is set, the four pointers keep the values they had
and are reported in ``prev_ptr``. A hit that leaves the entry unchanged
still counts as an access for replacement (section 4.3).

Eviction hits change the entry as below.

======================== ================================================
Before                   After eviction by R
======================== ================================================
SHARED\ *n*, R listed    R removed, later pointers move down one place.
                         INVALID when *n* was 1
SHARED\ *n*, R absent    Unchanged
Overflow set             Unchanged
OWNED by R               INVALID
OWNED by another         Unchanged
======================== ================================================

A way freed by an eviction is written all zero apart from its check
bits, tag included.

On a miss, a read or a read for ownership without page attributes
allocates the lowest-numbered INVALID way. Where no way is INVALID, the
replacement choice (section 4.3) names a victim among the ways that are
neither INVALID nor LOST, and the bank sends the victim sequence (section
6). The new entry is SHARED1 with R (read) or OWNED by R (read for
ownership). Where every way is LOST, nothing is allocated and the outcome
is ``UNTRACKED`` with ``sharers_unknown`` set.

4.3 Replacement
---------------

Each set has a replacement word in which bit *w* is the not-recently-used
bit of way *w*. A hit or an allocation sets the bit of its way. Where this
would leave the bits of all ways that are not LOST at 1, every other bit is
cleared. The victim is the lowest-numbered way that is not LOST and whose
bit is 0, or the lowest-numbered way that is not LOST where none is 0.
Evictions, misses without allocation and retries leave the word unchanged.
Initialization clears the replacement word.

4.4 Pending victims
-------------------

Each bank keeps up to 4 victim sequences in a pending table until the snoop
receiver acknowledges them (section 6.3). A request (not an eviction) for a
line in the table is answered ``RETRY`` and changes nothing. A miss that
needs a victim while the table is full is also answered ``RETRY``.
A reserved opcode is answered ``ILLEGAL`` even for a pending line, and a
private or read-only request for a pending line is answered ``RETRY``.
This keeps a replaced line from being granted to a new requester while an
old sharer may still hold it.

4.5 Errors
----------

A nonzero syndrome in any way of the set, whether the way is valid or not,
stops the transaction, ``RETRY`` and ``ILLEGAL`` included. The set is
written back corrected, and the same transaction is performed again on the
corrected set in the next read slot, ahead of any newer transaction. A
single-bit error is corrected and sets ``ecc_corrected`` in the response. A double-bit error makes that
way LOST (tag kept, pointers and overflow cleared, check bits recomputed)
and sets ``ecc_uncorrectable`` in the response. A transaction that corrects
one or more ways adds 1 to the bank's corrected count, and one that finds
one or more double-bit errors adds 1 to its uncorrected count. While any way of a set is
LOST, every response whose lookup missed in that set sets
``sharers_unknown`` (``RETRY`` and ``EVICT_MISS`` included, ``ILLEGAL``
excluded), and the home agent
must treat the line as possibly held by any requester. LOST ways are
cleared only by re-initializing the bank through the ``REINIT`` register,
after software has flushed the lines of that bank. A LOST entry keeps the
tag as it was read. The error flags of a replayed transaction come from
its first pass and appear on its one response.

5 Response words
================

Every transfer on a request or eviction port receives exactly one response.
Local requests and evictions are answered on ``lrsp``, remote ones on
``rrsp``. The response word is listed below. Reserved bits are zero.

======= ===================== ==========================================
Bits    Field                 Meaning
======= ===================== ==========================================
7:0     ``id``                Transaction ID of the request
8       ``side``              0 local, 1 remote
9       ``port``              0 request port, 1 eviction port
12:10   ``outcome``           See below
13      ``ecc_uncorrectable`` A way of this set became LOST
14      ``sharers_unknown``   Miss in a set with a LOST way
15      ``ecc_corrected``     A single-bit error was corrected in the set
17:16   ``bank``              Bank that served the transfer
20:18   ``prev_count``        Sharers before the update, 0 to 4 (4 with
                              overflow set)
21      ``prev_overflow``     Overflow before the update
22      ``prev_owned``        State was OWNED before the update
46:23   ``prev_ptr``          Pointers 0 to 3 before the update, ptr0 at 28:23
54:47   ``order``             The bank's order number for this decision
63:55                         Reserved, zero
======= ===================== ==========================================

The outcomes are listed below. The ``prev_*`` fields are filled for
``GRANT_HIT`` and ``EVICT_HIT`` and are zero otherwise. For an OWNED entry
``prev_count`` is 1.

======= ================= ================================================
Code    Outcome           Meaning
======= ================= ================================================
0       ``GRANT_NEW``     Miss, line allocated for the requester
1       ``GRANT_HIT``     Hit, entry updated as in section 4.2
2       ``UNTRACKED``     Miss, not allocated (page attributes, or every way
                          LOST)
3       ``RETRY``         Not performed, send the request again later
4       ``EVICT_HIT``     Eviction found the line
5       ``EVICT_MISS``    Eviction of a line that is not tracked
6       ``ILLEGAL``       Reserved opcode, nothing changed
======= ================= ================================================

Each bank numbers its decisions in the order that it makes them, modulo
256, starting at 0 after a core reset. Every response counts, ``RETRY``
and ``ILLEGAL`` included. A replay is not a second decision, and a
re-initialization does not restart the count. ``order`` gives this number. Every
response and every snoop word carries the number of the decision that made
it, so that any two decisions of one bank can be put into their order
while fewer than 128 decisions of the bank lie between them.

6 Snoop port
============

6.1 Victim sequence
-------------------

A victim sequence has one snoop word for each valid pointer of the victim
(one word for an OWNED victim), or a single broadcast word where the
overflow bit is set. The words leave in pointer order, and ``snp_last``
marks the final word. Once the first word of a sequence is on the port, no
word of another sequence appears until that sequence's last word has been
transferred.

The slice holds up to six snoop words ahead of the port: four in the merge
buffer, one in a skid register and one in the port register. The merge
takes one bank's sequence at a time and chooses the next bank once it has
taken the last word of the current sequence from its bank, in turn after
the bank served last, among the banks that then hold a sequence. With
``snp_ready`` low the choice can therefore be made up to six words ahead of
the port. After a core reset the turn starts at bank 0.

6.2 Snoop word
--------------

Every snoop word is complete in itself. The format is below.

======= ================= ================================================
Bits    Field             Meaning
======= ================= ================================================
41:0    ``line``          Victim line address, slice bits 12:10 zero. The
                          receiver inserts its own slice number
47:42   ``target``        Requester to invalidate
48      ``broadcast``     Invalidate at every requester, ``target`` zero
50:49   ``bank``          Bank of the victim
52:51   ``slot``          Pending-table slot of the sequence
54:53   ``index``         Word number within the sequence, 0 to 3
62:55   ``order``         Order number of the decision that chose the victim
63                        Reserved, zero
======= ================= ================================================

6.3 Acknowledge
---------------

When every invalidation of a sequence has been delivered to its targets,
the receiver returns one acknowledge on ``snp_ack_valid`` with the fields below. The
bank frees the slot when bank, slot and order all match a pending entry,
and ignores any other acknowledge.

======= ========== =============================
Bits    Field      Meaning
======= ========== =============================
1:0     ``bank``   Bank of the sequence
3:2     ``slot``   Pending-table slot
11:4    ``order``  Order number of the sequence
======= ========== =============================

The receiver must take snoop words and return acknowledges without waiting
on any port of this slice. An acknowledge sampled at a clock edge frees its
slot for decisions that the bank makes from the fourth cycle after that
edge. A decision made earlier may still find the line pending and answer
``RETRY``.

7 Requester rules
=================

The home agents, the remote socket and the snoop receiver keep the rules
below.

1. A requester does not request a line again until the response to its own
   eviction of that line has arrived. Eviction and request queues are
   served in no fixed order. If the rule is broken, the request can be
   served first and the eviction then removes the requester, which holds a
   line that the directory does not track.
2. An invalidation that reaches a requester while its own request for that
   line is outstanding takes effect once the response to that request has
   arrived, whatever its outcome. The rule covers every invalidation: the
   victim invalidations of the snoop port and those that a home agent
   sends itself after a read for ownership or to downgrade an owner. The snoop and response ports are not
   ordered. If the rule is broken, a requester can drop the line, receive
   the grant, and hold the line untracked. Acknowledges must not wait for
   a grant, because a request for a pending victim is answered ``RETRY``
   until the acknowledge arrives.
3. A requester does not reuse a transaction ID on one port until the
   response to the earlier transfer with that ID has arrived. Responses of
   different banks return in no fixed order, so two outstanding transfers
   with one ID on one port could not be told apart.
4. After a core reset the snoop receiver sends no acknowledge for a
   sequence that it received before the reset. Order numbers and slots
   restart after a reset, so such an acknowledge could free a new
   sequence early.

8 Ordering
==========

8.1 Within the slice
--------------------

Where transfers can meet on one line, set or resource, the outcome is as
follows.

==================================== ========================================
Case                                 Outcome
==================================== ========================================
Two transfers of one port, one bank  Decided and answered in acceptance order
Two transfers of one port, two       Order of responses free
banks
Request and eviction queues of one   Order free, each decided whole
side, one line
Local and remote transfers, one line Order free, each decided whole. The
                                     ``order`` fields give the order taken
Consecutive transfers to one set     The later one sees the earlier update
Request for a pending victim line    ``RETRY`` until the acknowledge
Same ID on request and eviction      Told apart by ``port``
ports
Same ID on both sides                Told apart by ``side`` and the port
                                     used
Responses of several banks, one side Round robin over the banks
Victim sequences of several banks    One whole sequence at a time, round
                                     robin over the banks
==================================== ========================================

8.2 Throughput and latency
--------------------------

Each bank decides one transfer every two cycles, so the slice sustains two
victim-free transfers per cycle when both sides are busy, requests are
spread over the four banks, and both response ports are ready. A stream on
one side alone is limited to one transfer per cycle by its response port.

A bank issues the oldest waiting transfer whose side has room in its
response buffer, counting the transfers of that side in flight. A full
response buffer therefore holds only its own side, and a stalled response
port never stops the other side. A bank also issues nothing while its snoop
buffer lacks room for a whole victim sequence (4 words, or 8 while the
transfer ahead of it still has to place a victim), while a replay takes the
read slot, and while it initializes its sets. These holds apply to both
sides.

With no contention, the response of a transfer appears on its response
port 9 or 10 cycles after the edge at which the port accepted it, and at
most 12. Of these, the path into the bank (port register, staging slot,
crossbar register) takes 3 cycles and the path out (merge register, port
register) takes 2, so a bank takes 4 or 5 cycles and at most 6 from its
input register to its response register.

When a port accepts a transfer in the cycle after one for the same bank,
the second waits in the queue memory, because the staging slot of that
bank is still full. Without other contention it is answered 2 or 4 cycles
after the first, depending on the alignment of the bank's read slots.

In traffic without victims and outside a re-initialization, while its
response port stays ready, a transfer accepted on a port with *P* older
unanswered transfers of the same port is answered within
16 × (*P* + 1) + 8 cycles. Each older transfer waits for at most one turn of the four queues at its bank (8 cycles) and
the responses of three other banks at the merge. The arbiter keeps a turn
between the two sides and, within each side, between its request and
eviction queues, so a grant on one side never costs a queue of the other
side its turn. Victim sequences hold the snoop port for several cycles
each and stall issue while the snoop buffer lacks room, so no such bound
is given for traffic with victims. Nor is one given while a bank
re-initializes, because every port whose queue holds a transfer for that
bank waits until it ends.

9 Register ring
===============

9.1 Stream
----------

The ring is a valid/ready byte stream in both directions. ``first`` marks
the first byte of a packet and ``last`` its last byte. A node starts a
packet only on a byte with ``first`` set and discards bytes up to the next
such byte. A byte with ``first`` set that arrives inside an unfinished
packet discards the unfinished part and starts a new packet. Each node of
the ring passes on every packet that is not addressed to it.

9.2 Packets
-----------

A packet is a header byte, an address byte and, for writes and responses,
four data bytes with the least significant byte first. Read requests are 2
bytes long, and write requests and all responses 6 bytes.

======= ============== ==================================================
Bits    Field          Meaning
======= ============== ==================================================
7       ``response``   0 request, 1 response
6       ``write``      0 read, 1 write
5:3     ``hop``        Requests: nodes still to pass. Responses: zero
2:0     ``status``     Responses: 0 done, 1 no such register, 2 wrong
                       length. Requests: zero
======= ============== ==================================================

A node that receives a request with a nonzero ``hop`` passes it on with
``hop`` reduced by one. A request with ``hop`` zero is for this node. The
node performs it and sends a response packet in its place, with the
request's ``write`` bit and address, and as data the register value (read)
or the request's data as sent (write). Responses are passed on unchanged.
A request for this node of the wrong length is answered with status 2 and
data zero. A response to a request without an address byte carries
address 0. A packet cut short by a new first byte is discarded without a
response.

9.3 Registers
-------------

The registers are 32 bits wide at the byte addresses below. Reads and
writes have no side effects beyond those listed, so a request served twice
gives the same result.

======= ================ ====== ========== ========================================
Address Register         Access Reset      Function
======= ================ ====== ========== ========================================
0x00    ``ID``           R      0x5744WW03 Identity, WW is ``WAYS`` in binary
                                           (0x0C, and 0x08 in the 8-way
                                           derivative). The low byte is the
                                           revision, below
0x04    ``AGE_LIMIT``    RW     32         Bits 7:0, cycles a staging slot waits
                                           before it is served first. 0 gives plain
                                           round robin
0x08    ``STATUS``       R      0xF        Bits 3:0 bank initializing, each
                                           clearing as its bank finishes
                                           initializing. Bits 7:4 bank holds a
                                           LOST way
0x0C    ``REINIT``       RW     0          Bits 3:0, writing 1 starts a new
                                           initialization of that bank. Reads
                                           return 0. A write during an
                                           initialization starts it again from
                                           set 0, and after a core reset the
                                           ready outputs stay low until it
                                           ends. The pending-victim table is
                                           kept
0x10    ``CORRECTED0``   RW     0          Bits 15:0, corrected errors of bank 0,
                                           saturating. 0x14, 0x18, 0x1C for banks 1
                                           to 3
0x20    ``UNCORRECTED0`` RW     0          Bits 15:0, uncorrectable errors of bank
                                           0, saturating. 0x24, 0x28, 0x2C for
                                           banks 1 to 3
0x30    ``INJECT``       RW     0          Error injection, below
0x34    ``RETRY_LOCAL``  RW     0          Bits 15:0, responses with outcome
                                           ``RETRY`` handed over on ``lrsp``,
                                           saturating. From release 1.2.
                                           Bit 31, ``FREEZE``, from release 1.3
0x38    ``RETRY_REMOTE`` RW     0          Bits 15:0, the same on ``rrsp``. From
                                           release 1.2
======= ================ ====== ========== ========================================

Writing a counter sets its value, and a write wins over an error counted
in the same cycle. An address not in the table, or not a multiple of 4,
reads zero, ignores writes, and is answered with status 1. Writes to ``ID`` and
``STATUS`` are ignored and answered with status 1. Bits 31:16 of every
counter read zero, except bit 31 of ``RETRY_LOCAL``.

A retry counter counts one for each response with outcome ``RETRY`` that
is handed over on its port, that is, in each ``clk`` cycle in which valid,
ready and that outcome are seen together. The count lands at the end of
the cycle after the handover, so a read served in that next cycle still
returns the old value. A write that the core applies at the same edge as a
count sets the written value, and that count is lost. Counts stop at
0xFFFF. A core reset clears both counters, and a ring reset alone leaves
them and their counting unchanged.

Bit 31 of ``RETRY_LOCAL`` is ``FREEZE``. While it is 1, neither retry
counter counts. The count of a handover is dropped, and never made up
later, when ``FREEZE`` reads 1 in the cycle after the handover, in which
the count would land. A handover in the cycle that ends with the write
setting ``FREEZE`` is therefore not counted, and one in the cycle that ends
with the write clearing it is counted. A write to ``RETRY_LOCAL`` sets bits 15:0 and ``FREEZE``
together from the written value, and a read returns both, with bits 30:16
zero. A ring write sets either counter while ``FREEZE`` is 1, and the
counter then holds the written value. A core reset clears ``FREEZE``. A
ring reset alone leaves it unchanged.

The low byte of ``ID`` is the revision of the register map. Release 1.3
added ``FREEZE`` and reads 0x03. Release 1.2 added ``RETRY_LOCAL`` and
``RETRY_REMOTE`` and reads 0x02, and its bit 31 of ``RETRY_LOCAL`` reads
zero. Earlier releases read 0x01 and answer status 1 at 0x34 and 0x38.

The ``INJECT`` register flips bits of the next entry that a chosen bank
writes for a transaction. Its fields are below, and bits not listed read
zero.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
0       ``armed``    Flip at the next write. Cleared by the bank after the
                     flip unless ``sticky`` is set
1       ``sticky``   Flip at every write while ``armed`` is set
2       ``double``   Flip bit B as well as bit A
5:4     ``bank``     Bank that flips
13:8    ``bit_a``    First entry bit to flip, 0 to 63
21:16   ``bit_b``    Second entry bit to flip, 0 to 63, not equal to A
======= ============ ======================================================

The flip applies to the entry of the way that the transaction changes,
in the data written to the macro. A transaction that changes no entry
leaves the register armed. A transaction to the same set in the next read
slot takes the entry through the bypass, before the flip, so the flipped
bit is first seen by the next read from the macro. A corrected write-back
after an error flips nothing, and neither does the set initializer. With ``sticky`` set the chosen bit is corrupted again at
every write of the bank, which behaves like a stuck bit in that way.

10 Resets
=========

10.1 Core reset
---------------

``rst_n`` may be asserted and released at any time. Both edges pass through
a two-stage synchronizer in the ``clk`` domain, so every register sees a
reset launched by its own clock. ``rst_n`` must stay low for at least 64
``clk`` cycles and at least 5 ``ring_clk`` cycles. The second bound lets
the ring side see the crossing's acknowledge fall before the core serves a
pending ring request again.

A core reset alone empties the queues, staging slots and buffers, forgets
every outstanding transfer and pending victim, and resets the registers in
the ``clk`` domain to their reset values. After release each bank writes
all 256 sets INVALID, which takes 260 cycles. The home agents must treat a
core reset as the loss of every outstanding transfer and of all directory
state. An open victim sequence ends without its last word, ``snp_valid``
falls, and the next sequence starts at word 0 with a new order number.
Acknowledges that arrive during the reset are ignored, and the receiver
sends none afterwards for sequences from before it (section 7).

From the second ``clk`` edge after ``rst_n`` falls until every bank has
finished its initialization, every ready and valid output in the ``clk``
domain is low, and no transfer is accepted. The first transfer can be
accepted in the first cycle in which ready is high. A ring request that is
waiting in the crossing is served once the core leaves reset.

10.2 Ring reset
---------------

``ring_rst_n`` passes through a two-stage synchronizer in the ``ring_clk``
domain and must stay low for at least 8 ``ring_clk`` cycles. A ring reset
alone clears the ring node. ``ring_in_ready`` and ``ring_out_valid`` are
low from the second ``ring_clk`` edge after ``ring_rst_n`` falls until the
second edge after it rises. A packet inside the node is lost, and a packet
that the node was sending is cut off. The next node discards the
unfinished part when this node's next packet begins. A register access that
the core has already started completes, but its response is not sent. The
core domain and its registers are not affected.

10.3 Both resets
----------------

The two resets may overlap in any way. Each domain leaves reset on its own
rules above. The crossing's data registers have no reset, so a reset of one
domain changes only the request and acknowledge levels and never data that
the other domain may be sampling.

11 Test
=======

Scan is full, with 20 chains. Chains 0 to 15 lie in the banks (chains
4\ *b* to 4\ *b*\ +3 in bank *b*), chains 16 to 18 in the top's ``clk``
domain, and chain 19 in the ``ring_clk`` domain. No chain mixes clocks.
``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``ring_rst_n`` act directly, and ``scan_en`` is the test enable of every
clock gate. The SRAMs are not scanned.

12 The 8-way derivative
=======================

The 8-way derivative (release 1.5) is the slice at the associativity
that the specification plans: 8 ways a set in four 256x128 SRAMs a bank,
at 900 MHz, in an outline of its own. A socket holds eight slices, so the
area that the smaller banks save counts eight times. The derivative is
built from the same RTL, with release 1.2's retry counters and release
1.3's ``FREEZE`` in its base and ``WAYS`` set to 8 in its own copy of the
sources (Plan, section 16).

12.1 What stays
---------------

Everything that a requester, the snoop receiver or the ring master sees
stays as in release 1.3, in cycles and in time:

- the ports, their sides, words and budgets (sections 2 to 6), and the
  core clock at 900 MHz;
- the requester rules, the ordering, the throughput of two transfers a
  cycle and the latency of 9 or 10 cycles, at most 12 (sections 7 and 8);
- the directory's states, transitions, replacement rule, pending victims
  and error handling (section 4), per way;
- the register ring and its map with ``FREEZE`` and the retry counters
  (section 9), the resets (section 10) and full scan with 20 chains
  (section 11).

12.2 What changes
-----------------

The derivative differs from releases 1.3 and 1.4 in the items below.

=================================== ================== ==================
Item                                12 ways            8 ways
=================================== ================== ==================
Ways a set (``WAYS``)               12                 8
Entries a bank                      3,072              2,048
Entries in the slice                12,288             8,192
256x128 SRAMs a bank                6                  4
SRAM macros in the slice            32                 24
``ID`` after reset                  0x57440C03         0x57440803
Replacement word, bits in use       11:0               7:0
=================================== ================== ==================

With fewer ways a set fills sooner, so the same traffic needs more victim
sequences on the snoop port and meets a full pending table more often,
which answers more requests ``RETRY`` (section 4.4). The rules are
unchanged. The outline, the pin positions and the bump array are the
derivative's own (Plan, section 16), with every port on the same edge
as in release 1.3.
