.. ----------------------------------------------------------------------
.. run18_closure.rst    Run 18, closure run of release 1.1
.. ----------------------------------------------------------------------

##################################################
Run 18: closure run of release 1.1
##################################################

Release 1.1 recovers the hold buffers of release 1.0 and moves the last
hold repair onto the extracted design. Its flow inputs are those of commit
``590adfe``. Run 18 is one ``make signoff`` from a fresh clone of that
commit, with ``build/`` a link to an empty folder, at 12 threads, with
``--record`` so that ``runs/signoff.csv`` is written anew::

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

Against release 1.0 (commit ``cae234b``, run 15) the flow differs in the
items below. The RTL, the testbench, the constraints, the outline, the
macro and pin placement and the power grid are as released.

* The scan chains are reordered by clock leaf after the tree
  (``flow/scan_order.tcl``, specification section 9).
* Scan links are repaired to 10 ps of hold on the estimate and every other
  endpoint to 15 ps, and global routing leaves the scan links out of its
  hold repair (section 11.10).
* A second ECO stage repairs hold at FF on the extracted design, with the
  port budgets resolved as sign-off resolves them, to 6 ps, and stops the
  build past 40 endpoints (``flow/eco_hold.tcl``, section 11.8).
* Setup is repaired to 5 ps over the estimates, and the repair after global
  routing buffers nets within 15% of the slew limit (runs 16 and 17).
* Every flow step depends on the settings of ``flow/config.mk`` that it
  reads and on its hooks (``flow/stage_settings.mk``,
  ``runs/stage_inputs.rst``).
* The hand-off Liberty's output arcs are timed again on the SPEF, and the
  read-back check allows 1 ps either way (integration notes, section 2).

Nothing else heavy ran beside the run after run 17 was stopped, at the
start of this run's detailed route.

1 Flow
======

The stage times are listed below, from the flow's own logs.

=====================  ============  ============
Stage                  Elapsed (s)   Peak (MB)
=====================  ============  ============
Synthesis              394           5,572
Floorplan              101           851
Placement              1,004         1,534
Clock tree             450           1,583
Global route           479           2,227
Detailed route         2,576         25,513
Fill and final report  258           2,574
ECO, both stages       270           \-
ECO report and GDS     286           2,574
=====================  ============  ============

The tree step found no setup path below its 5 ps margin on the placement
estimate. Global routing's repair buffered 17 nets within 15% of the slew
limit (32 buffers), repaired 129 endpoints below 5 ps of setup by resizing
14 cells, 13 of them to SLVT, and inserted 13 hold buffers. Detailed
routing ended with no violation.

The ECO's first stage found no slew or capacitance violation on the
extracted design and changed nothing. Its hold stage read the design at
FF::

   ECO hold start: 2 endpoints below 6 ps
   worst slack min 5.38
   ECO hold: 2 cells added, 4 nets to route
   ECO hold, pass 1: 0 routing violations, 0 nets to route again
   ECO hold after repair: 0 endpoints below 6 ps
   worst slack min 6.60

2 Hold buffers
==============

The hold buffers of the final database are listed below
(``make hold-report``) beside release 1.0's (run 15).

===================================  =========  =========  =========  =========
Class                                1.0        1.0 um2    1.1        1.1 um2
===================================  =========  =========  =========  =========
Port paths                           866        63.13      866        63.13
Macro inputs                         92         6.71       73         5.32
Reset synchronizer outputs           5          0.36       5          0.36
Scan, Q to SI                        3,106      226.43     363        26.46
Scan and functional, shared          155        11.30      0          0
Functional, register to register     194        14.14      218        15.89
Total                                4,418      322.07     1,525      111.17
===================================  =========  =========  =========  =========

The scan links dropped from 3,106 buffers to 363. Within one clock leaf a
link's clock-to-output of about 29 ps at FF covers the hold time, the
10 ps uncertainty and the 10 ps margin, and the reordered chains change
leaf 1,394 times instead of 3,856.

The port paths keep their 866. The read stream alone takes 625 of them on
130 inputs. Its capture registers are clocked about 7 ps after the
reference register at FF (155.0 against 147.7 ps in run 15), so each input
needs about 35 ps of delay to meet the minimum budget of 0 with the 15 ps
margin, while its setup slack at SS is at least 266 ps. The tree could
recover most of them by clocking those registers ahead of the mean, as it
does for the macros. The key port cannot, since its worst path has under
3 ps of setup slack. Placement cannot, since the registers already sit at
the west edge beside their pins.

3 Sign-off
==========

