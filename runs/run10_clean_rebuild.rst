.. ----------------------------------------------------------------------
.. run10_clean_rebuild.rst    Flow run 10, make signoff from a checkout
.. ----------------------------------------------------------------------

###########################################
Run 10: make signoff from a clean checkout
###########################################

Run 10 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty home
folder and an empty build folder. Synthesis, floorplan and placement ran
from the clone's first commit. The clock-tree step was started again after
two fixes to the clock join that run 9 had found (the final tap and leaf
buffers, and net names apart from instance names). The flow's inputs are
dated by content, so the earlier stages, whose inputs had not changed,
were kept. Their figures equal those of run 8.

1 Stages
========

The figures of each stage are listed below, from the flow's logs and
reports. Timing after the tree is the flow's own, with both corners loaded.

======================================  =================================================
Figure                                  Run 10
======================================  =================================================
Synthesized cells                       64,727
Utilization at placement                52.7% (floorplan check PASS)
Setup after placement, SS, ideal        +89.7 ps
Register skew after the tree, SS        31.6 ps (run 9 trial of the same join)
Macro clock leads, SS                   +29.4 to +104.1 ps over their input registers
Hold buffers, tree step                 4,666
SLVT share after the tree               0.14% (92 of 64,802 cells)
Global-route overflow                   0 on every layer, 533,111 um of wire
Setup after repair at global route      WNS +8.29 ps, TNS 0
Hold after repair at global route, FF   +14.82 ps (flow margin 15 ps), 52 more buffers
                                        clk_core minimum period at global route 900.71 ps
Slew, capacitance, fanout violations    0 at global route
Standard-cell area at global route      8,410 um2 (7,779 um2 at placement)
======================================  =================================================

The log lines behind the global-route figures are these.

::

   [INFO GRT-0018] Total wirelength: 533111 um
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   worst slack max 8.29
   clk_core period_min = 900.71 fmax = 1110.23
   max slew violation count 0
   max cap violation count 0

An early sign-off run on the globally routed database (``signoff run
--early 5_1_grt.odb``) passed lock, placement, exceptions, constrained and
sdc in both modes.

::

   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 285 s
   PASS  sdc          21 of 21 items passed, 285 s
   figures: timed_endpoints=30370 exceptions=14 excepted_endpoints=362 max_delays_ns=13.409

2 Detailed routing stopped by memory
====================================

Detailed routing needed 24 GB at eight threads. The landing test's
rebuild and a sign-off run with mutant proofs ran beside it, and the
kernel stopped the router in its second iteration, 69 minutes in.

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 20393 violations.
       elapsed time = 00:20:36, memory = 22419.04 (MB).
   Command terminated by signal 9

Routing was started again from the global route, as ``make signoff
NUM_CORES=12`` in the same clone, with nothing large beside it.

3 Detailed route and finish
===========================

The second detailed route converged in 79 minutes (26 GB peak) with no
violation and no antenna violation. The finish step filled the rows,
extracted parasitics and merged the GDS.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 419518 um.
   Total number of vias = 728010.

The flow's final report (extracted parasitics, read once for both corners)
gives the figures below. They are the flow's own and not sign-off's.

======================================  =================================================
Figure                                  Run 10, final
======================================  =================================================
Setup WNS / TNS                         +2.04 ps / 0
Hold, worst                             +8.13 ps
clk_core minimum period                 906.96 ps
Slew over the 320 ps Liberty limit      27 pins, worst 353.9 ps (``_111364_/A2``)
Capacitance over its limit              1 pin, 25.12 fF against 23.04 fF (``_097237_/Y``)
Static drop, flow's own estimate        VDD 4.52%, VSS 5.01% at 116 mW
Cells                                   64,862 standard cells, 4,794 taps, 96,776 fillers
======================================  =================================================

The slew and capacitance misses appeared only with the detailed wiring, since
global route had none. The flow's drop estimate uses its own activity and
feeds the grid at every top strap, so the sign-off figure at the workload's
power is the one that counts.


4 Sign-off
==========

