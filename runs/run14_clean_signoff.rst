.. ----------------------------------------------------------------------
.. run14_clean_signoff.rst    Run 14, one make signoff from a clean checkout
.. ----------------------------------------------------------------------

##################################################
Run 14: one make signoff from a clean checkout
##################################################

Run 13 passed sign-off on a database built stage by stage in one clone,
and its ``record`` check had no earlier figures to judge. Run 14 is the
specification's sign-off as written: one ``make signoff`` from a fresh
clone of commit ``d2d7de5``, with ``build/`` a link to an empty folder and
the thread count pinned.

::

   make signoff NUM_CORES=12

The only change from run 13's commit is the outline goal in the locked
limits (``die_area_um2`` at most 35,030 um2). The landing test's steps were
timed on another clone beside the run during synthesis and placement, and
nothing else heavy ran beside its detailed route. During its sign-off the
next run's synthesis and placement ran beside it, which slowed the ``rtl``
check from 1,416 s to 2,120 s.

1 Flow
======

The stage times are listed below, from the flow's own logs.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              332           5,718
Floorplan              85            844
Placement              812           1,571
Clock tree             245           1,584
Global route           433           2,300
Detailed route         1,952         25,677
Fill and final report  247           2,647
ECO and its GDS        706           \-
Sign-off               3,554         about 44,000 (1)
=====================  ============  ============

(1) The sum of the resident sizes of its processes at one moment: the
sign-off process itself at 18.8 GB, two equivalence tries of the mutants
check at 9.7 GB each and a simulator build at 5.7 GB.

Every database equals run 13's byte for byte (the SHA-1 of
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, ``6_1_fill.odb`` and the ECO's
``6_final.odb`` and netlist), so the
thread counts at which run 13 built its stages (three for placement and
the tree, twelve for routing) do not change the results. The flow's
final report gives the same +4.25 ps of setup and +2.76 ps of hold with
both corners loaded.

The ECO found the same slew violation and took the same three passes as
run 13.

::

   ECO round 1: 1 slew and 0 capacitance violations
   ECO round 1: 4 cells added, 8 nets to route
   ECO round 1, pass 1: 1 routing violations, 9 nets to route again
   ECO check: Corner Spacing between net13820 and _060556_
   ECO check: Corner Spacing between _060864_ and _002877_
   ECO check: Corner Spacing between u_keys.staging\[210\] and _005372_
   ECO round 1, pass 2: 0 routing violations, 6 nets to route again
   ECO round 1, pass 3: 0 routing violations, 0 nets to route again
   ECO result: 4 cells added, 12 nets routed again, 0 slew and 0 capacitance violations left

Three passes is the bound set for keeping the held-net scheme, so it stays.
Specification section 11.8 now gives the written reason for it and what
it leaves unchecked.

2 Sign-off
==========

The sign-off ended with a pass, and this time ``record`` had run 13's
figures to judge.

::

   PASS  rtl          6 of 6 items passed, 2120 s
   PASS  routing      5 of 5 items passed, 2943 s
   PASS  ir           2 of 2 items passed, 2996 s
   PASS  gatesim      24 of 24 items passed, 3335 s
   PASS  drc          3 of 3 items passed, 3512 s
   PASS  mutants      2 of 2 items passed, 3554 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rkm_mover: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the report equals run 13's. The main ones are listed
below.

======================================  ====================  ====================
Figure                                  Run 13                Run 14
======================================  ====================  ====================
Verdict                                 PASS, 29 checks       PASS, 30 checks
Setup slack, func, SS                   +2.79 ps              +2.79 ps
Hold slack, func, FF                    +5.44 ps              +5.44 ps
Setup slack, shift, SS                  +4.654 ns             +4.654 ns
Registers                               7,160                 7,160
Cell area                               8,416.5 um2           8,416.5 um2
Die                                     35,028 um2            35,028 um2
Wire length                             420,112 um            420,112 um
Power, workload at TT                   75.84 mW              75.84 mW
Static IR drop, worst rail              1.77%                 1.77%
Coverage, lines and branches            100%, 99.81%          100%, 99.81%
Mutants, all and control                100%, 95%             100%, 95%
======================================  ====================  ====================

The own checks of this commit's ``make signoff`` passed, and ``make
signoff`` ended with status 0 after 2 h 29 min.

::

   FLOORPLAN CHECK PASS
   FLOORPLAN CHECK PASS
   VT CHECK PASS: SLVT 0.16%, limit 28%
   scan_shift_sim: PASS
   scan_shift_sim: FAIL: shift mismatches, see .../scan_final/swapped/sim/simulation.log
   four_state_sim: PASS
   four_state_sim: FAIL: see .../scan/four_state_unreset/simulation.log

The two failures are the bad inputs, two scan links swapped and a control
register left without reset, on which the checks must fail. The hand-off
views were written, and the clock reports equal run 13's. The hold-buffer
report, the crossing count, the check-faults cases, the hand-off read-back
check and the response proof came after this commit and are not part of
this run.