Sign-off passed and wrote the record anew::

   figures: bench_unit_cycles=4128 synth_cells=65853 die_area_um2=35028 core_area_um2=34130 cell_area_um2=8209 wire_length_um=4.1906e+05 power_mw=75.736 period_ns=0.909 setup_slack_ns=0.013388 hold_slack_ns=0.006596 timed_endpoints=31342 exceptions=15 excepted_endpoints=499 max_delays_ns=13.409
   SIGNOFF PASS rkm_mover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The
``[frozen]`` table held the ECO database to the routed one (6 of 6 items),
with two cells added and four nets routed again. The worst paths are
listed below.

=====================  ===============  ==========================================================
Check                  Slack            Path
=====================  ===============  ==========================================================
Setup, func, SS        +13.4 ps         ``key_valid`` to ``u_keys.staging[90]``
Setup, shift, SS       +4.656 ns
Hold, func, FF         +6.6 ps          ``u_keys.next_destination_data_key[190]`` to ``u_forward.unit_key_q[79]``
Hold, shift, FF        +6.6 ps          the same path
=====================  ===============  ==========================================================

The worst hold is a scan link, QN to SI, which the functional mode times
as well. It is also the worst endpoint that the ECO's hold stage saw after
its repair (+6.60 ps), so the stage's view at FF and sign-off's agree to
0.01 ps. The hold margin of 6 ps reached sign-off in both modes.

The main figures beside release 1.0's are listed below. Synthesis,
floorplan and placement are byte-equal to release 1.0's (SHA-1 of
``1_synth.odb``, ``2_floorplan.odb`` and ``3_place.odb``).

=======================  ================  ================
Figure                   1.0, run 15       1.1, run 18
=======================  ================  ================
Setup, func, SS          +2.79 ps          +13.39 ps
Hold, FF                 +5.44 ps          +6.60 ps
Shift setup, SS          +4.654 ns         +4.656 ns
Cell area                8,416.5 um2       8,209.0 um2
Hold buffers             4,418 (322 um2)   1,525 (111 um2)
Workload power, TT       75.84 mW          75.74 mW
Wire length              420,112 um        419,061 um
IR drop, VDD and VSS     1.58%, 1.77%      1.57%, 1.77%
SLVT share               0.16%             0.17%
Registers                7,160             7,160
=======================  ================  ================

The worst setup path starts at ``key_valid`` and ends in ``u_keys.staging``
as in release 1.0, and moved by 10.6 ps. Global routing's repair, now to
5 ps over its estimate, resized 14 cells for the 129 endpoints below that
margin, and 2,893 fewer hold buffers load the QN nets. How much of the
10.6 ps each gave was not measured. Cell area fell by 207.5 um2, the
210.9 um2 of hold buffers less 3.4 um2 of the repairs at global routing
(32 slew buffers and the resized cells). The power fell by 0.1 mW with
the same workload. The hold buffers that are gone hung mostly on QN nets
and toggled with them, but their share of the 0.1 mW was not measured.

The database checksums below let the release run be compared with this
one::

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

4 Own checks
============

``make signoff`` ended with status 0 after 3 h 25 min, at 06:46 to 10:11
on the clock, of which the flow took 1 h 38 min, sign-off 1 h 8 min and
the hand-off views and own checks 39 min. Every own check of ``make signoff`` passed, and every bad input failed as it
must.

==========================  =========================================================
Check                       Result
==========================  =========================================================
Floorplan, placed, routed   pass, both
Clock report                written at SS and FF (integration notes, section 6.1)
Hold report                 1,525 buffers, every chain classified
Crossing count              140, 105 on clk_core and 35 on clk_fabric, as in 1.0
SLVT share                  0.17% (107 of 62,672 cells)
Scan shift, final netlist   8 chains of 894 shifted, and the copy with two links
                            swapped failed
Four-state simulation       pass, and the copy with ``purge_done_valid`` unreset
                            failed
Response proof              proved, and the late load and the slow core failed
Bad-input cases             24 passed, 0 failed
Hand-off read-back          SS func, FF func and SS shift pass, every arc within
                            0.77 ps, and the eight damaged views each failed
==========================  =========================================================

5 Not run
=========

``make hold-estimate`` was not run within this run. It ran on this run's
databases afterwards (``runs/hold_estimate_run18.rst``), and the margins'
forecast comes from run 16. The landing test (``make ci``) was not
run whole on this commit. Its flow steps, the placement check and the
early sign-off passed on this run's placed database, and its sign-off
groups passed within this run's full sign-off.