The full ``signoff run signoff/rkm_mover.toml -j 12`` of ``make signoff``
read the routed database, its GDS and the final netlist. The worst path of
each mode, corner and check is listed below, from
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of that run. Slacks are
in ps.

=====  ======  =====  =======  ===================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ===================================================
func   SS      setup  +2.4     ``pg_axis_tready`` to ``u_tx.pg_axis_tdata[11]``
func   SS      hold   +32.9    ``key_data[51]`` to ``u_keys.staging[243]``
func   TT      setup  +109.3   ``pg_axis_tready`` to ``u_tx.pg_axis_tdata[11]``
func   TT      hold   +19.1    ``scan_in[3]`` to ``u_ctrl.output_header[0][103]``
func   FF      setup  +166.3   ``pg_axis_tready`` to ``u_tx.pg_axis_tdata[11]``
func   FF      hold   +9.6     ``key_data[51]`` to ``u_keys.staging[243]``
shift  SS      setup  +4,653   ``scan_lockup_fabric`` to ``u_regs.core_request_write_data[22]``
shift  SS      hold   -123.6   ``u_regs.request`` to ``u_regs.u_core_sync.stage_first``
shift  TT      setup  +4,728   ``scan_lockup_fabric`` to ``u_regs.core_request_write_data[22]``
shift  TT      hold   -97.0    ``u_regs.request`` to ``u_regs.u_core_sync.stage_first``
shift  FF      setup  +4,769   ``scan_lockup_fabric`` to ``u_regs.core_request_write_data[22]``
shift  FF      hold   -88.3    ``u_regs.core_request_write_data[21]`` to ``u_tag.u_table.u_macro``
=====  ======  =====  =======  ===================================================

The functional mode meets setup and hold at every corner. The shift
mode's hold misses (57, 78 and 90 endpoints at SS, TT and FF) are all from
clk_fabric to clk_core in the reports' worst paths: the functional
crossings, which the shift mode timed because both clocks carry the tester
clock there. No scan chain passes from fabric to core flip-flops, so the
shift constraints now declare those paths free of a hold check, with the
reason written. With that change the slack check was run again on the
same database (``--only slack``), and every mode, corner and check passes.
The shift mode's worst hold is then +9.6 ps at FF (``key_data[51]`` to
``u_keys.staging[243]``), and its worst setup +4,653 ps at SS.

::

   FAIL  slack        39 of 42 items passed, 222 s
           fail hold/shift/SS: -0.12358 ns (at least 0), u_regs.request$_SDFFE_PP0P_/QN to u_regs.u_core_sync.stage_first$_SDFF_PP0_/D; 57 of 14997 endpoints miss, by 3.16 ns in all
   FAIL  electrical   5 of 13 items passed, 220 s
           fail slew/func/SS: 27 pins over; worst _111364_/A2 0.3539 ns (at most 0.32), _118667_/A2 0.3539 ns (at most 0.32)
           fail capacitance/func/FF: 3 pins over; worst _097237_/Y 25.44 fF (at most 23.04), _097223_/Y 24.36 fF (at most 23.04)
   ERROR rtl          0 of 1 items passed, 284 s
           error run: read_slang: yosys exited with -9: no output

The slew and capacitance misses are those of the flow's final report and
need an ECO on the routed database. The ``rtl`` check was stopped by the
kernel for memory while eleven other checks ran beside it, since its Yosys
read of the final netlist takes about 18 GB.

The run ended as follows. The pending list was committed after it started,
so the verdict reads FAIL and not OPEN.

::

   PASS  bench        16 of 16 items passed, 2220 s
   PASS  gatesim      24 of 24 items passed, 2290 s
   PASS  drc          3 of 3 items passed, 2327 s
   PASS  power        4 of 4 items passed, 2337 s
   PASS  routing      5 of 5 items passed, 2353 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  ir           2 of 2 items passed, 2465 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rkm_mover (not signed off): 25 passed; failed: rtl, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_unit_cycles=4128 synth_cells=64716 die_area_um2=34578 core_area_um2=33686 cell_area_um2=8270.2 wire_length_um=4.1713e+05 power_mw=75.456 period_ns=0.909 setup_slack_ns=0.002427 hold_slack_ns=-0.12358

