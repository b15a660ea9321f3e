.. ----------------------------------------------------------------------
.. run21_mended_rtl.rst    Run 21, layout and sign-off of the mended RTL
.. ----------------------------------------------------------------------

##################################################
Run 21: layout and sign-off of the mended RTL
##################################################

Release 1.1's RTL had three defects at the ports. A purge check that was
granted or armed while its purge ended, by a cancel or by a taken
acknowledgement, raised ``purge_done_valid`` after the end, and could be
taken as the completion of the next purge. A fabric reset near a core write
landed the write with data that the reset AHB master no longer drove,
because the write data was loaded at every edge of the first data-phase
state, and because the request to the core could still rise at the two
edges between the fall of ``rst_fabric_n`` and the internal reset.

The mend (commit ``c372e5c``) ties a purge check to the purge outstanding at
its grant, takes the write data once at the first data-phase edge, and
keeps the request low once ``rst_fabric_n`` has fallen, through the early
output of the fabric's reset synchronizer (specification, sections 6, 8.1
and 8.2). The RTL changed, so the block was laid out again with the flow
of the current main, which also holds the spare cells, the early Liberty
models and the hold stage's setup check built since release 1.1.

1 Tests
=======

The new directed tests of the top-level testbench (commits ``a632df9`` and
``6ceed09``) are listed below with their result on the RTL before and
after the mend.

==================================================  =======================  ===========  ==========
Test                                                Run                      Before mend  After mend
==================================================  =======================  ===========  ==========
Cancel swept across a purge's acceptance            ``test=pins``            fails        passes
Cancel across the unpin of a dropped unit           ``test=pins``            fails        passes
Clear of CORE_STATUS bit 2 across an acceptance     ``test=pins``            fails        passes
Cancel across the closing unpin of a sent unit      ``test=ahb``             fails        passes
Fabric reset around a TABLE write or PIN_REPAIR     ``test=reset_fabric``    fails        passes
Table reads beside a waiting purge and without one  ``test=ahb``             passes       passes
==================================================  =======================  ===========  ==========

Behind each cancel a purge of a pinned tag is accepted, with
``purge_done_ready`` high and held low. The fabric reset falls one cycle
before to two cycles after the address phase, and the master drops its
write data at its reset.

Lines of the failing runs before the mend::

   cancel next to the purge of tag 50, shift -2: purge_done_valid with tag 50 after its purge had ended
   cancel next to a closing unpin, offset -2, purge_done_ready high: purge of tag 77 acknowledged while its pin count is not 0
   framing clear next to the purge of tag 70, shift -7: purge_done_valid with tag 70 after its purge had ended
   TABLE[90] write cut by a fabric reset at address phase 0, -1 idle cycles after a core access (-1: pipelined), left 00b1ac7d (stray data fdb1ac7d)

The last test answers a mutant that survived the mutants check with the
mended RTL: ``framing_error_before`` inverted, which re-checks a waiting
purge every two cycles. With it 6 of the 24 twin reads take one fabric
cycle more and the ``ahb`` run fails. The twelve runs take 3.9 s together,
against 2.5 s before. The locked unit testbench of the control units
(``tb/unit/ctl_a``) passes its eleven tests on the mended RTL, with the new
synchronizer output left unconnected there.

2 Flow
======

