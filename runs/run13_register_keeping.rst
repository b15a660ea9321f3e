.. ----------------------------------------------------------------------
.. run13_register_keeping.rst    Run 13, synthesis that keeps RTL registers
.. ----------------------------------------------------------------------

##################################################
Run 13: synthesis that keeps the RTL's registers
##################################################

Sign-off's ``rtl`` check pairs each register of the final netlist with one
of the RTL and proves their next states equal. On run 10 it passed 3 of 6
items, because synthesis had changed which registers exist. It widened the
block FIFO from 4 x 128 to 2 x 256 bits and the output tickets likewise, so
their words paired with the wrong RTL names. It recoded the close state
machine, and it merged equal flip-flops (``tweak_a`` with ``tweak_b`` and
the lookup stage flags), whose fan-out then had no partner.

::

   OPEN  rtl          3 of 6 items passed
           1,406 of 6,761 registers, 2 outputs (key_ready, rd_axis_tready)
           and 54 macro inputs differ, 412 RTL and 164 netlist registers
           without a partner

1 Synthesis and placement
=========================

Run 13 synthesized the same RTL with three changes, all in synthesis.

#. ``-nofsm`` in ``SYNTH_ARGS``, so that no state machine is recoded.
#. A ``SYNTH_CANONICALIZE_TCL`` hook that maps the register arrays to
   flip-flops (``memory_collect``, ``memory_map``) before the generic pass,
   which would otherwise widen them.
#. The same hook sets ``keep`` on every flip-flop, so that equal ones are
   not merged.

The run went through the project's floorplan and placement on three
threads beside run 12, and ``signoff run --only rtl`` read its placed
database as the final netlist, with scan held off.

::

   PASS  rtl          6 of 6 items passed, 624 s
           7168 of 7168 registers' next states proved equal to the RTL
           176 of 176 outputs proved equal to the RTL
           1173 of 1173 macro inputs proved equal to the RTL
           note: compared only with scan_en = 0

The figures of both netlists are listed below. Run 12 is the clean rebuild
before it, whose synthesis and placement equal run 8's.

========================================  ===================  ===================
Figure                                    Run 12               Run 13
========================================  ===================  ===================
Synthesized cells                         64,727               65,864
Scan flip-flops                           6,913                7,156
Cell area, scan netlist                   8,049.3 um2          8,229.8 um2
Die from the sizing script                207.90 x 166.32 um   209.25 x 167.40 um
Standard-cell area at placement           7,778.9 um2          7,945.0 um2
WNS clk_core at placement                 +89.75 ps            +82.41 ps
``rtl`` check                             3 of 6 (run 10)      6 of 6
========================================  ===================  ===================

The kept registers cost 243 flip-flops and 2% of the cell area, and the
sizing script grew the die by 1.35 um in x and 1.08 um in y to hold the
53% utilization. On the same database ``size`` (65,853 cells),
``structure`` (7 of 7 items), ``equiv`` (6 of 6) and ``crossings`` (9 of
9) passed too, so no kept flip-flop is left unread.

2 Routing and ECO
=================

The settings were then taken through the whole flow in the same clone
(``make finish NUM_CORES=12``). The stage times are listed below, from
ORFS's own summary.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              335           5,571
Floorplan              80            851
Placement              718           1,531
Clock tree             305           1,536
Global route           425           2,250
Detailed route         2,286         25,795
Fill and final report  277           2,582
Total                  4,426         25,795
=====================  ============  ============

Global route closed at +3.18 ps (run 12: +8.29 ps), and the routed design
at +4.25 ps of setup and +2.76 ps of hold in the flow's final report, with
one pin over the slew limit (``_110031_/B``, 324.1 ps). The ECO stage, with
the checker of run 12 in place, repaired it and routed 12 nets in three
passes.

::

   ECO round 1: 1 slew and 0 capacitance violations
   ECO: 1 buffers beside drivers
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   ECO round 1: 4 cells added, 8 nets to route
   ECO round 1, pass 1: 1 routing violations, 9 nets to route again
   ECO check: Corner Spacing between net13820 and _060556_
   ECO check: Corner Spacing between _060864_ and _002877_
   ECO check: Corner Spacing between u_keys.staging\[210\] and _005372_
   ECO round 1, pass 2: 0 routing violations, 6 nets to route again
   ECO round 1, pass 3: 0 routing violations, 0 nets to route again
   ECO result: 4 cells added, 12 nets routed again, 0 slew and 0 capacitance violations left

A first full sign-off of this database was stopped by the kernel for
memory after its ``rtl`` check had passed (6 of 6 items, 1,364 s), while
run 12's ECO ran beside it. The ECO that it read also predated the checker
and left the three corners above. Both were then run again.

3 Sign-off
==========

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran in the same
clone with nothing else beside it. Its sign-off took 57 minutes and ended
with a pass.

::

   PASS  rtl          6 of 6 items passed, 1416 s
   PASS  electrical   13 of 13 items passed, 1831 s
   PASS  slack        42 of 42 items passed, 1832 s
   PASS  routing      5 of 5 items passed, 2815 s
   PASS  gatesim      24 of 24 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 3383 s
   PASS  mutants      2 of 2 items passed, 3422 s
   SIGNOFF PASS rkm_mover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below beside run 12's sign-off.

======================================  ====================  ====================
Figure                                  Run 12                Run 13
======================================  ====================  ====================
Verdict                                 FAIL (routing), rtl   PASS
                                        open
Setup slack, func, SS                   +2.6 ps               +2.8 ps
Hold slack, func, FF                    +9.6 ps               +5.4 ps
Setup slack, shift, SS                  +4.65 ns              +4.65 ns
Registers                               6,917                 7,160
Cell area                               8,272 um2             8,416 um2
Wire length                             416,413 um            420,112 um
Power, workload at TT                   75.45 mW              75.84 mW
Static IR drop, worst rail              1.14%                 1.77%
Cells added and nets routed by the ECO  16 and 33             4 and 12
======================================  ====================  ====================

The worst setup path runs from ``key_valid`` into ``u_keys.staging`` and
the worst hold path from ``scan_in[4]`` into a transmitter register's scan
input. The own checks of ``make signoff`` all passed: the floorplan check
on the placed and routed design, the clock report (register skew 34.0 ps
at SS, 4,418 hold buffers, runs/run13_clock_SS.rpt), the SLVT share
(0.16%), the scan shift simulation through the eight chains of 894
flip-flops, the four-state simulation and the hand-off views. Each of the
first two simulations also failed as it must on its bad input.

The run was built in stages, not by one ``make signoff``: ``make place``
and ``make cts`` at three threads, ``make finish`` at twelve, ``make eco``
at eight, and ``make signoff`` at twelve. Run 12 reproduced run 10, whose
placement had run at eight threads, to the same figures, but a single
``make signoff`` of this commit has not been run from an empty folder.
