.. ----------------------------------------------------------------------
.. run15_release.rst    Run 15, the release run of release 1.0
.. ----------------------------------------------------------------------

##################################################
Run 15: release run
##################################################

Release 1.0 is commit ``cae234b``. The release run is one ``make signoff``
from a fresh clone of that commit, with ``build/`` a link to an empty folder
and sign-off's release bars on.

::

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

The commit adds the following to run 14's commit ``d2d7de5``. None of it
changes an input of a flow stage.

* A make dependency of synthesis on its register-keeping hook.
* The hand-off views in their final form (resolved SDCs, Liberty views
  without driving cells and output loads, the abstract open over the
  keep-out) and their read-back check.
* The hold-buffer report, the crossing count and the own checks' bad-input
  cases among the own checks of ``make signoff``, one verdict procedure for
  three own checks, and the south margin of the keep-out in the floorplan
  check.

1 Flow
======

The run started while run 14's sign-off was still running. Its detailed
route was held (stopped and continued) for 15.7 minutes, until run 14's
sign-off had ended, so that the two would not exceed the machine's memory
together. Every database equals run 14's byte for byte, the ECO's final
database and netlist included, and the ECO took the same three passes and
12 nets.

The stage times are listed below, from the flow's own logs.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              278           5,570
Floorplan              83            850
Placement              581           1,534
Clock tree             210           1,546
Global route           406           2,236
Detailed route         2,929 (1)     25,214
Fill and final report  257           2,585
ECO and its GDS        701           \-
Sign-off               3,623         \-
=====================  ============  ============

(1) Of which 940 s stopped.

2 Sign-off
==========

The sign-off passed with the release bars, and ``record`` judged the run
against runs/signoff.csv.

::

   PASS  electrical   13 of 13 items passed, 1526 s
   PASS  slack        42 of 42 items passed, 1526 s
   PASS  routing      5 of 5 items passed, 2433 s
   PASS  ir           2 of 2 items passed, 3184 s
   PASS  gatesim      24 of 24 items passed, 3358 s
   PASS  drc          3 of 3 items passed, 3588 s
   PASS  mutants      2 of 2 items passed, 3623 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rkm_mover: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of the 96 figures of the report, 95 equal run 14's. The one that differs
is the RTL simulation's run time. The main figures are therefore those of
run 14's table: setup +2.79 ps (func, SS), hold +5.44 ps (func, FF), shift
setup +4.654 ns, 7,160 registers, 8,416.5 um2 of cells on a die of
35,028 um2, 420,112 um of wire, 75.84 mW and a worst static drop of 1.77%.

3 Own checks
============

Every own check of the commit's ``make signoff`` passed, and each one that
has bad inputs failed on them as it must. ``make signoff`` ended with
status 0 after 3 h 2 min, of which 15.7 minutes were the stopped detailed
route and part of the rest ran beside run 14's sign-off.

::

   FLOORPLAN CHECK PASS
   FLOORPLAN CHECK PASS
   REPORT HOLD DONE
   CROSSING COUNT DONE
   VT CHECK PASS: SLVT 0.16%, limit 28%
   scan_shift_sim: PASS
   scan_shift_sim: FAIL: shift mismatches, see .../scan_final/swapped/sim/simulation.log
   four_state_sim: PASS
   four_state_sim: FAIL: see .../scan/four_state_unreset/simulation.log
   24 passed, 0 failed, 0 skipped
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   pass  spef_truncated (fails spef)
   pass  netlist_port_renamed (fails lef_pins)
   pass  lef_port_renamed (fails lef_pins)
   pass  lef_macro_renamed (fails gds_top_cell)
   pass  sdc_unmatched (fails sdc_shift)
   pass  lib_arc_shifted (fails SS key_valid)

The 24 cases are the floorplan and placement checks on their bad
databases, netlists and constraints, and the unedited placed and routed
databases, which must pass. The three read-back checks are SS and FF in the
functional mode and SS in shift. The hold-buffer report and the crossing
count give the tables of run 14's record and of specification section 9,
unchanged. The layout picture of the README was drawn again from this
run's database and equals run 13's byte for byte.

4 Unchecked or open
===================

* The proof of the surviving response-load mutant (``make
  prove-response``) was added after the release commit, so this run did
  not include it. It was run on its own on the next commit, where it
  passed and failed on both of its bad inputs as it must.
