===============================================
Run 006: Early sign-off of the bank constraints
===============================================

1 Run
=====

The sign-off command's early run (``--early``) was tried on the placed
bank of run 005 with a scratch configuration, to hold the bank's
constraints to the sign-off rules in both modes before the bank has
its own configuration.

2 Cause
=======

The bank's locked limits give no port budgets, since both ends of
every boundary path are registers inside the slice. The early run
then failed every port of both modes:

::

    fail input_delay/func: ack_data[0], ack_data[10], ack_data[11] and 96 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.555] ns as written at SS)
    fail driver/func: ack_data[0], ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

3 Fix
=====

The bank's sign-off configuration needs these port entries, which the
constraints already follow: in ``func`` an input and output budget of
0 to 0.555 ns (half of the cycle, the other half being the top's), in
``shift`` 0 to 3 ns, and in both a ``BUFx2_ASAP7_75t_R`` driver and a
load of 4 fF. With them in the scratch configuration the early run
passed.

================================= ================ ================
Check                             Before           After
================================= ================ ================
lock                              PASS             PASS
placement (taps)                  PASS             PASS
exceptions                        PASS (3 of 3)    PASS (3 of 3)
constrained                       PASS (19 of 19)  PASS (19 of 19)
sdc                               FAIL (12 of 20)  PASS (20 of 20)
Verdict                           FAIL             PARTIAL
================================= ================ ================

4 Not checked
=============

The scratch configuration is not in the repository. The bank's own
configuration is not written yet.
