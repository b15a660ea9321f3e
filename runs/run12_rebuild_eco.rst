.. ----------------------------------------------------------------------
.. run12_rebuild_eco.rst    Run 12, clean rebuild with the ECO stage
.. ----------------------------------------------------------------------

##############################################
Run 12: clean rebuild with the ECO stage
##############################################

Run 12 rebuilt the design in a fresh clone with an empty build folder and
an empty home, and took it through the electrical ECO (specification
section 11.8) to a full sign-off run. The flow stages ran at commit
``fbd8b8b`` (``make finish NUM_CORES=12``), then the clone was brought to
``036dd59`` and ``make eco NUM_CORES=8`` and ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` followed. The commits between the two change only
the ECO's scripts, the floorplan check's wire reading, the pending list and
documents, so no flow stage was run again.

1 Flow
======

The stage times of the flow are listed below, from ORFS's own summary.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              438           5,568
Floorplan              77            844
Placement              629           1,523
Clock tree             232           1,528
Global route           368           2,310
Detailed route         2,122         25,812
Fill and final report  283           2,557
Total                  4,149         25,812
=====================  ============  ============

The flow repeated run 10 exactly at every figure that both runs report:
64,727 synthesized cells, 7,778.9 um2 of cells at placement and +89.75 ps
there, +8.29 ps at global route, and +2.04 ps of setup after detailed
routing, with the same 27 slew and 3 capacitance pins over their limits.

2 ECO
=====

The ECO found the same misses and repaired them in 9 minutes, and its GDS
was written 4 minutes later.

::

   ECO round 1: 27 slew and 3 capacitance violations
   ECO: 10 buffers beside drivers
   [INFO RSZ-0038] Inserted 6 buffers in 12 nets.
   ECO round 1: 16 cells added, 32 nets to route
   ECO route: 65435 nets held, 32 to route
   ECO round 1, pass 1: 1 routing violations, 1 held nets taken up
   ECO route: 65434 nets held, 33 to route
   ECO round 1, pass 2: 0 routing violations, 0 held nets taken up
   ECO round 2: 0 slew and 0 capacitance violations
   ECO result: 16 cells added, 33 nets routed again, 0 slew and 0 capacitance violations left

The flow's final report on the repaired database gives +2.04 ps of setup
and +8.13 ps of hold, as before the ECO. A sign-off run of three checks on it, before the full
run, passed ``frozen`` (6 of 6), ``lvs`` (7 of 7) and ``electrical``
(13 of 13). LVS now passes because the ECO extracts a copy of its database
in a session of its own (run 11).

3 Sign-off
==========

The full sign-off run took 63 minutes at four checks at once and ended as
follows.

::

   FAIL  routing      4 of 6 items passed, 3411 s
           fail rules/Corner_Spacing/M2: 1 ...: eco_far_net_713983 and net6869 at 159.144 135.675 um
           fail rules/Corner_Spacing/M3: 1 ...: net7968 and net9094 at 72.675 44.953 um
   OPEN  rtl          3 of 6 items passed, 3695 s
   SIGNOFF FAIL rkm_mover (not signed off): 27 passed; failed: routing; open: rtl;
           not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them ``electrical`` (13 of 13), ``lvs``,
``frozen``, ``slack`` (42 of 42), ``gatesim`` (24 of 24), ``bench``,
``coverage``, ``mutants``, ``drc`` and ``ir``. The project's own checks all
passed, and each failed as it must on its bad input. The main figures are
listed below.

======================================  ======================================
Figure                                  Run 12, sign-off
======================================  ======================================
Setup slack, func, SS                   +2.6 ps
Hold slack, func, FF                    +9.6 ps
Setup slack, shift, SS                  +4.65 ns
Slew, capacitance                       every pin within its limit
Power, workload at TT                   75.45 mW
Static IR drop                          1.14%
Wire length                             416,413 um
Cells added and nets routed by the ECO  16 and 33
SLVT share                              0.16%
======================================  ======================================

Both routing failures pair a net that the ECO routed (``eco_far_net_713983``
and ``net9094``) with a held net. The router keeps the held nets as special
wiring and does not check corner spacing against it, so it left two corners
closer than the rule allows. The router's own checker finds both pairs on
the final database.

The ECO now runs that checker in a box around every routed net after each
pass, in a session of its own, and routes each pair again with both nets
as ordinary nets. The checker had first been run inside the ECO's own
session, where it kept the design from its first call and missed the
second pass's wires; a sign-off run of ``routing`` on that database then
found three new corners beside the two nets taken up. With the check in
its own session the stage needed five passes on run 12's database.

::

   ECO check: Corner Spacing between eco_far_net_713983 and net6869
   ECO check: Corner Spacing between net9094 and net7968
   ECO round 1, pass 2: 0 routing violations, 4 nets to route again
   ECO check: Corner Spacing between net6869 and net10643
   ECO check: Corner Spacing between net6869 and net6694
   ECO check: Corner Spacing between net7968 and _030672_
   ECO round 1, pass 3: 0 routing violations, 5 nets to route again
   ECO check: Corner Spacing between net6694 and net8178
   ECO check: Corner Spacing between net7968 and _028975_
   ECO round 1, pass 4: 0 routing violations, 4 nets to route again
   ECO round 1, pass 5: 0 routing violations, 0 nets to route again
   ECO result: 16 cells added, 40 nets routed again, 0 slew and 0 capacitance violations left

A sign-off run of ``routing``, ``lvs``, ``frozen`` and ``electrical`` on
the repaired database then passed all four (routing 5 of 5 items). The
full sign-off was not run again on run 12, because the next run (run 13)
rebuilt the design from a changed synthesis.
