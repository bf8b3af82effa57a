=================================================
Run 041: why port timing reads below the sign-off
=================================================

1 Run
=====

``make GRADE=1g port-timing`` read +50.0 ps of setup from ``snp_ready``
on the grade's final top (run 040), where the top's sign-off reads
+59.1 ps on the same path, reference register and clock. This run
traces the difference on run 040's layouts, with no layout changed.

The path was timed four ways, each at SS alone and with the top's
sign-off parasitics and the banks' slow timing views: by ``sta``
(OpenSTA alone; the sign-off runs its timing scripts in openroad) and
by laypnr (which runs the flow, flat timing and port timing), with one
corner and with both corners loaded. Loading both corners moved the
launch clock's latency by 0.7 ps and no cell delay. The timer made the
difference:

============================== ============ ============ ==========
Timer                          ``OA33x2``   ``AO221x1``  Slack
============================== ============ ============ ==========
sta, one corner                40.28 ps     28.53 ps     +58.39 ps
sta, slow and fast corners     40.28 ps     28.53 ps     +59.12 ps
laypnr, one corner             44.74 ps     32.48 ps     +49.95 ps
laypnr, ``set_joint_inputs 0`` 40.28 ps     28.53 ps     +58.50 ps
============================== ============ ============ ==========

``report_dcalc`` on ``OA33x2`` gives the same pi model (effective
load 1.40 fF), the same input slew and the same table value (38.36 ps
on the falling arc) in both timers. laypnr then adds a line of its own,
``Inputs that switch together: delay 4.246``: both gates on the path
take one net on two inputs (``_22705_`` on ``A1`` and ``B1``,
``_22706_`` on ``A1`` and ``B1``), and laypnr times such inputs as
switching together by default (``help set_joint_inputs``). With
``set_joint_inputs 0`` it agrees with ``sta`` to 0.11 ps.

2 Change
========

``scripts/port_timing.tcl`` takes ``PORT_JOINT_INPUTS`` (default 1,
laypnr's own default, so the table stays the cautious one). Both
settings on run 040's layouts::

    make GRADE=1g port-timing PORT_JOINT_INPUTS=1
    func   snp_       input          49.98        18.41
    make GRADE=1g port-timing PORT_JOINT_INPUTS=0
    func   snp_       input          58.53        18.41

With 0, only the setup of the ``levict``, ``rreq``, ``revict`` and
``snp`` inputs rises (3.8, 3.6, 6.1 and 8.6 ps, in both modes) and the
``ring`` figures move by under 0.5 ps; no other figure changes. A
value other than 0 or 1 stops the report::

    port_timing: FAIL, PORT_JOINT_INPUTS is 2, not 0 or 1

3 Not done
==========

The hold figure into ``levict`` (+10.07 ps) stays 0.6 ps below the
top's sign-off (+10.7 ps) under either setting; that difference was not
traced. The flow and flat timing keep laypnr's default, so their setup
includes the adder and is the more cautious reading. Whether inputs
that carry one signal do switch together in silicon was not judged.
