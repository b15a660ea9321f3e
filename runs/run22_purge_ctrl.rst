.. ----------------------------------------------------------------------
.. run22_purge_ctrl.rst    Runs 22 and 23, purge check and CTRL write mended
.. ----------------------------------------------------------------------

########################################################
Runs 22 and 23: purge check and CTRL write mended
########################################################

The RTL of run 21 had two more defects at the ports. A purge check granted
in the cycle in which its purge ended by a cancel stayed in the operation
registers, and a header lookup could hold its read until the next purge had
been accepted. Its read then cleared the pending check of that next purge,
the stale check completed nothing, and the next purge was never
acknowledged. A ``CTRL`` write whose data phase came after the fall of
``rst_fabric_n`` loaded ``CTRL.enable`` from data that the reset master no
longer drove, one edge before the internal reset cleared it. The core could
see the bit for about three ``clk_core`` cycles and take a waiting header.

The mend (commit ``2d82f0b``) lets a check's read disarm the pending check
only while the check's own purge is outstanding, and blocks the ``CTRL``
and ``STATUS`` writes with the fabric's early reset, which already kept the
request to the core low once ``rst_fabric_n`` had fallen (specification,
sections 6 and 8.1). The request's write data is still taken without the
early reset, so that it always belongs to any request that the same edge
starts. The RTL changed, so the block was laid out again with the flow of
run 21 (run 22). Run 22 missed setup after routing, and run 23 laid the same
RTL out again with a setup stage added to the ECO.

1 Tests
=======

The new directed tests of the top-level testbench are listed below with
their result on the RTL before and after the mend. Every earlier test
stayed as it was.

==================================================  =======================  ===========  ==========
Test                                                Run                      Before mend  After mend
==================================================  =======================  ===========  ==========
Cancel and header swept across a purge acceptance   ``test=pins``            fails        passes
CTRL write of 0 cut by a fabric reset               ``test=reset_fabric``    fails        passes
==================================================  =======================  ===========  ==========

The cancel is launched 9 to 12 edges before a purge of the unpinned tag 50
is accepted, and a header of tag 80 that is dropped at its start is taken
from one edge before to two edges after that acceptance, 16 trials in all.
A purge of the unpinned tag 60 is held valid behind the first and must be
acknowledged, with its own tag, within 120 edges of its acceptance. The
sweep fails if no trial hits the reported case, the cancel's effect and the
header at the edge after the acceptance. The ``CTRL`` write of 0 is cut by a
minimum-length fabric reset that falls in the cycle before its address
phase and in its data phase, with ``CTRL.enable`` 0 and a header waiting.
The master drives other data with bit 0 set from its reset on. No header
may be taken, and ``CTRL`` must read 0 after the reset.

Lines of the failing runs before the mend::

   cancel next to the purge of tag 50, lead 11, header offset 0: purge of tag 60 accepted at edge 49626 not acknowledged within 120 edges (cancel at 1, header at 1, counted from the purge of tag 50)
   CTRL write of 0 cut by a fabric reset in the cycle before its address phase (stray data abca0b87): header taken at core edge 36180 though CTRL.enable was never set
   CTRL write of 0 cut by a fabric reset in its data phase (stray data bd6b0c49): header taken at core edge 40905 though CTRL.enable was never set

The purge sweep hit the reported case three times before the mend and
twice after it. The ``pins`` run grew from 47,183 to 52,500 core cycles and
``reset_fabric`` from 36,749 to 41,642, which leaves the ``pins`` run 7,500
cycles below the testbench's 60,000-cycle watchdog. No ``STATUS`` test was
added, because a fabric reset clears ``STATUS`` one edge after a cut write
could, and nothing at the ports tells the two apart. The ``STATUS`` write is
blocked in the same way as the ``CTRL`` write.

2 Flow
======

``make eco NUM_CORES=13`` ran on a clone of ``49860b8``, whose RTL is that of
``2d82f0b``, and exited without error after 3 h 9 min. Its stage times were
10.5 minutes for synthesis, 22.5 for placement, 12.9 for the clock tree, 13.0
for global routing, 87.4 for detailed routing (26.5 GB at its peak) and 6.7
for the fill and final report. Global routing left no overflow and
estimated the worst setup slack at +5.2 ps, at ``u_keys.staging[36]``
(run 21: +11.6 ps). Detailed routing went from 27,074 violations after its
first iteration to 0.

