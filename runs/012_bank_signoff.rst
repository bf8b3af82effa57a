======================================
Run 012: First sign-off of the bank
======================================

1 Runs
======

The routed bank of run 011 was judged by the sign-off command, first
by groups between layouts (timing, then the layout checks) and then
three times as a whole run with 6 jobs. The layout did not change
between the whole runs. Each took about 11 minutes.

2 First whole run
=================

The first whole run failed four checks:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input":
            in_data[19], in_data[20], in_data[29], in_data[30], in_data[31] and 4 more
    FAIL  bench        14 of 15 items passed
            fail run/test=ecc: BENCH FAIL test ecc: 1 errors, after: BENCH ERROR at 88879.380 ns
            (cycle 79928): watchdog: test ecc still running after 88880 ns
    FAIL  gatesim      23 of 24 items passed
    ERROR record       runs/signoff.csv has no row for wdir_bank

The nine unread inputs are ``test_mode`` and the request word's bits
19, 20, 29 to 31 and 61 to 63. The bank ignores these fields by design
(Wallisite-DIR Slice Interface, section 3.1): line address bits 1:0
choose the bank, which the crossbar has already done, bits 12:10
choose the slice upstream, and bits 63:61 are reserved. ``test_mode``
bypasses the reset synchronizers, which stand at the top. Each group
is now listed under ``[[allow]]`` in the bank's sign-off configuration
with its reason.

The ``ecc`` run of the testbench hit its watchdog on the RTL and on
the synthesized netlist alike, so the layout was not its cause. The
testbench was being revised in the working tree while this run read
it. A bench-only run after the revision passed all 15 runs, and no
file of the bank changed for it.

The record check needs a row of figures for the bank in
``runs/signoff.csv``. The second whole run wrote it with ``--record``.

3 Second and third whole runs
=============================

The second whole run ended with ``SIGNOFF PASS wdir_bank``: 27 checks
passed, and frozen, antenna (ASAP7 has no antenna rules), rebuilt,
levels, goals, faults and record (written on this run) had nothing to
judge. A third whole run, without ``--record``, held the figures to
that row and ended with ``SIGNOFF PASS wdir_bank``, 28 checks passed.
The checks before and after are listed below.

========================= ================ ================ ================
Check                     First run        Second run       Third run
========================= ================ ================ ================
structure                 FAIL (5 of 6)    PASS (7 of 7)    PASS (7 of 7)
bench                     FAIL (14 of 15)  PASS (15 of 15)  PASS (15 of 15)
gatesim                   FAIL (23 of 24)  PASS (24 of 24)  PASS (24 of 24)
record                    ERROR            N/A (written)    PASS (19 of 19)
All other checks          PASS             PASS             PASS
Verdict                   FAIL             PASS             PASS
========================= ================ ================ ================

The sign-off figures of the layout are given below.

===================================== ==========================================
Figure                                Value
===================================== ==========================================
Setup slack, SS (func)                101.6 ps, TNS 0
Hold slack, FF / TT / SS (func)       10.4 / 18.2 / 38.3 ps
Setup slack, SS (shift)               6,660 ps
Clock latency, SS                     226 ps (mean of the registers)
Clock skew                            10.1 ps
Port register skew                    5.2 ps from the mean
Clock pin slew, TT                    34.7 ps
Router violations, DRC, LVS           0, 0 (20,957 stock markers), clean
Utilization                           57.6% (cells, taps and macros)
Placed cells                          22,634 (3,257 um2), 3,380 registers
Power (TT, workload window)           29.65 mW, 26.46 mW of it in the SRAMs
Static drop                           0.388% (2.72 mV), limit 0.5%
===================================== ==========================================

The worst setup path starts at a 256x128 SRAM, as the plan places tag
compare and syndrome in the read cycle:

::

     1   25.3876    0.0481    0.0480    0.2442 ^ clkbuf_leaf_26_clk/Y (BUFx8_ASAP7_75t_L)
                    0.0364    0.0027    0.2469 ^ u_array.g_macro[2].u_sram.u_macro/clk (fakeram_256x128)
     4   12.7614    0.0124    0.2398    0.4867 ^ u_array.g_macro[2].u_sram.u_macro/rd_out[31] (fakeram_256x128)
                                        1.1850   data arrival time
                                        0.1016   slack (MET)

The worst hold path at FF runs from the ``ack_data[5]`` port through
its port buffer and two hold buffers into ``u_victim.ack_data_q[5]``
(10.4 ps). A port's hold counts from the mean register arrival, so the
top's flat timing judges it again.

The SRAM power is the estimate of 4 mW for each 256x128 and 1.5 mW for
the 256x32 (25.5 mW), with 0.90 mW of leakage from the placeholder
Liberty and 0.06 mW on the SRAM outputs. The logic takes 3.19 mW.

4 Not checked
=============

The DRC deck ran on 48 of the die's 240 windows. No antenna rule was
checked, since ASAP7 gives none. Paths through the SRAMs and their
power rest on typical-only placeholder views and are estimates. The
bank's flat timing inside the slice, the scan shift simulation and the
reset simulation are not part of this run.