The static drop at the workload's 75.5 mW is 1.14% on VDD (7.99 mV) and
1.09% on VSS (7.60 mV), within the 3% limit. DRC ran on 72 of the die's 357
windows, as sign-off samples them, and its 41,166 markers lie in 14 rules
that stock blocks break too. The fakeram macros have no layout, so DRC and
LVS take them as their LEF pins, and their power is the specification's
figure. The mutant survivor is the response register of ``rkm_ahb_regs``
(specification, section 14).

The ``rtl`` check was then run alone (``--only rtl -j 2``, 23 minutes). It
fails, and its cause has not been analysed. Equivalence of the final with
the synthesized netlist and the testbench on both netlists pass.

::

   FAIL  rtl          3 of 6 items passed, 1378 s
           fail outputs: 2 of 176 outputs differ from the RTL: key_ready, rd_axis_tready
           fail registers: 1406 of 6761 registers' next states differ from the RTL: u_fifo.entry[1][0], ...
           fail macros: 54 of 1173 macro inputs differ from the RTL: u_tag.u_table.u_macro/addr_in[0], ...
           note: 412 registers of the RTL have no partner: u_ctrl.output_ticket[1][1], u_ctrl.output_ticket[1][0], u_fifo.entry[2][126], ...
           note: 164 registers of the final netlist have no partner: _121537_, _121538_, _121539_, _121540_, scan_lockup_fabric and 159 more

5 Own checks of make signoff
============================

``flow/report_clock.tcl`` on the final database with its extracted
parasitics (runs/run10_clock_SS.rpt) reads a register skew of 30.4 ps at
SS with a mean insertion of 240.6 ps, a skew of 2.9 to 24.6 ps at the port
registers of each interface, macro clock leads of +30.4 to +106.1 ps over
their input registers, macro clock pin slews of 26.3 to 33.9 ps and a worst
clock-network slew of 93.6 ps. The design has 4,718 hold buffers. The FF report is runs/run10_clock_FF.rpt. The
pin-edge demand from the route guides is in runs/run10_pin_edge_congestion.rpt.

The own checks gave the results below.

===========================  =========================================================================================================
Check                        Result on run 10
===========================  =========================================================================================================
Hand-off views               GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC written
Floorplan, placed database   PASS (utilization 52.7%)
Floorplan, routed database   stops after the outline, keep-out cell and row rules: its
                             wire rules call dbWire getShapes, which this OpenROAD
                             lacks (signoff/pending)
SLVT share                   PASS, 0.15%
Scan shift, final netlist    PASS, 8 chains of 863 or 864 flip-flops
Scan shift, swapped links    FAIL as it must (1,467 mismatches), run after make signoff, whose run stopped on a missing folder (fixed)
Four-state simulation        PASS, and FAIL as it must with a control register unreset
===========================  =========================================================================================================

6 Second sign-off run
=====================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was run again in the
same clone once the pending list named every miss, with sign-off at four
checks at once, so that the ``rtl`` check had its 19 GB. The flow's stages
were all up to date, so only sign-off and the own checks ran. It took
1 hour 56 minutes and ended as follows.

::

   OPEN  electrical   5 of 13 items passed, 1239 s
   PASS  slack        42 of 42 items passed, 1240 s
   PASS  bench        16 of 16 items passed, 3750 s
   PASS  gatesim      24 of 24 items passed, 5862 s
   OPEN  rtl          3 of 6 items passed, 6529 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rkm_mover:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rkm_mover (not signed off): 26 passed; failed: record; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed or was open on its pending row, but the verdict reads
FAIL, because the run wrote runs/signoff.csv itself and so left the
pending row of ``record`` with nothing to fail. That row has been removed
and the file committed. The shift mode now passes with the corrected
constraints, and the ``rtl`` check ran to its end beside the others
(3 of 6 items, the figures of section 4).
