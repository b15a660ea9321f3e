.. ----------------------------------------------------------------------
.. run05_placement.rst    Placement within the period, global-route probe
.. ----------------------------------------------------------------------

##################################################
Run 5: placement within the period, global routing
##################################################

Run 5 repeated the project flow with the tag unit's new arbitration and the
macro fix. Every check of the placed design passed and the period was met
at the slow corner with ideal clocks, scan flip-flops, clock gates, 5%
derates and the setup uncertainty.

========================================  ============  ============
Figure                                    Run 4         Run 5
========================================  ============  ============
WNS clk_core                              -2.3 ps       +33.2 ps
TNS clk_core                              -32.4 ps      0
clk_fabric                                met           met
Worst register-to-register path           +144.0 ps     +97.6 ps
Placed cells and taps                     63,029        62,967
SLVT share of instances                   6.9%          6.9%
Utilization of the core less the keep-out 52.7%         52.7%
Floorplan and placement checks            fail          pass
Early sign-off                            5 of 5 pass   5 of 5 pass
========================================  ============  ============

The closest paths are now the key slot into the key store's write register
(+33.2 ps, 10 levels), the program stream's ready into the transmitter's
data enables (+38.8 ps, 6 levels) and unit control into the forward engine's
next-key load enable (+97.6 ps, 11 levels).

A global route of this placement, outside the flow's stages (FastRoute, M2 to
M7, the platform's 0.25 adjustment), showed no overflow on any layer and
none at the macro pin edges or in the channels, which design review R9 asked
for. Its usage lines follow.

::

   M2   615806  204532  33.21%   0 / 0 / 0        M5  735435   65258   8.87%
   M3   817064  242017  29.62%   0 / 0 / 0        M6  562474   63207  11.24%
   M4   673828  106624  15.82%   0 / 0 / 0        M7  566412    8562   1.51%
   Total wirelength 514,760 um, 59,499 nets, no overflow on any layer
   worst slack max -30.69 ps, tns -496.64 ps (global-route parasitics, ideal clocks, no repair)

Setup loses about 64 ps from placement to global-route parasitics before any
repair. The clock tree, timing repair after the tree, detailed routing and
hold at the fast corner were not run.
