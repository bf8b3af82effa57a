==================================================
Run 036: the banks' and the top's clock balanced
==================================================

1 Run
=====

Flat timing of the base of run 034 read -9.20 ps of hold at FF into
``revict_valid``, against the target of 8 ps, with the top's own
sign-off at +8.3 ps. This run found why the top's tree left the banks'
registers early, balanced them at the top, laid the top out again from
its tree stage on (the synthesis, placement and spare islands are run
034's, and the bank is run 034's), ran the FREEZE ECO on the new base,
and signed off the new base top and the top after the ECO whole with
``--record``. Each step was judged first on the estimates of the tree
stage, then on the routed layout and flat timing, then by sign-off.

2 Cause
=======

Flat timing now reports the clock arrival of three groups of registers
at each corner, midway between early and late as the port budgets
count it (``make flat-timing``). On run 034's layouts, in ``func``:

=========================================== ============ ============
Mean ``clk`` arrival, run 034               SS           FF
=========================================== ============ ============
Banks' registers (13,660)                   375.6 ps     227.3 ps
Top's registers (5,314)                     417.4 ps     247.4 ps
Top's port registers (523)                  417.8 ps     250.1 ps
All registers                               387.3 ps     232.9 ps
=========================================== ============ ============

The banks' registers clocked 41.8 ps (SS) and 20.1 ps (FF) before the
top's, and the mean over all registers, from which the input delays
count, fell 17 ps before the top's port registers at FF.

The tree stage was rebuilt in scratch sessions from run 034's
``7_detail_place.odb``, each timed on the estimates after the tree.
The bank's mean register latency at each corner, 217 ps at SS and
129 ps at FF at the pins' slew, comes from the bank's final layout
(``wdir_bank.{slow,fast}.latency``, below).

================================ ============ ============ ============
Tree build                       As the flow  Fast view    No insertion
                                              read first   delay
================================ ============ ============ ============
Top's registers, mean, SS / FF   396.0 /      383.2 /      277.9 /
                                 233.9 ps     227.2 ps     169.1 ps
Banks' pins, SS / FF             149.2-149.9  145.4-151.0  225.0-232.2
                                 / 90.6-91.4  / 87.5-92.8  / 137.3-140.9
Top's mean less the pins, SS     247 ps       236 ps       50 ps
Top's mean less the pins, FF     143 ps       137 ps       30 ps
================================ ============ ============ ============

As the flow builds it, the tree hangs the bank pins 247 ps before the
top's mean at SS. The slow view's ``max_clock_tree_path`` at the pins'
slew is 230 to 242 ps (rise and fall), and the mean latency of the
bank's registers is 217 ps, so the banks' registers clock 30 ps early
at SS and, by the same tree, 15 ps early at FF. With the fast view read
first, the builder hung the pins 137 ps before the top's mean at FF,
the fast view's own figure (137 to 142 ps, rise and fall), so it reads the insertion
delay of the view read first and balances at that view's corner. With
``-no_insertion_delay`` the pins are balanced with the registers and
the banks' registers would clock about 170 ps late at SS. The gap differs
between the corners because the path to a bank's pin holds more wire
and fewer cells than those to the top's registers: on the routed top
its delay is 1.61 times as long at SS as at FF, theirs 1.69 times.
Routing added 11 ps at SS and 5 at FF, the top's tree having the
longer wires.

3 Fix
=====

The fix is at the top's tree stage (Plan, section 14.2). The bank's
hand-off gains ``wdir_bank.slow.latency`` and ``wdir_bank.fast.latency``
from ``flow/bank/latency.tcl``, one corner a session on the bank's
final layout and its view constraints. At a slew of 0, 10, 20, 40 and
80 ps on ``clk``, the bank's 3,415 registers (SRAMs and clock gates
left out) clock at a mean of 211.0, 214.0, 216.7, 221.1 and 226.8 ps at
SS and 126.3, 128.4, 130.0, 132.1 and 134.8 ps at FF. The flat figure
(bank mean less pin arrival, 216.7 ps at SS at a slew of about 20 ps)
agrees.

The tree stage adds one cell in front of each bank's ``clk`` pin while
its registers clock more than 8.5 ps before the top's at FF. Two cells
were tried in scratch sessions on the same tree, one a pin:

================================ ============== ==============
Delay cell                       Gap, SS        Gap, FF
================================ ============== ==============
None                             29.3-30.1 ps   13.8-14.5 ps
``BUFx4_ASAP7_75t_L``            4.0-4.6 ps     -0.5-0.2 ps
``BUFx2_ASAP7_75t_R``            -1.7 to -0.9   -1.1 to -0.3
                                 ps             ps
