.. ----------------------------------------------------------------------
.. run19_release.rst    Run 19, the release run of release 1.1
.. ----------------------------------------------------------------------

##################################################
Run 19: release run of release 1.1
##################################################

Release 1.1 is commit ``d705772``. It holds every file of the hand-off:
the flow inputs of the closure run (commit ``590adfe``, run 18), the
integration notes, the response proof and its make target, run 18's
record and the ``runs/signoff.csv`` that run 18 wrote. Between ``590adfe``
and ``d705772`` only documents, records and the hold estimate's scripts
changed, and no input of a flow stage.

The release run is one ``make signoff`` from a fresh clone of that commit,
with ``build/`` a link to an empty folder and sign-off's release bars on.
Nothing else ran beside it but one ``make hold-estimate`` of 5 minutes on
run 18's databases during synthesis (``runs/hold_estimate_run18.rst``).

::

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

1 Flow
======

Every database equals run 18's byte for byte. The SHA-1 of each was
compared with the list in run 18's record, section 3.

::

   6ddbe77f291decde37e445eb0dd56f975ca81a61  base/1_synth.odb
   4a356e433473a0c62343b937307eb18e270f46a5  base/2_floorplan.odb
   99b41dd6f6012a00cdc92b69d43d85fb40f83d91  base/3_place.odb
   a5caf94192be7fb1dcc93ac86f9558c90adeca41  base/4_cts.odb
   5fe00c0b9d52bf784bb5cbce76f56d92ade25f3e  base/5_1_grt.odb
   cd3cf2b6b72a31bd4f533bffa7b84a96cc36f24d  base/5_route.odb
   cd3cf2b6b72a31bd4f533bffa7b84a96cc36f24d  base/6_1_fill.odb
   72ee425c57e3e38808b304387eef0acf808d88f1  eco/6_1_slew.odb
   497e0cfe2e56208da739e27afba22bc62664ef96  eco/6_final.odb
   2bbfb356317ca18904f06535a9398585acbbdabe  eco/6_final.v

The ECO's two stages did as in run 18::

   ECO round 1: 0 slew and 0 capacitance violations
   ECO hold start: 2 endpoints below 6 ps
   ECO hold, pass 1: 0 routing violations, 0 nets to route again
   ECO hold result: 2 endpoints below 6 ps repaired, 2 cells added, 4 nets routed again

The stage times are listed below, from the flow's own logs. The ECO's
times come from its log files' dates.

=====================  ============  ============  ============
Stage                  Run 19 (s)    Run 18 (s)    Peak (MB)
=====================  ============  ============  ============
Synthesis              399           394           5,571
Floorplan              105           101           851
Placement              784           1,004         1,534
Clock tree             480           450           1,582
Global route           520           479           2,229
Detailed route         2,713         2,576         25,445
Fill and final report  318           258           2,569
ECO, both stages       339           270           \-
ECO report and GDS     297           286           2,587
=====================  ============  ============  ============

2 Sign-off
==========

The sign-off passed with the release bars, and ``record`` judged the run
against ``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed, 177 s
   PASS  slack        42 of 42 items passed, 916 s
   PASS  routing      5 of 5 items passed, 3218 s
   PASS  ir           2 of 2 items passed, 3916 s
   PASS  gatesim      24 of 24 items passed, 4058 s
   PASS  drc          3 of 3 items passed, 4501 s
   PASS  mutants      2 of 2 items passed, 4536 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rkm_mover: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of the 96 figures of the report, 95 equal run 18's. The one that differs
is the RTL simulation's run time (1.99 s against 1.57 s). The main figures
are therefore those of run 18's record, section 3.

==========================  ==============  ==================================
Figure                      Release 1.0     Release 1.1, runs 18 and 19
==========================  ==============  ==================================
Setup, func, SS             +2.79 ps        +13.39 ps
Setup, shift, SS            +4.654 ns       +4.656 ns
Hold, func and shift, FF    +5.44 ps        +6.60 ps
Cell area                   8,416.5 um2     8,209.0 um2
Hold buffers                4,418           1,525
Workload power, TT          75.84 mW        75.74 mW
Static IR drop, worst rail  1.77%           1.77%
Wire length                 420,112 um      419,061 um
==========================  ==============  ==================================

3 Own checks
============

Every own check of ``make signoff`` passed, and each one that has bad
inputs failed on them as it must. ``make signoff`` ended with status 0
after 3 h 36 min (10:59 to 14:35 on the clock), of which the flow took
1 h 40 min, sign-off 1 h 16 min and the hand-off views and own checks
40 min.

::

   FLOORPLAN CHECK PASS
   FLOORPLAN CHECK PASS
   REPORT HOLD DONE
   Flip-flops capturing from the other clock: 140
   VT CHECK PASS: SLVT 0.17%, limit 28%
   scan_shift_sim: PASS
   scan_shift_sim: FAIL: shift mismatches, see .../scan_final/swapped/sim/simulation.log
   four_state_sim: PASS
   four_state_sim: FAIL: see .../scan/four_state_unreset/simulation.log
   [../build/formal/response_late] DONE (FAIL, rc=0)
   [../build/formal/response_slow] DONE (FAIL, rc=0)
   [../build/formal/response_inverted] DONE (PASS, rc=0)
   24 passed, 0 failed, 0 skipped
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   8 passed, 0 failed

The hold-buffer report gives run 18's table, 1,525 buffers and 111.17 um2
(866 on port paths, 363 on scan links, 218 functional, 73 on macro inputs,
5 on reset synchronizer outputs). The read-back of the hand-off views
found every Liberty arc within 0.77 ps of the netlist's timing at SS and
within 0.27 ps at FF, against the 1 ps tolerance. The response proof
proved the mutated copy equal at the AHB outputs, and its late-load and
slow-core inputs failed.

4 Unchecked or open
===================

* The landing test (``make ci``) was not run whole on the release commit.
  Its sign-off groups, flow steps and early sign-off passed within this
  run, and the landing of the previous commit passed CI.
* The open items of the README stand as in run 18. None of them is a
  sign-off item, and ``signoff/pending`` is empty.
