.. ----------------------------------------------------------------------
.. run16_scan_order.rst    Run 16, scan chains ordered by clock leaf
.. ----------------------------------------------------------------------

##################################################
Run 16: scan chains ordered by clock leaf
##################################################

Release 1.0 carried 4,418 hold buffers, 3,106 of them on scan links from
one flip-flop's QN to the next one's SI. A sample of those links on the
tree step's database of run 15 showed why. The pair below shares the tree
down to ``clkbuf_6_0_0_clk_core_regs`` and then takes two leaves::

   u_rx.write_data[86] CLK   158.44   (leaf clkbuf_leaf_510, early)
   u_rx.write_data[86] QN    187.41   clock-to-output 28.97
   hold10878/Y              199.83   (BUFx2, 12.34)
   u_rx.write_data[95] CLK   183.65   (leaf clkbuf_leaf_512, late)
   clock uncertainty          10.00
   clock reconvergence       -20.32
   library hold time           5.06
   slack                      21.49

Without the buffer the link has about 9 ps, against the flow's hold margin
of 15 ps. The 5 ps between the two leaves after reconvergence pushes it
below the margin. The chains were stitched by place in bands across the
strips, so 3,856 of the 7,151 links joined two leaves, and a link of that
kind near the margin took a buffer.

Run 16 changed two things in the tree step and ran from run 15's placement
(release 1.0, commit ``cae234b``) to detailed routing in one build folder
at 10 threads.

* ``flow/scan_order.tcl`` reorders each chain once the tree is built. The
  flip-flops between a chain's fixed ends are taken one clock leaf at a
  time, the next leaf being the nearest that arrives at most 5 ps (SS)
  after the present one.
* The scan links are repaired apart, at ``SCAN_HOLD_SLACK_MARGIN`` = 5 ps,
  and every other endpoint stays at 15 ps.

1 Tree step
===========

The reorder left every chain at 894 flip-flops, and its report reads::

   scan_order: 16366 um, 1394 leaf changes, 43 late (was 20921 um, 3856, 233)

The first try passed the links to the hold exception as names, and 1,001
names with escaped brackets matched nothing (STA-0363), so about half the
links were still repaired at 15 ps (2,684 buffers, 1,511 of them on scan
links). The links are now passed as the timer's pin objects. The hold
buffers of the tree step then came out as listed below, from
``flow/report_hold_buffers.tcl`` on ``4_1_cts.odb``.

===================================  ======  =========  =========
Class                                Chains  Buffers    Area um2
===================================  ======  =========  =========
Port paths                           487     864        62.99
Macro inputs                         73      73         5.32
Reset synchronizer outputs           5       5          0.36
Scan, Q to SI                        147     189        13.78
Scan and functional, shared          0       0          0
Functional, register to register     206     206        15.02
Total                                918     1,337      97.47
===================================  ======  =========  =========

Release 1.0's tree step had inserted about 4,300. Global routing added 11
more (118 in release 1.0).

2 Estimate against the extracted design
========================================

``make hold-estimate`` compared each endpoint's hold slack at FF on the
tree step's placement estimate with the routed design of this run and the
flow's final SPEF. For the repaired endpoints, extracted minus estimate in
ps, it reads::

   Class                       Endpoints  Min     p5     Mean   p95     Max     Below
   Ports                       401        -10.48  -2.61  +0.98  +6.28   +17.22  45%
   Macro inputs                146        -2.71   -0.89  +5.16  +10.07  +11.67  6%
   Reset synchronizer outputs  5          -0.33   -0.33  -0.17  -0.09   -0.09   100%
   Scan, QN to SI              147        -4.06   -1.86  +1.73  +5.35   +7.37   24%
   Functional                  314        -6.56   -0.37  +1.81  +5.19   +6.14   15%

Over all 7,143 scan links the 5th percentile is -1.22 ps and the mean
+0.01 ps. On chains stitched by place the same class spread down to
-10.7 ps, with a 5th percentile of -2.5 ps (run 15,
``runs/hold_estimate_run15.rst``). The tool's forecast for a scan margin of
10 ps leaves 2 scan links and 1 port path below 6 ps after routing.

On the routed design, 22 endpoints were below 6 ps, every one a scan
input, and the worst was +2.12 ps. That is within the ECO's limit of 40,
but a 5 ps margin on the estimate is below the ECO's 6 ps, so the scan
margin was raised to 10 ps, M plus the 1st percentile of -4.1 ps
(specification, section 11.10).

The tables script first failed on this run, because the repair's own SDC
now keeps the scan links out of hold repair at global routing, so that
session had no scan endpoint ("no repaired endpoint of class scan
matched"). The estimate session now leaves that one exception out, as the
tree step's scan repair did.

3 Setup and slew
================

The flow's final report gave +1.70 ps of setup with both corners loaded
(run 14: +4.25 ps). At SS alone on the extracted design the worst path is
``pg_axis_tready`` to ``u_tx.pg_axis_tdata[77]`` at +1.50 ps, whose input
carries a port-class hold buffer (29 ps at SS) and whose capture register
is clocked 47 ps before the port reference. Setup is now repaired to 5 ps
over the estimates.

The ECO's first stage found 125 load pins over the slew limit, on seven
nets. The worst is a 107-load select net behind ``place9150``
(``BUFx6f``) at 354 ps against 320 ps, which global routing had estimated
under the limit. In run 15 the same net had a ``BUFx24`` from the repair at
global routing. The held-net routing then took 16, 33, 46 and 48 nets in
four passes without converging, and the run was stopped there. The repair
after global routing now buffers nets within 15% of the slew limit.

4 Not run
=========

The ECO's hold stage, sign-off and the own checks were not run on this
database.
