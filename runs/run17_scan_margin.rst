.. ----------------------------------------------------------------------
.. run17_scan_margin.rst    Run 17, scan links at a 10 ps margin
.. ----------------------------------------------------------------------

##################################################
Run 17: scan links at a 10 ps margin
##################################################

Run 16 left 22 scan inputs below the ECO's 6 ps on the routed design, with
scan links repaired to 5 ps on the estimate. Run 17 repeated it from the
same placement with ``SCAN_HOLD_SLACK_MARGIN`` = 10 ps and nothing else
changed, in a build folder of its own at 4 threads for the tree step and
global routing and 8 for detailed routing, beside run 16's ECO and, from
its detailed route on, the closure run (run 18).

1 Hold buffers
==============

The tree step's scan repair found 257 links below 10 ps and inserted 362
buffers, against 147 and 189 at 5 ps. Global routing added 14. The routed
database holds the hold buffers listed below (``flow/report_hold_buffers.tcl``
on ``6_final.odb`` before the ECO).

===================================  ======  =========  =========
Class                                Chains  Buffers    Area um2
===================================  ======  =========  =========
Port paths                           487     865        63.06
Macro inputs                         73      73         5.32
Reset synchronizer outputs           5       5          0.36
Scan, Q to SI                        257     362        26.39
Functional, register to register     219     219        15.97
Total                                1,041   1,524      111.10
===================================  ======  =========  =========

2 Routed design
===============

At FF on the flow's final SPEF, with ``func.sdc`` resolved on the final
tree and ``scan_en`` free as the ECO's hold stage times it, the endpoints
below each slack were::

   HOLDCOUNT below 5: 1 (SI 1, other 0)
   HOLDCOUNT below 6: 3 (SI 3, other 0)
   HOLDCOUNT below 8: 7 (SI 7, other 0)
   HOLDCOUNT below 10: 40 (SI 40, other 0)
   worst slack min 4.89

Three endpoints for the hold stage, against the forecast of three made on
run 16 (two scan links and one port path). The worst setup path at SS on
the same SPEF was ``pg_axis_tready`` to ``u_tx.pg_axis_tdata[74]`` at
+14.76 ps.

3 ECO
=====

The slew stage found 87 load pins over the limit, put four buffers beside
their drivers, added three cells more in ``repair_design`` and routed 13
nets. The held-net routing then took 15, 22 and 28 nets
in three passes without converging, as in run 16, and the run was stopped
there to leave the machine to run 18. Run 18 carries the slew margin at
global routing that run 16 led to. The hold stage, sign-off and the own
checks were not run on this database.