``make eco`` ran on a clone of ``c372e5c`` at 11 threads from 05:02. The
detailed route was killed at 07:23 in its fourth iteration by the kernel's
out-of-memory killer (router 24.1 GB, beside a mutants check of the
testbench's development), and was started again from global routing at 14
threads. The stage times are listed below, the detailed route's from its
second start.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              473           5,705
Floorplan              137           868
Placement              1,200         1,567
Clock tree             611           1,618
Global route           781           2,275
Detailed route         4,509         26,815
Fill and final report  394           2,632
=====================  ============  ============

The detailed route took 75 minutes against 43 in run 18, with 26,430
violations after its first iteration and 3,405 after its third. The cause
was not looked into.

The slew stage found 7 pins 0.1 to 1.2 ps over the 320 ps limit on one net
and buffered it. Its second pass left one M3 spacing violation between a
routed net and VDD, which no pass can take up, and the stage stopped the
build. The ECO's routing now follows such a pass with one whose router
runs into its stubborn tiles (commit ``26a2ad8``, specification 11.8). With
it the router was clean at its fifth iteration, and the stage converged in
six passes, its limit::

   ECO 1, pass 1: 1 routing violations, 0 checker markers against held nets, 3 nets to route again, 0 blockages
   ECO 1, pass 2: 1 routing violations, 0 checker markers against held nets, 3 nets to route again, 0 blockages
   ECO 1, pass 3: 0 routing violations, 16 checker markers against held nets, 11 nets to route again, 8 blockages
   ECO 1, pass 4: 0 routing violations, 1 checker markers against held nets, 2 nets to route again, 8 blockages
   ECO 1, pass 5: 0 routing violations, 1 checker markers against held nets, 2 nets to route again, 8 blockages
   ECO 1, pass 6: 0 routing violations, 0 checker markers against held nets, 0 nets to route again, 8 blockages
   ECO result: 1 cells added, 12 nets routed again, 0 slew and 0 capacitance violations left
   ECO hold result: 1 endpoints below 6 ps repaired, 1 cells added, 2 nets routed again
   ECO hold setup at SS: 0 endpoints below 5 ps with less slack than before, 0 without a setup check

Only the ECO stages ran again after that change. The flow's figures are
listed below.

==========================================  ===========
Figure                                      Run 21
==========================================  ===========
Spare groups placed                         83, 171.8 um2
Displacement at detailed placement          13,643 um
Setup at global route, estimate             +11.6 ps
Hold at global route, estimate              +15.1 ps
Global-route overflow                       0
Detailed-route violations                   0
Setup at the final report, both corners     +19.9 ps
Hold at the final report, both corners      +6.4 ps
Cell area after the ECO, spares included    8,554.6 um2
==========================================  ===========

3 Sign-off
==========

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran on a clone of
``8e9c4c9`` with the same build folder, so no flow stage ran again. It took
169 minutes. Sign-off gave SIGNOFF PASS with 28 checks passed (antenna,
rebuilt, levels, faults and record not applicable), among them ``bench``
(16 of 16), ``mutants``, ``coverage``, ``gatesim``, ``equiv``, ``rtl``,
``crossings``, ``slack``, ``drc`` and ``lvs``, and wrote
``runs/signoff.csv``::

   SIGNOFF PASS rkm_mover: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Four own checks failed and were not mended::

   scan_shift_sim: FAIL: the netlist has 7320 SDFH flops and the chain list 7154
   handoff: the output tables of build/handoff/rkm_mover_ss.lib have different points
   FAIL  floorplan_check/utilization.tcl (expected utilization/edit)

The scan simulation counts the 166 spare flip-flops, ``handoff-check``
could not run without the views, and ``check-faults`` failed on the bad
utilization case, whose edit no longer applies. The design is therefore
not signed off.

4 Own checks mended, sign-off again
===================================

The four own checks failed on scripts that had not followed the layout.
The design, the flow and the sign-off configuration were left as they
were, and the layout is run 21's.

=====================  ==============================================  ===========================================
Check                  Cause                                           Mend
=====================  ==============================================  ===========================================
``final-scan-sim``     The 166 spare SDFH flip-flops, tied off and     Flip-flops named with the spare prefix are
                       in no chain, counted against the chain list.    left out of the netlist's count.
``handoff``            ``scan_out[7]`` is driven by a stronger         Each output is timed at its own tables'
                       buffer, whose tables run from 23.04 to          points, with the unloaded port first.
                       737.28 fF, against 2.88 to 92.16 fF for the
                       other 183 outputs.
``handoff-check``      Run on the mended views, it failed at FF on     A lumped-load term joins the margin, timed
                       ``key_last``: the models gave it 2.01 ps more   in a session of the models alone
                       hold slack than flat timing, against a margin   (integration notes, section 2).
                       of 1.65 ps.
``check-faults``       The bad utilization case removed every third    The case leaves the fixed (dont-touch)
                       two-level gate, and the spares' gates cannot    cells in place.
                       be removed.
=====================  ==============================================  ===========================================

``key_last``'s input buffer is placed 77 um from its pin, behind 16.3 fF
of wire. The models lump the pin's 16.9 fF on the chip's driver and give
it 11.74 ps of delay on a rising edge, where flat timing gives 8.40 ps
beyond the wire's ideal delay to the buffer. The margin had no term for
that, because every earlier layout kept the data inputs' buffers near their
pins. With the term, the largest margins at FF are 5.05 ps on ``clk_core``
and 2.08 ps on ``clk_fabric`` (1.65 and 2.00 ps before), and at SS 10.84 ps
and 5.68 ps (6.62 and 5.47 ps before)::

   FAIL  FF chip key_last       hold slack: views 36.81 ps, netlist 34.80 ps, more than 1.65 ps above
   pass  FF lumped drive session 277 of 277 inputs timed, missing: , 0 messages
   pass  FF hold margins        265 inputs, clk_core edge 1.644 ps (key_data[62]), lumped up to 3.405 ps (key_last), largest 5.05 ps, 14.22 ps derated (key_last); ...
   pass  FF chip hold           views less netlist: 0 ports above their margin (inputs) or 1.0 ps (outputs); ... closest to its margin ahb_haddr[11], +0.43 ps, margin 2.05 ps

The drive session was seen failing once, in its first form, which read
the arrival at the port's own vertex and timed no input ("0 of 277 inputs
timed"). The eleven damaged copies of the views still make the check fail,
the hold arc of ``key_last`` 5 ps small at FF among them.

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran on a clone of
``d30361f`` with a copy of run 21's build folder, in which no flow stage
ran again. The clone was moved forward to ``6642404``, which changes only
the hand-off check and documents, while the sign-off command ran and before
the own checks began, so every own check ran at ``6642404``. The run took
241 minutes, beside the landing test from 18:06. Sign-off gave the same
result and wrote the same ``runs/signoff.csv`` as the first time, and every
own check passed::

   SIGNOFF PASS rkm_mover: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   scan_shift_sim: chains [895, 895, 894, 894, 894, 894, 894, 894], 7154 flops and 166 spares, lockup latches in chains [7]
   HANDOFF LIB FF rkm_mover_ff.lib: 736 output tables of 184 pins timed again at 7 loads, unloaded ports within 0.000 ps of the model
   HOLD MARGINS rkm_mover_ff_hold_margins.txt: largest 5.05 ps, 14.22 ps derated
   25 passed, 0 failed, 0 skipped
   11 passed, 0 failed

The last two lines are ``check-faults`` and the damaged views of
``handoff-check``. The swapped scan links and the unreset control register
made their simulations fail, and the hold stage refused its repair at the
500 ps setup margin, as they must.

5 Not run
=========

The landing test (``.ci/run`` with an empty home folder) passed on a clean
checkout of ``6642404`` in 67 minutes. No release run was made, and
``make hold-estimate`` was not run. The design was not laid out again after
the own checks were mended, since none of them changed the design, and
``key_last``'s input buffer stays 77 um from its pin.
