.. ----------------------------------------------------------------------
.. run07_lvt_mapping.rst    LVT mapping in synthesis, runs 7 and 8
.. ----------------------------------------------------------------------

##########################################
Runs 7 and 8: LVT mapping in synthesis
##########################################

Run 6 placed 25.9% of its instances as SLVT, close to the 28% cap, against
6.9% in run 5. The share is set by ABC, which mapped 35.1% of the cells to
SLVT in run 6 and 15.8% in run 5. Most of its SLVT choices were fanout
buffers, which placement removes anyway.

Run 7 barred SLVT in the synthesis step alone, so that only timing repair
brings it in where a path misses. The floorplan's repair found no setup
violation, so no cell was swapped. The LVT netlist placed faster than the
mixed one. Its utilization came out at 52.0%, outside the check's window of
52% to 54%, because the core was sized from a netlist whose share of
synthesis buffers had changed. Over runs 3, 6 and 7 the placed cells were
1.037 to 1.039 times the netlist area without buffers, so the sizing script
now counts buffers apart and scales the rest by 1.04. Run 8 repeated the
flow with that rule, and every check passed.

====================================  ===========  ===========  ===========
Figure                                Run 6        Run 7        Run 8
====================================  ===========  ===========  ===========
Synthesized cells                     62,066       64,727       64,727
SLVT share, placed                    25.9%        0%           0%
WNS clk_core                          +50.8 ps     +93.0 ps     +89.7 ps
TNS clk_core                          0            0            0
Placed cells and taps                 63,080       63,181       63,201
Utilization, core less keep-out       52.7%        52.0%        52.7%
Floorplan check                       pass         fail         pass
====================================  ===========  ===========  ===========

Run 8's closest path is the program stream's ready into the transmitter's
data enables (+89.7 ps, 5 levels). The placement check and the early
sign-off (lock, taps, sdc, constrained, exceptions) pass on its database.
