==================================================
Run 044: the derivative's first full pass
==================================================

1 Run
=====

``make GRADE=8w signoff`` (commit 3d3da85) laid out both levels from
synthesis to GDS, ran the sign-off command whole at both levels, every
own check, the hand-off views and their checks, and the reports, in
90 minutes. Both sign-offs ran with ``-j 4``, one after the other.

======================= ======= ==========================================
Step                    Verdict Failing checks
======================= ======= ==========================================
``handoff-bank``        PASS
``signoff-bank``        FAIL    record (27 passed)
``final-top``           PASS
``signoff-slice``       FAIL    levels, record (28 passed)
``checks``              FAIL    ``spare-check-top``
``handoff``             PASS
``handoff-check``       PASS
``handoff-arcs``        PASS
``handoff-route``       PASS
``reports``             PASS
======================= ======= ==========================================

2 Failures by class
===================

================ ================================= ==========================
Class            Cause                             Fix
================ ================================= ==========================
Record           The levels are new, so the        Sign off with ``--record``
                 project's record holds no row     (run 045)
                 for them::

                   runs/signoff.csv has no row
                   for wdir_bank_8w: run once
                   with --record, and commit it
Levels           The top's levels check reads the  Follows the bank's record
                 bank's verdict, which failed on
                 its record alone::

                   fail wdir_bank: build/signoff/
                   wdir_bank_8w/report.json
                   says FAIL
Spare reach      25 repair buffers of the test     Islands along a channel
(top)            ports' wires stand 33 to 56 um    that global placement kept
                 from an island in the east        empty (run 045)
                 channel. Global placement kept
                 the channel empty, so the
                 islands, placed over its logic,
                 covered only the channel's east
                 end, and repair put the buffers
                 there later
================ ================================= ==========================

Two figures passed with a small margin and were also mended in run 045.
The bank's spares were 9 islands and 1.53% of its cells against about
2%, since only 8 squares of 40 um held 100 logic cells. The bank's
sign-off drop, 0.295% of its 0.5% share, stood at the clock leaf buffer
of an entry SRAM on a rail end 4.9 um past its last via, the cause of
release 1.4's rise (Plan, section 16.6).

3 Figures
=========

The sign-off's figures of both levels::

    wdir_bank_8w   synth_cells=13782 die_area_um2=15824 cell_area_um2=2457.5 power_mw=20.787
                   setup_slack_ns=0.12734 hold_slack_ns=0.011056 (ir_drop_pct 0.2947)
    wdir_slice_8w  synth_cells=13181 die_area_um2=73351 cell_area_um2=3179.1 power_mw=94.146
                   setup_slack_ns=0.13582 hold_slack_ns=0.012733 (ir_drop_pct 1.2807)
    both           bench_transactions_per_cycle=2 bench_slice_latency_cycles=10
                   bench_bank_latency_cycles=5

The own checks::

    func   setup slow  registers    120.72 ps  across the banks' pins    177.62 ps  all paths    120.72 ps
    func   hold fast   registers     12.14 ps  across the banks' pins     21.90 ps  all paths     12.14 ps
    shift  setup slow  registers    212.18 ps  across the banks' pins   6128.99 ps  all paths    212.18 ps
    scan_shift: PASS, 20 chains shift, the longest 1766 flops
    vt_share: PASS, SLVT is 0.3% of 16418 cells in 14_final.odb (at most 32%)
    vt_share: PASS, SLVT is 1.1% of 18285 cells in 11_finish.odb (at most 32%)
    crossing_detours: PASS, no net over a detour of 1.5 is critical at 900 MHz (4 nets over it, worst slack 177.6 ps)
    spare_check: PASS, 9 islands, 252 spares (0 used), share 1.53%, farthest logic cell 29.2 um
    spare_check: FAIL, 15 islands, 300 spares (0 used), share 1.64%, farthest logic cell 55.9 um, faults: 25 reach
    feed_points: PASS

The drop maps at 1.25 times the peak read at most 1.149% (VDD at
``u_bank3``), and the sign-off's worst top and bank drops summed at
1.25 times 1.960% (VSS at ``u_bank2``), against 3%. The slice drew
94.15 mW, a bank 20.79 mW. The bank's chains held 707 flops each.
Placed instances were 83,957 (4 x 16,418 + 18,285), with 956 hold
cells a bank and 2,297 at the top. The top's global route ended 54
tracks over.
