==============================================
Run 033: Release 1.2 from a clean checkout
==============================================

1 Run
=====

Release 1.2 is commit 6b203a0. Against release 1.1 (3d181fd) it adds
the retry-counter ECO (run 032): the patches in ``eco/``, the ECO level
of the flow (``flow/eco.mk``, ``flow/eco/``), its sign-off
configuration ``signoff/wdir_slice_eco.toml``, the record of the top
after the ECO in ``runs/signoff.csv``, and make signoff's new steps. No
file under ``rtl/``, ``models/``, ``constraints/``, ``model/`` or
``tb/`` changed, nor any stage script of release 1.1.

A first release run was started on commit 0b219dc and stopped in the
bank's flow, once a trial of the own checks with ``ECO=1`` showed that
the drop maps read release 1.1's power instances (``ir_map: FAIL, 548
instances of 11_finish.odb are not in .../signoff/wdir_slice/...``).
The checks now read the sign-off folder of the configuration in use,
and 6b203a0 was made the release commit.

``make signoff SIGNOFF_FLAGS=--release`` was then run once, whole, in a
fresh clone of 6b203a0 beside the locked limits, with an empty build
folder and an empty home folder, under ``/usr/bin/time -v``. CI trial
16 ran beside its bank steps.

================== ========= =============================================
Step               Time      Result
================== ========= =============================================
handoff-bank       150 s     PASS
signoff-bank       2,394 s   PASS
final-top          244 s     PASS
eco-start-check    2 s       PASS: both final DEFs equal release 1.1's
final-top, ECO     171 s     PASS
signoff-slice, ECO 4,232 s   PASS
checks, ECO        120 s     PASS, every own check
handoff, ECO       143 s     PASS
handoff-check, ECO 206 s     PASS
handoff-arcs, ECO  34 s      PASS: 4,368 port figures on the safe side
handoff-route, ECO 41 s      PASS: 1,787 of 1,787 mesh nets straight across
reports, ECO       46 s      PASS
Total              2 h 10 m  exit status 0, largest process 7.36 GB
================== ========= =============================================

2 Verdicts
==========

::

    SIGNOFF PASS wdir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdir_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 174 s
            note: placement: frozen.except allows 127 changes
            note: clock_tree: frozen.except allows 36 changes
    PASS  goals        1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Both reports carry ``"release": true``.

3 Start and ECO
===============

Release 1.1's levels were rebuilt from 3d181fd's scripts, and the start
check found both final DEFs equal to run 031's::

    eco_start: wdir_slice.def equals the release's (ed3be0f7b5faaf20)
    eco_start: wdir_bank.def equals the release's (b3d94a59796ccdfd)
    eco_start: PASS

Release 1.1's top was not signed off again. ``make ECO=1
eco-start-check-bad`` failed, as it must, on a copy of the top's DEF
with one cell shifted.

The ECO's stages found the same cones as in run 032 (33 changed
registers, 36 added, 457 cone cells, 127 cells removed), and the top's
final DEF after the ECO equals run 032's (SHA-256 0acc0ea827a0cda0).
The frozen check counted 548 cells added, 127 removed, none moved or
resized, and 1,067 nets rerouted.

4 Figures
=========

The figures of the top before the ECO (run 031) and after it are
below. The bank's equal run 031's.

============================== ================ ================
Figure                         Release 1.1      Release 1.2
============================== ================ ================
Setup, SS                      +141.1 ps        +139.4 ps
Hold, FF                       +8.7 ps          +8.3 ps
Scan shift setup, SS           +240.0 ps        +252.8 ps
Port register skew             20.4 ps          21.0 ps
Placed cells                   18,329           18,750
Hold buffers                   2,950            3,001
Cell area                      3,218.0 um2      3,265.5 um2
Wire length                    211,001 um       218,697 um
SLVT share, all cells          0.5%             0.5%
Slice power, workload          129.39 mW        129.45 mW
Drop, 1.25 x peak, sign-off    2.42% (VSS)      2.42% (VSS)
Drop, 1.25 x peak, maps        1.03%            1.03%
Mutants, all and control       96.7%, 100%      96.7%, 100%
Line and branch coverage       100%             100%
============================== ================ ================

The own checks read the final layouts after the ECO::

    scan_shift: PASS, 20 chains shift, the longest 1779 flops
    chain 16    1744 flops  true
    chain 17    1779 flops  inverted
    chain 18    1743 flops  inverted
    func   setup slow  registers    100.00 ps  across the banks' pins    183.91 ps  all paths    100.00 ps
    func   hold fast   registers     11.62 ps  across the banks' pins     21.82 ps  all paths      6.26 ps
    vt_share: PASS, SLVT is 0.5% of 18750 cells in 11_finish.odb (at most 32%)
    clock_slew: PASS, slow func: the SDC limits no clock path; worst clock slew 87.8 ps
    ir_map: PASS, static drop within 3.0% of 0.7 V on both rails, at the top and in every bank

Flat timing meets hold at FF between registers with +11.62 ps, as in
release 1.1. Its paths from the input ports read +6.26 ps (+10.22 ps in
release 1.1), the worst from ``revict_data[9]`` into
``g_queue[3].u_queue.held_data[9]``. The input delays count from the
register that the constraints pick near the port registers' mean clock
arrival, ``g_queue[1].u_queue.read_pointer[2]`` at 239.86 ps at FF,
where release 1.1's flat run took ``g_queue[0].u_queue.read_pointer[0]``
at 242.69 ps. The top's sign-off, with the banks' views, reads +8.3 ps
on the same ports, and ``make ECO=1 port-timing`` +9.5 ps. The figure
is listed in the release note, section 5.

The ECO's port event registers stand beside their ports: ``make ECO=1
port-timing`` reads +245.6 ps setup and +21.4 ps hold into ``lrsp`` and
+148.1 ps and +27.4 ps into ``rrsp`` (integration notes, section 6).
The power table, the drop table and maps, the picture and the port
slack table were written from this run with ``RUN_NAME="run 033"``.

5 CI
====

CI trial 16 ran ``.ci/run`` on another clean clone of 6b203a0 with an
empty home folder, beside the bank's sign-off: 11 steps passed and none
failed, in 15 min 21 s. The ECO level's lock, design and bench took 181
s in the first lane, behind the slice's function checks (567 s).

6 Not checked
=============

As in release 1.1, DRC ran on the sign-off command's sampled windows,
ASAP7 gives no antenna rule, and the SRAM and queue views are
typical-only estimates. The release note, section 5, lists every open
item.