3 Landing test
==============

The landing test (``make ci``) was timed step by step on a clean clone of
the same commit at ``NUM_CORES=8``, beside this run's synthesis and
placement. It took 2,055 s, against the specification's aim of 20 minutes.
The README gives the time of each step and its cause.

::

   signoff-ci rc=0 859 s
   kit rc=0 9 s
   synth rc=0 336 s
   place rc=0 722 s
   place-check rc=0 63 s
   early rc=0 54 s
   floorplan-check rc=0 12 s

The mutants check of that clone noted that its equivalence tries of the
survivors had been stopped by the kernel (``yosys exited with -9``),
because the clone's processes had been made the first to go in a memory
shortage. The check still passed, since the survivor count alone decides
it.

4 Hold buffers by path
======================

The 4,418 hold buffers of the final database are classified below by the
path that they delay (``flow/report_hold_buffers.tcl``, the script of
``make hold-report``, run on this run's final database). Each chain of hold buffers is
followed back to its driver and forward to its loads. A chain that reaches
a port is a port path, one that reaches a macro input a macro path, and
one that ends only on scan inputs a scan path.

=================================  ======  ========  =======  ==========
Path                               Chains  Reach SI  Buffers  Area (um2)
=================================  ======  ========  =======  ==========
Port paths                         488     15        866      63.13
Macro inputs                       91      73        92       6.71
Reset synchronizer outputs         5       0         5        0.36
Scan, Q to SI within a chain       2,461   2,461     3,106    226.43
Scan and functional, shared        76      76        155      11.30
Functional, register to register   194     0         194      14.14
Total                              3,315             4,418    322.07
=================================  ======  ========  =======  ==========

Every hold buffer is a ``BUFx2_ASAP7_75t_L``, since the platform's hold
cells are barred. No chain delays a clock-gate enable or a synchronizer
input. Seven tenths of the buffers delay the scan path from one flip-flop's
QN to the next one's SI, where the two flip-flops sit side by side and
their clock arrivals differ by more than the wire's delay. A fifth delay
port paths, whose minimum input and output delays of 0 are set against the
mean clock arrival of the port registers. Only 4% fix functional
register-to-register paths. Recovery is later work.

5 Where the flow's hold margin and sign-off's part
===================================================

The flow repairs hold to a margin of 15 ps, but sign-off's worst hold slack
is +5.4 ps, from ``scan_in[4]`` through ``hold10674`` and ``input279`` to
the scan input of ``u_tx.pg_axis_tdata[122]`` at FF. The flow repairs hold
twice. After the tree, ``flow/cts_repair.tcl`` times both corners in one
session on the placement's estimate with clock wires on M5, and it
inserted 4,300 buffers. After global routing the stock step repairs on the
global route's estimate, and it inserted 118. Sign-off times the extracted
parasitics with one corner loaded and resolves the port delays' reference
register on the final tree.

The same path was timed on run 13's final database, which equals this
run's, in sessions that differ in one setting at a time.

==================================================  ===========================  ==========
Session                                             Reference of the port delay  Hold (ps)
==================================================  ===========================  ==========
Both corners, flow SDC, placement estimate          ``u_keys.data_valid[7]``     +18.31
Both corners, flow SDC, extracted SPEF              ``u_keys.data_valid[7]``     +2.76
FF alone, flow SDC, extracted SPEF                  ``u_keys.data_valid[7]``     +3.79
FF alone, sign-off's SDC, extracted SPEF            ``u_ctrl.output_header``     +5.44
==================================================  ===========================  ==========

The first line is the repair's own view, and the second equals the flow's
final report. The parting is almost all in the parasitics. From the
placement estimate to the extraction the slack falls by 15.6 ps: the
reference register's clock, which launches the port delay, arrives 25.0 ps
later, the port's wires are 10.5 ps faster, and the capturing flip-flop's
clock arrives 19.8 ps later, which gives some of it back. The estimate of
the M5 clock wires had put the reference register too far ahead of the
capturing flip-flop, and this ate the whole margin. A session with the FF
corner alone reads 1.0 ps more than one with both corners, for reasons not
found. Sign-off resolves the reference register again on the final tree
and picks one whose clock arrives 1.65 ps later, which adds the rest. The
ECO did not touch this path.

For the margin of the flow to be the margin that sign-off sees, hold must
be repaired once more on the extracted parasitics after routing, with the
port delays resolved again on the final tree, for example in the ECO stage.
That repair was not added before the release.

6 Unchecked or open
===================

* The cause of the 1.0 ps between a one-corner and a two-corner session
  was not found.
* The hold classes are structural. A chain that reaches several kinds of
  load takes the first class in the order of the table, so 73 macro chains
  that also delay a scan input count as macro paths.