================================ ============== ==============

The RVT cell was taken, since routing adds about 11 ps at SS and 5 at
FF to the top's side. In the flow its stage reads the gap at -4.4 ps
(SS) and -0.9 ps (FF) on average over the banks, with one cell a bank
(``8_clock_tree.banks.rpt``), and the slew at the bank pins is 36 ps at
SS.

4 Layout
========

The top was laid out again from its tree stage in about three minutes;
every stage before it was run 034's, content-equal.

=================================== ============ ============
Top, flow figures                   Run 034      Run 036
=================================== ============ ============
Hold cells at the tree stage        2,301        2,218
Global route, tracks over the       716 / 779    717 / 789
adjusted capacity (first, last)
Setup SS / hold FF, final           +126.6 /     +128.0 /
                                    +10.0 ps     +10.3 ps
Hold cells, final (crossing)        3,091 (149)  2,683 (133)
Placed cells                        19,125       18,712
SLVT share                          0.4%         2.5%
Spare share                         2.41%        2.46%
=================================== ============ ============

Hold cells are counted by ``make crossing-holds`` on the final DEF,
the crossing being the box between the banks' inner edges. The skew
drove about 400 hold cells, mostly on paths out of the banks, whose
early launch had asked for padding, but not the global route's
overflow, which stayed within 1% of run 034's: it stands where the
spine crosses the channel beside the east banks' input pins and
follows the wiring of that logic. The SLVT share rose from 0.4% to
2.5% (limit 32%), from setup repair at global route on the paths into
the banks, whose capture moved later.

Flat timing of the routed slice, own check ``make flat-timing``:

=========================================== ============ ============
Flat timing, ``func``                       Run 034      Run 036
=========================================== ============ ============
Banks' registers, mean, SS / FF             375.6 /      409.9 /
                                            227.3 ps     243.1 ps
Top's registers, mean, SS / FF              417.4 /      419.9 /
                                            247.4 ps     248.3 ps
Top's port registers, mean, SS / FF         417.8 /      420.0 /
                                            250.1 ps     250.8 ps
All registers, mean, SS / FF                387.3 /      412.7 /
                                            232.9 ps     244.6 ps
Gap, top's mean less banks', SS / FF        41.8 /       10.0 /
                                            20.1 ps      5.2 ps
Setup SS, between registers                 +108.2 ps    +108.2 ps
Hold FF, between registers                  +10.0 ps     +10.3 ps
Hold FF, all paths                          -9.20 ps     +10.33 ps
Hold FF, from the input ports               -9.20 ps     +13.12 ps
Bank to top, setup SS / hold FF             +131.4 /     +187.8 /
                                            +20.6 ps     +21.1 ps
Top to bank, setup SS / hold FF             +224.9 /     +214.7 /
                                            +71.4 ps     +54.3 ps
=========================================== ============ ============

Flat timing passes in both modes::

    flat_timing: PASS, func meets the setup target at SS and the hold target at FF on extracted parasitics
    flat_timing: PASS, shift meets the setup target at SS and the hold target at FF on extracted parasitics

The directions across the banks' pins were read in a scratch session
of flat timing with ``-through`` the banks' output or input pins.

5 ECO on the new base
=====================

The synthesized netlist and the spare islands are run 034's, so the
map was checked against the new base's final DEF, net by net: every
base net that it names stands in the new base with the same pins,
except ``_05178_``, whose hold cell off the net is now named
``hold4523`` (``hold4522`` before), and every base pin that it moves
lies on the same net, so the map first stood unchanged. ``flow/eco/spares.tcl``
had created a named base net that the base lacked as an empty net; it
now stops, and failed as it must on a copy of the map with
``_05178_`` renamed::

    Error: spares.tcl, 103 eco spares: the base has no net _99999_

The ECO again used 13 spares, touched 34 nets and left the cell count
at 18,712, and its route stage found no broken limit. Its first whole
sign-off with ``--record`` failed on the frozen check alone, in 56
minutes::

    FAIL  frozen       17 of 19 items passed, 132 s
            fail layer/V4: 1 changes: _07206_ (VIA45 gone from 146.124 144.84)
            fail layer/M5: 1 changes: _07206_ (VIA45 gone from 146.124 144.84)
    SIGNOFF FAIL wdir_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The map's copy of the core reset, ``_07206_``, was wired on M1 to M4 in
