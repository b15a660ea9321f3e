.. ----------------------------------------------------------------------
.. run20_spares.rst    Run 20, the first full run with spare cells
.. ----------------------------------------------------------------------

##################################################
Run 20: the first full run with spare cells
##################################################

Run 20 is one ``make signoff NUM_CORES=10 SIGNOFF_JOBS=3`` from a clean
checkout of ``4902a05``, the first commit with spare cells (specification,
section 11.11), in an empty build folder. It ran from 16:35 to 18:07 and
stopped in the ECO's slew stage, whose held-net routing did not converge.
The ECO stages and sign-off were then run again on its routed database
with the held-net routing of section 11.8 as it now stands (run 20b,
section 4).

1 Placement
===========

The spare hook put 86 groups of 16 cells, 178.1 um2, on the global
placement, and detailed placement legalized them with the design. The
measured figures are listed below against the closure run of release 1.1.

==============================================  ==============  ==============
Figure                                          Run 18          Run 20
==============================================  ==============  ==============
Utilization of the core less the keep-out       52.5%           53.1%
Total displacement in legalization              13,538 um       14,196 um
Legalized wire length                           322,615 um      323,326 um
Global-route probe of the placement, overflow   0               0
Global-route probe, demand                      683,509         689,083
Hold buffers of the tree step                   1,510           1,409
Worst setup at global routing (flow report)     +13.79 ps       +7.18 ps
Cell area at global routing, spares included    8,350 um2       8,533 um2
Detailed routing markers                        0               0
==============================================  ==============  ==============

The placement check passed, with the 172 spare clock pins tied to their
groups as its only unclocked pins, and so did ``signoff run --early`` and
the floorplan check (53.1%).

The spare measurement later found 64 spares of four groups inside a zone,
for example group 74 in the channel of the tag table. The hook had placed
them clear of the zones, but PLACED, and legalization moved 851 of the
spares by a few sites, some of them over a zone's edge. The hook now
places every spare FIRM on free sites clear of the taps. The same
placement stage rebuilt with that change, in a build folder of its own,
has no spare in a zone, a displacement of 13,904 um, no global-route
overflow and a placed worst setup of +81.6 ps with ideal clocks.

2 Slew ECO
==========

The slew stage found 42 slew violations, put two buffers beside their
drivers and routed four nets. The held-net routing then took 4, 10, 11, 16,
17 and 29 nets in its six passes and stopped the build::

   ECO 1, pass 6: 0 routing violations, 29 nets to route again
   Error: eco_repair.tcl, 134 eco_nets: violations left after 6 passes

Every checker marker of those passes was a corner spacing between a
routed net and a held one, and each held net taken up brought in corners
of its own, as in runs 16 and 17.

3 Sign-off on the routed database before the ECO
=================================================

To see whether the spares break a sign-off check, ``signoff run`` was run
on the routed database before the ECO with a configuration that points at
it, with ``--only structure,equiv,crossings,constrained,placement,electrical,slack,clocks,routing``.
Every one of those checks passed except electrical, whose 29 to 41 slew
pins over 320 ps are the ones that the slew stage repairs. The figures
were a worst setup slack of +7.18 ps and a worst hold slack of +6.86 ps.

4 Run 20b: the ECO again, and sign-off
======================================

The slew stage was run again on run 20's routed database with the
held-net routing that takes up a held net only at a pin access and
otherwise blocks the corner it was found at (specification, section
11.8), and converged in three passes::

   ECO 1, pass 1: 0 routing violations, 9 checker markers against held nets, 6 nets to route again, 5 blockages
   ECO 1, pass 2: 0 routing violations, 1 checker markers against held nets, 1 nets to route again, 6 blockages
   ECO 1, pass 3: 0 routing violations, 0 checker markers against held nets, 0 nets to route again, 6 blockages
   ECO result: 2 cells added, 8 nets routed again, 0 slew and 0 capacitance violations left

The hold stage, with its setup check at SS, found no endpoint below 6 ps
at FF (worst +6.87 ps) and changed nothing. The final report gave a worst
setup slack of +9.11 ps with both corners loaded.

