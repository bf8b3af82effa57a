===================================================
Run 011: Bank clock tree, routing, GDS and views
===================================================

1 Run
=====

The placed bank of run 010 (12 ways, six 256x128 SRAMs and one
256x32) was taken through the new stages: clock tree, repair behind
the tree, global route with repair, detailed route on M2 to M6, fill
and the final files, then streamed to GDS and written as abstract and
timing views. All layout stages ran on 6 threads. Five attempts
stopped on the way, and each led to a change of the stage scripts.

2 Results
=========

The figures at each stage are given below. Slack is at the slow corner
(setup) and at both corners (hold), with wires estimated from the
placement or the global routes up to stage 11 and extracted from the
routed metal after it. Cells leave out taps and fillers.

================ ======= ======== ======== ======= ======= ======= =====
Stage            Cells   Cell     Utiliz.  WNS     Hold    Hold    Time
                         area um2          SS ps   FF ps   SS ps   s
================ ======= ======== ======== ======= ======= ======= =====
Detailed place.  20,095  2,991    0.559    53.6    2.7     17.0    1
Clock tree       20,340  3,041    0.562    \-      \-      \-      4
Clock repair     21,873  3,176    0.568    25.1    10.0    36.6    10
Global route     22,634  3,257    0.572    74.1    10.2    39.1    9
Detailed route   22,634  3,257    0.572    100.0   9.3     37.9    8
Fill             22,634  3,257    0.572    100.0   9.3     37.9    4
Final            22,634  3,257    0.572    100.0   9.3     37.9    6
GDS              \-      \-       \-       \-      \-      \-      6
================ ======= ======== ======== ======= ======= ======= =====

The clock tree stage still times the ports against the ideal clock, so
its slack means nothing; the constraints are read again with the tree
in the next stage. TNS is 0 at every stage from the clock repair on.
The three timing views took 3 to 4 s each.

The tree and the route are summarized below.

===================================== ==========================================
Item                                  Result
===================================== ==========================================
Clock buffers                         245 (214 leaves), 7 levels, LVT
Register latency (SS)                 230.0 to 242.8 ps, mean 234.6 ps
Register latency (FF)                 131.5 to 141.4 ps, mean 136.1 ps
SRAM clock pins (SS)                  237.2 to 242.8 ps
Largest clock pin slew (SS)           49.7 ps
Hold buffers                          2,399 (most on the scan links)
Global route                          no overflow; tightest area 108% of what
                                      detailed routing fills, 0.3% of the die
                                      over 100%
Detailed route                        230,192 um of wire, 239,482 vias,
                                      0 violations from the sixth pass on
Router rule check after fill          0 markers
===================================== ==========================================

3 Causes and fixes
==================

The SRAM clock check of the first tree asked that a tree net at most
three levels above each SRAM clock pin also feed registers. The 256x32
SRAM stands alone in the north-east corner, and its branch leaves the
register tree at the first split below the root, four levels up. The
tree builder had put every SRAM on the register tree, with its own
leaf buffer, so the check was wrong and not the tree. It now compares
timing: each SRAM clock pin must see the clock within the registers'
spread widened by the 20 ps skew limit, at both corners. All seven lie
inside the registers' own spread.

The global route stage stopped at the antenna check, which the layout
tool treats as a fault of the check itself when the technology LEF has
no antenna rule, as ASAP7's has none. The check now runs only where
the LEF states a rule, and the stage records that it was not made.

The detailed route stopped on the density rules that the technology
LEF gives for M5 and Pad, which no routing step holds. The tools'
settings now let that message pass, with the reason in the tools'
notes (Wallisite-DIR Tools, section 4). Sign-off does not ask for the
density rules.

The first fill stopped because no filler was named for the LVT and
SLVT implants. Fillers of every Vt flavour are now named. Decap cells
are left out, because their M1 shapes would meet the routed pin stubs.

The first sign-off run of this layout stopped its power and drop
checks when the gate-level netlist was read:

::

    error run: yosys exited with 1: .../layout/final.v:92590: ERROR: Cannot add cell
    `\scan_en_tree_0_0' because a signal with the same name was already created

The scan stitch names each buffer of the ``scan_en`` tree and its
output net alike, and a Verilog reader refuses a cell and a wire of
one name. The final stage renames such nets (197 of them, all of the
``scan_en`` tree) before it writes the database, the DEF and the
netlist.

4 Not checked
=============

The SRAMs have a typical-only placeholder view, so every path through
them is an estimate. ASAP7 gives no antenna rules, so no antenna was
checked. The figures in the table are the flow's own; the sign-off
figures of the same layout are in run 012.
