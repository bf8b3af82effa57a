======================================
Wallisite-DIR Slice Plan
======================================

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