Sign-off was then run on run 20b's database with the project's
configuration pointed at it, ``signoff run`` with every check, from
19:01 to 20:05::

   SIGNOFF FAIL rkm_mover (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   fail cell_area_um2: 8392.1, recorded as 8209 (within 164)

Every check passed with the spares in the design, among them ``structure``,
``equiv``, ``rtl``, ``crossings``, ``constrained``, ``gatesim``, ``drc``
and ``lvs``, and none needed an entry for them. ``record`` failed only
because the 178 um2 of spares lie outside release 1.1's recorded cell
area, which a closure run records anew.

5 Release 1.2 figures on this database
======================================

The figures of release 1.2's goals on run 20b are listed below. Run 20b
is not the closure run of the release: its spares were placed before the
fix of section 1, so 64 of them stand in a zone, and the placement of the
closure run will differ.

==================================================  ==============  ==============  ========
Goal                                                Release 1.1     Run 20b         Verdict
==================================================  ==============  ==============  ========
Setup at SS, func and shift                         +13.4 ps        +9.11 ps,       met
                                                                    +4.64 ns
Hold at FF, both modes, at least +5 ps, at most     +6.6 ps         +6.87 ps        met
1 ps below M = 6 ps
Cell area without the spares, at most 8,291 um2     8,209.0 um2     8,214.1 um2     met
Hold buffers, at most 1,600                         1,525           1,446           met
Workload power at TT without the spares' own,       75.74 mW        76.17 mW        missed
at most 75.84 mW
Spares' own power, budget 10 uW                                     1.86 uW         met
Static IR drop, VDD and VSS                         1.57%, 1.77%    1.63%, 1.38%    met
SLVT share                                          0.17%           0.17%           met
Spares measured as planned (make spare-check)                       64 in a zone    missed
==================================================  ==============  ==============  ========

The spares' own power is leakage alone, 1.86 uW over the 1,376 cells in
sign-off's power report. The workload power rose by 0.44 mW in the clock
tree (10.31 to 10.74 mW of the tree's buffers), not in the spares. The
tree step of run 20 made 110 ``BUFx24`` and 32 ``BUFx12f`` buffers where
run 18 made 46 and 96. The tree builder's H-tree for ``clk_core`` saw a
sink region of 143.9 x 98.9 um against 144.3 x 99.7 um and rounded one
level's segment to 8 um instead of 10, and the placement with the FIRM
spares gives the same 110 and 32.

The tree builder puts the root buffer along the H-tree's upper levels. The
tree step was run again on the placement with the FIRM spares, with
``BUFx12f_ASAP7_75t_L`` as the root buffer and nothing else changed, in a
build folder of its own, and taken through global routing. OpenSTA's
clock power at TT, with the placement's parasitics, is listed below for the
three trees. It tracks sign-off's workload figure, 0.33 mW apart for runs
18 and 20 where sign-off read 0.44 mW.

=========================================  ============  ========  ========================
Tree                                       Clock power   BUFx24    Global route
=========================================  ============  ========  ========================
Run 18, root ``BUFx24``                    11.0 mW       46        setup +7.17 ps, hold +15.03 ps
Run 20, root ``BUFx24``                    11.3 mW       110       setup +7.12 ps, hold +14.93 ps
FIRM spares, root ``BUFx12f``              10.7 mW       0         setup +7.92 ps, hold +15.30 ps
=========================================  ============  ========  ========================

With ``BUFx12f`` at the root the largest insertion delay at the tree step
fell from 298 to 278 ps, global routing overflowed nowhere, and the tree
step's hold buffers rose from 1,332 to 1,400. The flow's tree now uses
``BUFx12f`` at the root. Its workload power is first judged by the
closure run.

The hand-off views of run 20b were written and read back. The early and
late Liberty models of SS and FF agreed with the netlist within 1 ps, and
the chip context failed at FF with derates on ``key_last``, whose hold
slack from the models was 11.2 ps above flat timing against the 11.0 ps
that the integration notes derived on release 1.1. The check now derives
each input's margin from the block's own timing (integration notes,
section 2), 14.52 ps on ``clk_core`` at FF with derates, under which
``key_last`` lies. With it run 20b's views passed at SS and FF in the
functional mode and at SS in shift, as did release 1.1's, and the 11
damaged copies of run 20b's views each failed (21 min 24 s).

6 Not run
=========

The own checks of ``make signoff`` were not run on run 20b as a whole.
``make spare-check`` (with one failure, the 64 spares in a zone), the
hold-buffer report, the SLVT check and the hand-off views with their
read-back were run on their own. The scan shift, four-state, crossing
count, clock report, response proof, fault cases and the hand-off fault
copies were not run on it. Runs 20 and 20b are trials: the closure run of
release 1.2 is still to come.
