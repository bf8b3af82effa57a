===================================================
Run 038: release 1.3's layouts timed at 1.0 ns
===================================================

1 Run
=====

Release 1.3's routed bank and top (after the ``FREEZE`` ECO) were timed
at 1.0 ns on their own parasitics, without a change, to plan the 1 GHz
grade. The parasitics are those that flat timing extracts from the two
routed layouts, and ``scripts/path_classes.tcl`` classes every endpoint
of the bank alone, the top with the banks' timing views and the flat
slice by its worst path::

    make ECO=1 TIME_GRADE=1g flat-timing
    make ECO=1 TIME_GRADE=1g path-classes

The reports capture ``clk`` at 1000 ps and bound the ring crossing at
1000 ps. The same netlists and parasitics at 900 MHz read +108.20 ps
(bank and flat) and +125.04 ps (top alone); the bank's own sign-off of
run 034 read +119.1 ps on its own extraction.

2 Result
========

=========================== ======== ======== ======== ======== ========
View, ``func``              Setup SS Below 0  TNS      Hold FF  Below 8
=========================== ======== ======== ======== ======== ========
Bank alone                  -2.80 ps 2        -3.7 ps  +11.15   0
Top alone, bank views       +14.04   0        0        +10.33   0
Flat slice                  -2.80    8        -15.0    +10.33   0
=========================== ======== ======== ======== ======== ========

Flat timing printed::

    func   setup slow  registers -2.80 ps  across the banks' pins 76.80 ps  all paths -2.80 ps
    flat_timing: FAIL, func misses setup slow between registers on extracted parasitics

Only the bank's write-back and update class fails, two endpoints in each
bank: ``u_victim.slot_valid[0]`` to ``u_decide.decided_entries[767]``
(-2.80 ps, 24 stages, 915.5 ps of cells, 18.9 ps of wire, a fanout of 28)
and ``u_read.found_hit_entry[30]`` to ``decided_entries[57]`` (-0.95 ps).
Plan, section 15.2 gives every class. Shift mode passes at every view.
``rreq`` keeps +14.04 ps at the top alone and +19.83 ps flat.

A trial in the timer's memory alone, on the same wires, swapped the 12
RVT cells of the two failing paths to their LVT twins: the endpoints
read +36.45 and +46.69 ps, the bank's worst became +5.41 ps (a fanout
of 64 from ``u_issue.stage_bypass``) and hold stayed at +11.15 ps. It
was not written to any layout.

3 Not checked
=============

The class figures rest on the flat check's extraction, not the
sign-off's, and the SRAM and queue macro paths on their typical-only
views. Flat timing then read its constraints before its parasitics;
the later runs read them after (run 039).