The slew stage of the ECO buffered 33 slew violations (2 buffers beside
drivers, 4 cells in all, 15 nets routed again), and its held-net routing
converged only at its sixth and last pass, as in run 21. The hold stage
found no endpoint below 6 ps at FF. The final report then gave a worst
setup slack of -5.29 ps and a TNS of -67.23 ps at SS (-5.35 and -68.44 ps
before the ECO). The worst path starts at ``key_valid``, whose budget is
410 ps, and runs through an AND2 and a NAND2 to a BUFx3 and a BUFx10 that
drives 102 loads over 65 ps of wire with a 204 ps slew, and through an
OA211 to ``u_keys.staging[36]``. The detailed route cost that net about
10 ps more than the global route estimated. The ECO repaired only slew,
load and hold, so the miss was left as it was.

The machine that held run 22's build was replaced while its sign-off ran,
and the build was lost with it. Before that, sign-off had passed
``placement``, ``size``, ``structure``, ``grid``, ``design``, ``equiv``,
``frozen``, ``lvs`` and ``crossings``, and nothing else had finished.

The ECO now repairs setup on the extracted wires after its slew rounds
(commits ``368af43`` and ``c1a2c4b``, specification 11.8). While the worst
setup slack of both corners is below 5 ps, in at most two rounds,
``repair_timing -setup`` resizes and buffers with the same cells as the
other repairs, and only the nets that it changed are routed again, as in
the slew rounds. It swaps no pins, clones no gates and removes no buffers,
so the logic stays as synthesized.

Run 23 made ``make eco NUM_CORES=13`` on a clone of ``368af43`` from an empty
build folder, at 02:58. Up to the ECO it repeated run 22. Global routing
estimated +5.196 ps at ``u_keys.staging[36]``, detailed routing went
through 27,074, 4,187, 3,352, 67, 4, 4 and 0 violations, and the final
report before the ECO read -5.35 ps and -68.44 ps. The stage times are
listed below, from the flow's own logs.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              547           5,705
Floorplan              132           868
Placement              1,008         1,568
Clock tree             635           1,610
Global route           790           2,373
Detailed route         4,580         26,753
Fill and final report  406           2,647
=====================  ============  ============

The first ECO stopped in its first setup round with a crash of OpenROAD at
the first resized cell::

   ECO setup round 1: worst setup slack -5.29 ps
   [INFO RSZ-0099] Repairing 1 out of 45 (0.00%) violating endpoints...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

``repair_timing`` routes what it changes again with the global router, and
this session had no global route of its own. Trials on the routed
database, each in a session of its own, crashed the same way with the
parasitics source set to placement or to detailed routing, and passed after
``read_guides`` or after ``global_route``. The round also took up only the
worst of the 45 endpoints below 5 ps, because ``-repair_tns 0`` had been
given. The setup round now runs a global route first and repairs every
violating endpoint (commit ``e10a2aa``). ``make eco`` then ran again from
the routed database at 05:56 and ended without error at 06:43::

   ECO round 1: 4 cells added, 8 nets to route
   ECO 1, pass 6: 0 routing violations, 0 checker markers against held nets, 0 nets to route again, 8 blockages
   ECO setup round 1: worst setup slack -5.29 ps
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO setup round 1: 0 cells added, 3 nets to route
   ECO setup_1, pass 2: 0 routing violations, 0 checker markers against held nets, 0 nets to route again, 0 blockages
   ECO setup round 2: worst setup slack 6.47 ps
   ECO result: 4 cells added, 19 nets routed again, 0 slew and 0 capacitance violations left
   ECO hold result: 0 endpoints below 6 ps repaired, 0 cells added, 0 nets routed again

The setup round swapped the AND2 at the head of the ``key_valid`` path
(``_071236_``) from LVT to SLVT, and the three nets of that cell were
routed again. The slew round added 2 buffers beside drivers and 2 load
buffers. The figures of the two runs are listed below.

==========================================  ==============  ==============
Figure                                      Run 22          Run 23
==========================================  ==============  ==============
Setup at global route, estimate             +5.2 ps         +5.2 ps
Global-route overflow                       0               0
Detailed-route violations                   0               0
Setup at the final report, before the ECO   -5.35 ps        -5.35 ps
Setup at the final report, after the ECO    -5.29 ps        +6.47 ps
TNS at the final report, after the ECO      -67.23 ps       0
Hold at FF on the extracted design, ECO     above 6 ps      +6.93 ps
Cells added by the ECO                      4               4 and 1 swap
==========================================  ==============  ==============


3 Sign-off
==========

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started at 06:43 on
run 23's build, in the same clone moved forward to ``e10a2aa``, so no flow
stage ran again. Its result had not been read when this section was
written.
