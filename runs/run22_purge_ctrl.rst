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

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran from 06:43 on run
23's build, in the same clone moved forward to ``e10a2aa``, so no flow
stage ran again. The sign-off command took 7,426 s and passed, with
``bench`` 16 of 16, ``mutants``, ``coverage``, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, ``slack``, ``drc`` and ``lvs`` among its checks::

   SIGNOFF PASS rkm_mover: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_unit_cycles=4128 synth_cells=64901 ... cell_area_um2=8341.9 ... power_mw=75.89 period_ns=0.909 setup_slack_ns=0.006468 hold_slack_ns=0.006928

The worst setup slack at SS is +6.5 ps in both modes' functional timing
(``u_forward.slot_cycle[0]`` to ``u_forward.next_key[1][85]``), +122.4 ps at
TT and +173.2 ps at FF, and shift mode has +4.641 ns at SS. The worst hold
slack is +6.9 ps at FF in both modes, +14.0 ps at TT and +24.1 ps at SS.
Two own checks then failed, and the whole run ended after 179 minutes with
exit status 2::

   OWN CHECK FAIL: eco-hold-refusal
   HANDOFF CHECK FAIL: 49 items failed
   OWN CHECK FAIL: handoff-check

4 Own checks mended
===================

Both checks failed on scripts that had not followed the layout. The
design, the flow and the sign-off configuration were left as they were.

=====================  ==============================================  ===========================================
Check                  Cause                                           Mend
=====================  ==============================================  ===========================================
``eco-hold-refusal``   Run 23 leaves no endpoint below 6 ps of hold    The case raises the hold margin to 10 ps,
                       after the slew rounds, so the hold stage had    at which the stage buffered 29 endpoints
                       nothing to buffer and nothing to refuse.        and refused 18 of the 238 behind them.
``handoff-check``      At FF, 38 outputs of ``clk_core`` had 1.00 to   Each output may exceed flat timing by the
                       1.14 ps more hold slack from the views than     arcs' 1 ps and the output margin of its
                       flat timing, against the arcs' 1 ps tolerance.  launch clock, which the check derives from
                                                                       the clock pin's lumped load and writes to
                                                                       the margin file (commit ``671f811``).
=====================  ==============================================  ===========================================

The views lump ``clk_core``'s 15.6 fF pin on the chip's driver and give it
10.92 ps on a rising edge. In flat timing the root buffers are 8.23 ps of
wire away from the pin with an ideal edge, and the driver adds 8.38 ps to
that, so the models launch every output up to 2.69 ps late at FF. The edge
term at each launch register takes back part of it, and the largest
excess was 1.14 ps at ``pg_axis_tdata[94]``. The drive session also had
to count only the arrivals of its own clock, because a clock pin of the
views starts unclocked paths at 0 ps and made every clock's drive 0::

   FAIL  FF chip pg_axis_tdata[94] hold slack: views 88.65 ps, netlist 87.52 ps, more than 1.00 ps above
   pass  FF output margins      184 outputs, clk_core 2.69 ps (clkbuf_regs_0_clk_core/A fall), clk_fabric 0.40 ps (clkbuf_0_clk_fabric/A fall), ...
   pass  FF chip hold           views less netlist: 0 ports above their margin (inputs) or 1.0 ps and the output margin (outputs); ... closest to its margin pg_axis_tdata[94], +1.14 ps, allowed 3.69 ps
   pass  FF chip margins applied ... 265 of 265 inputs at or below flat, ... 184 of 184 outputs at most 1.0 ps above flat, ...

At SS the output margins are 2.60 ps on ``clk_core`` and 0.83 ps on
``clk_fabric``, and every output is below flat timing.

The own checks were then run one by one at ``671f811`` on the same build,
from 17:22, and ``signoff run signoff/rkm_mover.toml -j 3 --record -v``
ran beside them from 17:24. No flow stage ran again. The sign-off command
passed again in 159 minutes and wrote the same ``runs/signoff.csv``::

   SIGNOFF PASS rkm_mover: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   pass drop/VDD: 1.577 % (at most 3), 11 mV at place8811 (170.829, 89.37)
   pass drop/VSS: 1.2736 % (at most 3), 8.91 mV at place8788 (180.441, 84.24)
   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The one control survivor is the response load in ``rkm_ahb_regs``. The
reset value of ``framing_error_before`` stuck at 1, a survivor of earlier
sign-offs, was caught by ``test=ahb``. Every own check passed but one
damaged copy of the hand-off views::

   VT CHECK PASS: SLVT 0.15%, limit 28%
   scan_shift_sim: chains [895, 895, 894, 894, 894, 894, 894, 894], 7154 flops and 168 spares, lockup latches in chains [7]
   25 passed, 0 failed, 0 skipped
   HOLD MARGINS rkm_mover_ff_hold_margins.txt: largest 4.06 ps, 16.23 ps derated, outputs clk_core 2.69 ps, clk_fabric 0.40 ps
   FAIL  lib_hold_early (expected FF chip key_last to fail, log build/handoff_faults/lib_hold_early.log)

That copy made the rising hold arc of ``key_last`` 5 ps small in the early
model at FF. On run 23 the falling arc lies 2.05 ps under the rising one,
so the chip's worst edge was the falling one and its slack did not move.
The arc comparison still failed the copy, but the chip-context item that
the case names did not. The case now makes both arcs 5 ps small (commit
``d3f75e0``), and run again alone it failed as it must::

   FAIL  FF chip key_last       hold slack: views 31.46 ps, netlist 29.15 ps, more than 1.68 ps above
   pass  lib_hold_early (fails FF chip key_last)

The other ten damaged copies failed at ``671f811`` as they must, and the
hold stage refused its repair at the 10 ps hold and 500 ps setup margins.
The hand-off check sessions on the real views passed at SS and FF, and in
shift mode.

5 Not run
=========

No release run was made, ``make hold-estimate`` was not run, and the
landing test (``.ci/run``) was not run on the final commit before it
landed. The damaged copies of the hand-off views other than
``lib_hold_early`` were not run again after its mend, which changed only
that case. The design was not laid out again after the own checks were
mended, since neither mend changed the design, and the root buffers of
``clk_core`` stay 8.23 ps of wire from the clock pin at FF.