run 034's base, but the new base wires it up to M5, and the ECO's route,
which runs on M2 to M4, took that part off. No copy of the upright
reset is wired below M5 in the new base; its inverse ``_07207_`` is
(M1 to M3), as is the inverted output of ``access_wdata[31]``
(``_00094_``). The freeze's next state now takes the island's NOR2 of
those two in place of the AND2 of ``_07206_`` and the upright bit, the
same function, and the map says why. The route then changed 34 nets on
M1 to M4 alone and vias VIA12, VIA23 and VIA34 alone, by a comparison of
the two final DEFs. ``eco/freeze/start.sha256`` holds the new base top's
final DEF sum; the bank's is unchanged.

6 Sign-off
==========

The new base top was signed off whole with ``--record`` (``make
signoff-slice SIGNOFF_FLAGS=--record``), which renewed the 18 lines of
``wdir_slice`` in ``runs/signoff.csv``, in 69 minutes::

    SIGNOFF PASS wdir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================== ================ ================
Base top                    Run 034          Run 036
=========================== ================ ================
Setup, SS                   +123.9 ps        +128.2 ps
Hold, FF                    +8.3 ps          +8.6 ps
Port registers from mean    15.5 ps at SS    16.7 ps at SS
Cell area                   3,283.7 um2      3,281.6 um2
Wire                        220,492 um       221,272 um
Power                       130.66 mW        130.77 mW
Drop of the top's grid      1.62% VSS        1.62% VSS
=========================== ================ ================

The four delay cells and the fuller clock load at the banks' pins
cost 0.11 mW of the slice's estimated 130.77 mW, against 408 fewer
hold cells. With the base's sign-off the own checks passed on the new
base top (``make checks``): scan shift through all 20 chains (1,771,
1,771, 1,768 and 117 flops at the top, 852 in each bank chain), the
reset simulation, flat timing in both modes, clock slew, SLVT (2.5%
at the top), the floorplan targets, the drop maps (1.04%, VSS of
``u_bank0`` and ``u_bank1``) and the spare check (23 islands, 460
spares, 2.46%, farthest logic cell 25.7 um). ``eco/freeze/start.sha256``
now holds this top's final DEF sum (e10f9007f26bd94a).

The ECO on the new base, with the corrected map (section 5), was
signed off whole with ``--record`` (``make ECO=1 signoff-slice
SIGNOFF_FLAGS=--record``), which renewed the 18 lines of
``wdir_slice_eco`` in ``runs/signoff.csv``, in 63 minutes::

    SIGNOFF PASS wdir_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    frozen ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
    frozen layer/V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
    equiv registers 5412 of 5412 registers' next states proved equal to the synthesised netlist

=========================== ================ ================
Top after the ECO           Run 035          Run 036
=========================== ================ ================
Setup, SS                   +125.4 ps        +128.1 ps
Hold, FF                    +8.3 ps          +8.6 ps
Shift setup, SS             +213.0 ps        +203.2 ps
Port registers from mean    15.5 ps at SS    16.7 ps at SS
Cells added, removed        0, 0             0, 0
Cells moved, resized        0, 0             0, 0
Nets rerouted               34               34
Wire                        220,862 um       221,660 um
Power                       130.66 mW        130.77 mW
Drop of the top's grid      1.62% VSS        1.62% VSS
Mutants, all and control    96.7%, 100%      96.7%, 100%
Line and branch coverage    907, 425 (100%)  907, 425 (100%)
=========================== ================ ================

With ``ECO=1`` every own check passed on the top after the ECO (``make
ECO=1 checks``, the drop maps after the sign-off's power run): scan
shift through all 20 chains, the reset simulation, flat timing in both
modes (``func`` as in section 4 within 0.02 ps; ``shift`` setup +175.5
ps against the base's +194.9 ps), clock slew, SLVT (2.5%),
the floorplan targets, the drop maps (1.04%) and the spare check with
the map (13 spares used). ``make ECO=1 port-timing`` gave the port
slack table of the integration notes, section 6, and ``make ECO=1
reports RUN_NAME="run 036"`` the power and drop tables and maps.

7 Not checked
=============

The cause was read from the tree's results, not from the builder's
code, so that the builder reads the view read first is inferred from
two builds, and its exact figure (247 ps against the view's 230 to
242 ps) is not explained to the picosecond. The bank's latency file is
read at the pin's slew from a table of five slews, with linear
interpolation between them.
