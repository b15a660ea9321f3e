.. ----------------------------------------------------------------------
.. hold_estimate_run18.rst    Estimated against extracted hold, run 18
.. ----------------------------------------------------------------------

##################################################
Hold estimate of release 1.1, flow run 18
##################################################

Release 1.1 repairs scan links to 10 ps and every other endpoint to 15 ps
on the placement estimate, and the ECO's hold stage repairs the extracted
design to M = 6 ps (specification, section 11.10). The margins were set
from the measurement on release 1.0 (``runs/hold_estimate_run15.rst``)
and from run 16. This record repeats the measurement on the databases of
the closure run, flow run 18, to see whether the margins hold on the
design they produced.

The target ran once, after run 18 had ended, with the scripts of commit
``d705772`` and the variables pointed at run 18's build folder. It took
5 min 36 s::

   make hold-estimate NUM_CORES=2 \
     HOLD_ESTIMATE_DB=.../base/4_1_cts.odb HOLD_ESTIMATE_SDC=.../base/4_cts.sdc \
     HOLD_EXTRACTED_DB=.../eco/6_final.odb HOLD_EXTRACTED_SPEF=.../eco/6_final.spef

The sessions and the classes are those of the run 15 record, sections 1
and 3. All 15,666 hold endpoints were matched by pin name in every
session, and so were the 1,171 endpoints that lie behind a hold buffer.
52 of those lie behind a buffer that the estimate lacks (the repair after
global routing and the ECO's hold stage) and are left out of the tables.

1 Sign-off's figure
===================

The functional session on the extracted design reads +6.60 ps, sign-off's
worst hold at FF, on the scan link from
``u_keys.next_destination_data_key[190]`` to ``u_forward.unit_key_q[79]``.
The project's own shift session reads +6.38 ps on the path from
``scan_in[3]`` to ``u_ctrl.output_header[0][119]``, where sign-off's
shift mode reads +7.94 ps. The session takes its ``clk_core`` reference
from the mean arrival of the registers it times, and it loses the 2,861
scan inputs behind the engines' clock gates (run 15 record, section 2).
Its mean arrival is therefore 1.53 ps earlier than the functional
session's (144.93 against 146.46 ps), and the 7 scan inputs fed from
``scan_in`` read up to 1.56 ps lower.

2 Repaired endpoints
====================

The table below compares the repaired endpoints of the two releases. The
difference is sign-off's extraction minus the two-corner estimate, in ps.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Class               Endpoints   Endpoints   Least       Least       Difference  Difference
                    1.0         1.1         slack 1.0   slack 1.1   p5, 1.0     p5, 1.1
==================  ==========  ==========  ==========  ==========  ==========  ==========
Port paths          401         400         +4.13       +6.38       -3.22       -2.15
Macro inputs        180         146         +18.74      +21.26      +0.61       -0.87
Reset synchronizer  5           5           +21.03      +20.92      -0.33       -0.35
Scan, QN to SI      2,527       257         +11.89      +6.60       -2.53       -3.08
Functional          428         311         +15.12      +15.23      -1.95       -1.44
==================  ==========  ==========  ==========  ==========  ==========  ==========

The least difference of the repaired scan links narrowed from -10.66 ps
to -4.50 ps, that of the port paths from -11.29 ps to -8.15 ps. The
repaired scan links are now the 257 behind the tree step's buffers, and
their extracted slack lies on average 0.96 ps above the estimate. The
port paths moved little, since their repair and margin did not change.

3 Every scan link
=================

Over all 7,142 scan links, the extracted slack lies above the estimate by
0.01 ps on average, and 95% of the links lie within 1.27 ps below it. Run
16 gave 1.22 ps, the figure from which section 11.10 set the scan margin
to M plus 4 ps. The largest differences lie on links with tens of ps of
slack, such as the link into ``u_tx.skid_entry[3][17]``, +125.8 ps on the
estimate and +88.0 ps extracted.

4 Forecast
==========

The forecast of the run 15 record, section 7, now starts from the margins
of release 1.1. Its last column, the present design, counts the endpoints
below M on the extracted design. Each count is the two-corner estimate
with the SDC read on it.

==============  ==  =====  =====  ======  ======  =======
Class           M   X = 0  X = 5  X = 10  X = 15  Present
==============  ==  =====  =====  ======  ======  =======
Port paths      6   100    48     3       0       0
Port paths      8   130    71     6       1       1
Scan, QN to SI  6   144    60     0       0       0
Scan, QN to SI  8   193    132    14      0       6
Functional      6   2      0      0       0       0
Functional      8   15     9      0       0       0
==============  ==  =====  =====  ======  ======  =======

No endpoint is below M = 6 ps in the present design, since the hold stage
mended the two that were. Macro inputs, clock-gate enables, synchronizer
inputs and reset synchronizer outputs stay at 0 for every X and M.

5 Not measured
==============

* The shift session's loss of the scan inputs behind the clock gates is
  the same as in run 15. It was not mended, and sign-off's shift mode was
  read only at the endpoint of section 1.
* The forecast was not checked against a flow run with other margins.
