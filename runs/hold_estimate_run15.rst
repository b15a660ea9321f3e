.. ----------------------------------------------------------------------
.. hold_estimate_run15.rst    Estimated against extracted hold, run 15
.. ----------------------------------------------------------------------

##################################################
Hold slack on the estimate against the extraction
##################################################

The flow repairs hold after the tree to 15 ps on the placement estimate,
and sign-off found +5.44 ps at FF. This record measures, endpoint by
endpoint, how far the estimate that the repair saw lies from the extracted
design, by the classes of ``flow/report_hold_buffers.tcl``, and what other
estimate margins would leave after routing.

All figures come from one run of the target below on the release 1.0
databases of flow run 15 (``4_1_cts.odb`` and ``4_cts.sdc`` of the base
results, and the ECO's ``6_final.odb`` and ``6_final.spef``), with the
scripts of commit ``ce07ebd``. It took 4 min 49 s.

::

   make hold-estimate NUM_CORES=4

1 Sessions
==========

Each session is one ``openroad`` run of ``scripts/hold_estimate.tcl``,
which writes the worst hold path of every endpoint.
``scripts/hold_estimate_tables.tcl`` then matches the endpoints by pin
name and writes the tables below.

===================  ============  ==========  ===================  =========================================
Session              Database      Corners     Parasitics           Constraints
===================  ============  ==========  ===================  =========================================
``estimate_ff``      4_1_cts.odb   FF          placement estimate   func.sdc, tree built, scan_en free
``estimate_both``    4_1_cts.odb   SS and FF   placement estimate   func.sdc, tree built, scan_en free
``estimate_flow``    4_1_cts.odb   SS and FF   placement estimate   the repair's own SDC (``4_cts.sdc``)
``extracted_free``   6_final.odb   FF          6_final.spef         func.sdc, tree built, scan_en free
``extracted_func``   6_final.odb   FF          6_final.spef         func.sdc, ``SIGNOFF_MODE=func``
``extracted_shift``  6_final.odb   FF          6_final.spef         shift.sdc, ``SIGNOFF_MODE=shift``
===================  ============  ==========  ===================  =========================================

The estimate sessions set the clock wires on M5 as ``flow/clock_tree.tcl``
does and false-path ``scan_en`` as ``flow/cts_repair.tcl`` does. The two
two-corner sessions also time the estimate again with the 4,300 hold
buffers of ``4_1_cts.odb`` unlinked, which gives each endpoint's slack
before the repair. The sign-off view of an endpoint is the shift session
for a scan input and the functional session for every other endpoint.

Three sessions reproduce figures found before. The functional session's
worst hold is +5.44 ps, sign-off's figure. The repair's own SDC gives
+18.31 ps on the path from ``scan_in[4]`` to ``u_tx.pg_axis_tdata[122]``,
the repair's view in the table of run 14's record, section 5. The
classing session's hold-buffer report gives the 4,418 buffers in the same
classes and counts as ``make hold-report``.

2 What the sessions showed
==========================

The placement estimate gives the clock wires their RC only on propagated
clocks. A first version of the estimate sessions estimated the wires
before propagating the clocks. It read the clock arrival of
``u_keys.data_valid[7]`` at FF as 99.51 ps instead of 164.78 ps, and the
scan path into ``u_keys.next_destination_tweak_key[10]`` 1.76 ps higher
than the repair's view. The sessions now propagate the clocks first, as
the repair had them.

The port budgets count from a reference register near the mean clock
arrival, and each session resolves its own. The repair's SDC kept the
register chosen when the tree was built, before the macros were joined and
hold was repaired.

=====================  ================================  ============  =========
Session                clk_core reference                Arrival (ps)  Mean (ps)
=====================  ================================  ============  =========
``estimate_ff``        ``u_forward.next_key[1][44]``     162.02        162.02
``estimate_both``      ``u_forward.write_data[69]``      162.02        162.02
``estimate_flow``      ``u_keys.data_valid[7]``          164.78        162.02
``extracted_func``     ``u_ctrl.output_header[1][5]``    147.70        147.70
``extracted_shift``    ``u_ctrl.output_header[0][115]``  146.24        146.24
=====================  ================================  ============  =========

Arrivals are at FF. On the estimate the repair's reference arrives 2.76 ps
after the registers' mean, so the repair saw the input port paths of
``clk_core`` 2.76 ps better than a reference at the mean gives them. In the
extracted design the same register arrives 1.76 ps before the mean
(145.94 ps), where sign-off resolves its reference again. With the SDC read
on the estimate, a one-corner and a two-corner session differ by at most
0.04 ps at any endpoint.

In the shift session the timer disables one of the clock gates'
``CLK`` to ``GCLK`` arcs under ``SE`` at 1 (``report_disabled_edges``),
and the flip-flops behind the two engine gates see only the falling edge of
their clock. 3,082 of the 7,151 scan inputs, those behind the gates or
launched from a flip-flop behind them, have no hold check in that session,
and the session's mean clock arrival, taken without them, is 1.46 ps
earlier. These scan inputs take the functional session's slack, since the
functional mode times scan inputs as well. Of the 4,069 scan inputs timed
in both modes, the 7 reached from ``scan_in`` ports differ, each by
-1.31 ps, and the rest agree.

3 Endpoints and classes
=======================

An endpoint is repaired when a chain of hold buffers lies in its fan-in,
reached forward from the chain through buffers and logic. The 3,315 chains
of the final database reach 3,740 endpoints, and all 3,740 were matched by
pin name in every session, as were all 15,666 hold endpoints. Each
endpoint is classed by the report's rule, applied to the chain's origin
and the endpoint's own kind, so the shared scan and functional chains give
scan inputs and data pins of their own classes. An endpoint that no chain
reaches is classed by the driver behind its own net. 199 repaired
endpoints sit behind the 118 buffers that the repair after global routing
added, which the estimate lacks. They are shown apart and left out of the
other tables.

==========================  =========  =============  ========  =======  ========  =========  ========  =======  ========  =========
Class                       Endpoints  Through logic  Est. min  Est. p5  Est. p50  Est. mean  Ext. min  Ext. p5  Ext. p50  Ext. mean
==========================  =========  =============  ========  =======  ========  =========  ========  =======  ========  =========
Ports                       401        233            +11.66    +15.27   +25.28    +24.94     +4.13     +13.29   +25.86    +25.40
Macro inputs                180        0              +15.51    +16.05   +28.10    +42.48     +18.74    +20.16   +35.27    +47.38
Reset synchronizer outputs  5          0              +21.27    +21.27   +23.23    +23.08     +21.03    +21.03   +23.06    +22.87
Scan, QN to SI              2527       0              +13.31    +16.90   +24.52    +23.51     +11.89    +17.31   +24.72    +23.90
Functional                  428        427            +15.09    +17.31   +32.11    +32.54     +15.12    +18.66   +32.15    +33.39
==========================  =========  =============  ========  =======  ========  =========  ========  =======  ========  =========

Slack is in ps, the estimate with both corners and the SDC read on it,
the extraction in sign-off's view. Every repaired port endpoint is an
input-port path. No output port and no clock-gate or synchronizer input
lies behind a hold buffer.

4 Extracted minus estimate, repaired endpoints
==============================================

==========================  =========  ======  =====  =====  =====  ======  =====  ===========
Class                       Endpoints  Min     p5     Mean   p95    Max     Below  On average
==========================  =========  ======  =====  =====  =====  ======  =====  ===========
Ports                       401        -11.29  -3.22  +0.46  +5.91  +11.08  47%    pessimistic
Macro inputs                180        -4.56   +0.61  +4.90  +8.60  +11.19  3%     pessimistic
Reset synchronizer outputs  5          -0.33   -0.33  -0.20  -0.13  -0.13   100%   optimistic
Scan, QN to SI              2527       -10.66  -2.53  +0.39  +4.12  +15.46  48%    pessimistic
Functional                  428        -4.86   -1.95  +0.85  +3.98  +5.78   27%    pessimistic
==========================  =========  ======  =====  =====  =====  ======  =====  ===========

The difference is in ps, sign-off's extraction minus the two-corner
estimate. The column Below gives the share of endpoints whose extracted
slack is below their estimate. Other pairs of sessions give the following
mean and 5th percentile.

==========================  ============  ============  ============  ============
Class                       (1)           (2)           (3)           (4)
==========================  ============  ============  ============  ============
Ports                       +0.48, -3.22  +0.48, -3.22  -1.25, -5.71  +1.70, +0.00
Macro inputs                +4.90, +0.61  +4.90, +0.61  +4.90, +0.61  +0.00, +0.00
Reset synchronizer outputs  -0.20, -0.33  -0.20, -0.33  -0.20, -0.33  +0.00, +0.00
Scan, QN to SI              +0.39, -2.53  +0.39, -2.53  +0.39, -2.53  +0.00, +0.00
Functional                  +0.85, -1.95  +0.85, -1.95  +0.85, -1.95  +0.01, +0.00
==========================  ============  ============  ============  ============

(1) Sign-off's extraction minus the estimate with FF alone. (2) The flow's
view of the extraction minus the two-corner estimate. (3) Sign-off's
extraction minus the estimate on the repair's own SDC. (4) The estimate on
the repair's own SDC minus the two-corner estimate.

The estimate of the port paths is even on average with the SDC read on
the estimate, but widely spread. Against the repair's own SDC, whose
reference register is late, it is optimistic by 1.25 ps on average and for
68% of the endpoints. Its worst case is the sign-off path, 11.3 ps
optimistic. The estimate of the macro inputs is pessimistic, by 4.9 ps on
average and for 97% of them. That of the reset synchronizer outputs is
optimistic by 0.1 to 0.3 ps. The scan paths are even on average, with half
of them optimistic and a tail to 10.7 ps. The functional paths are
pessimistic by 0.9 ps on average, with 27% optimistic by up to 4.9 ps.

The flow's view and sign-off's view of the extraction differ only on scan
input port paths. The repaired endpoints below a slack on the extracted
design are counted below.

==========================  =========  ======  ======  =======  =======  =======  =======  ========  ========
Class                       Endpoints  S/O <0  S/O <5  S/O <10  S/O <15  Flow <0  Flow <5  Flow <10  Flow <15
==========================  =========  ======  ======  =======  =======  =======  =======  ========  ========
Ports                       401        0       1       4        53       0        0        2         53
Macro inputs                180        0       0       0        0        0        0        0         0
Reset synchronizer outputs  5          0       0       0        0        0        0        0         0
Scan, QN to SI              2527       0       0       0        34       0        0        0         34
Functional                  428        0       0       0        0        0        0        0         0
==========================  =========  ======  ======  =======  =======  =======  =======  ========  ========

The endpoints behind the global route's buffers read higher after
extraction, since their estimate lacks those buffers.

==============  =========  =====  =====  =====  ======  ======  =====
Class           Endpoints  Min    p5     Mean   p95     Max     Below
==============  =========  =====  =====  =====  ======  ======  =====
Ports           23         -5.20  -3.59  +2.24  +10.17  +10.43  39%
Scan, QN to SI  81         -4.63  +3.47  +9.59  +12.86  +16.64  5%
Functional      95         -1.54  +1.34  +3.66  +7.90   +12.51  2%
==============  =========  =====  =====  =====  ======  ======  =====

5 Worst ten repaired endpoints of each class
============================================

Slack in ps. Est. is the estimate with two corners and with FF alone, Ext.
the extraction in sign-off's view and in the flow's view. Late marks an
endpoint behind a buffer of the global route's repair.

=========================================  =========  =======  ========  =========  ====
Port endpoint                              Est. both  Est. FF  Ext. S/O  Ext. flow  Late
=========================================  =========  =======  ========  =========  ====
u_tx.pg_axis_tdata[122]$_DFFE_PP_/SI       +15.42     +15.39   +4.13     +5.44      no
u_ctrl.output_header[0][119]$_DFFE_PP_/SI  +14.44     +14.41   +6.86     +8.16      no
u_ctrl.output_header[0][90]$_DFFE_PP_/SI   +16.07     +16.03   +9.31     +10.62     no
u_tx.skid_entry[1][27]$_DFFE_PP_/SI        +16.78     +16.74   +9.42     +10.72     no
u_tx.pg_axis_tvalid$_SDFFE_PP0P_/D         +13.09     +13.05   +10.44    +10.44     no
u_rx.write_data[17]$_DFF_P_/SI             +16.26     +16.23   +10.71    +12.02     no
u_rx.write_data[86]$_DFF_P_/SI             +16.60     +16.57   +11.23    +12.53     no
u_keys.staging[252]$_SDFFE_PP0P_/D         +11.66     +11.63   +12.23    +12.23     no
u_rx.write_data[3]$_DFF_P_/D               +14.14     +14.11   +12.60    +12.60     no
u_tx.pg_axis_tdata[8]$_DFFE_PP_/SI         +19.68     +19.65   +12.64    +13.95     no
=========================================  =========  =======  ========  =========  ====

==================================================  =========  =======  ========  =========  ====
Macro input                                         Est. both  Est. FF  Ext. S/O  Ext. flow  Late
==================================================  =========  =======  ========  =========  ====
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[52]  +15.76     +15.76   +18.74    +18.74     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[62]  +15.70     +15.70   +19.03    +19.03     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[63]  +15.54     +15.54   +19.06    +19.06     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[55]  +16.08     +16.08   +19.45    +19.45     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[61]  +16.60     +16.60   +19.66    +19.66     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[53]  +16.12     +16.12   +19.98    +19.98     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[58]  +16.41     +16.41   +20.01    +20.01     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[46]  +16.29     +16.29   +20.04    +20.04     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[56]  +16.52     +16.52   +20.16    +20.16     no
u_input_buffer.gen_slot[0].u_low.u_macro/wd_in[59]  +17.29     +17.29   +20.19    +20.19     no
==================================================  =========  =======  ========  =========  ====

=========================================  =========  =======  ========  =========  ====
Reset synchronizer output endpoint         Est. both  Est. FF  Ext. S/O  Ext. flow  Late
=========================================  =========  =======  ========  =========  ====
u_core_reset.reset$_DFF_P_/D               +21.27     +21.27   +21.03    +21.03     no
u_fabric_reset.release_second$_DFF_PN1_/D  +22.81     +22.81   +22.47    +22.47     no
u_core_reset.release_second$_DFF_PN1_/D    +23.23     +23.23   +23.06    +23.06     no
u_fabric_reset.hold_first$_DFF_P_/D        +24.00     +24.00   +23.86    +23.86     no
u_core_reset.hold_first$_DFF_P_/D          +24.08     +24.08   +23.95    +23.95     no
=========================================  =========  =======  ========  =========  ====

=====================================================  =========  =======  ========  =========  ====
Scan input                                             Est. both  Est. FF  Ext. S/O  Ext. flow  Late
=====================================================  =========  =======  ========  =========  ====
u_forward.write_data[101]$_SDFF_PP0_/SI                +16.39     +16.39   +11.89    +11.89     no
u_keys.next_destination_tweak_key[10]$_SDFFE_PP0P_/SI  +19.30     +19.30   +12.23    +12.23     no
u_keys.next_source_tweak_key[11]$_SDFFE_PP0P_/SI       +19.15     +19.15   +12.23    +12.23     no
u_forward.destination_tweak_q[121]$_SDFFE_PP0P_/SI     +15.12     +15.12   +12.34    +12.34     no
u_forward.write_data[97]$_SDFF_PP0_/SI                 +13.31     +13.31   +12.57    +12.57     no
u_forward.unit_key_q[10]$_SDFFE_PP0P_/SI               +16.86     +16.86   +12.73    +12.73     no
u_tx.skid_entry[2][123]$_DFFE_PP_/SI                   +17.57     +17.57   +12.95    +12.95     yes
u_output_buffer.store_data[114]$_DFF_P_/SI             +16.63     +16.63   +12.98    +12.98     no
u_forward.unit_key_q[0]$_SDFFE_PP0P_/SI                +16.41     +16.41   +12.98    +12.98     no
u_forward.write_data[84]$_SDFF_PP0_/SI                 +16.52     +16.52   +12.99    +12.99     no
=====================================================  =========  =======  ========  =========  ====

========================================  =========  =======  ========  =========  ====
Functional endpoint                       Est. both  Est. FF  Ext. S/O  Ext. flow  Late
========================================  =========  =======  ========  =========  ====
u_forward.next_key[1][66]$_DFFE_PP_/D     +16.24     +16.24   +14.87    +14.87     yes
u_forward.next_key[1][62]$_DFFE_PP_/D     +17.07     +17.07   +15.12    +15.12     no
u_forward.next_key[0][61]$_DFFE_PP_/D     +16.96     +16.96   +15.26    +15.26     no
u_forward.next_key[1][63]$_DFFE_PP_/D     +16.45     +16.45   +15.50    +15.50     no
u_forward.next_key[1][61]$_DFFE_PP_/D     +16.96     +16.96   +15.56    +15.56     no
u_forward.next_key[0][60]$_DFFE_PP_/D     +17.65     +17.65   +15.73    +15.73     no
u_forward.unit_key_q[108]$_SDFFE_PP0P_/D  +19.82     +19.82   +16.02    +16.02     no
u_forward.next_key[0][68]$_DFFE_PP_/D     +15.65     +15.65   +16.10    +16.10     yes
u_forward.round_key[1][98]$_DFFE_PP_/D    +15.35     +15.35   +16.60    +16.60     yes
u_forward.next_key[1][88]$_DFFE_PP_/D     +15.52     +15.52   +16.69    +16.69     no
========================================  =========  =======  ========  =========  ====

6 Extracted minus estimate, all endpoints
=========================================

All 15,666 hold endpoints less the 199 behind the global route's buffers,
sign-off's extraction minus the two-corner estimate, in ps.

==========================  =========  ======  ======  =====  ======  ======  =====
Class                       Endpoints  Min     p5      Mean   p95     Max     Below
==========================  =========  ======  ======  =====  ======  ======  =====
Ports                       585        -31.33  -5.61   -0.06  +5.99   +14.36  53%
Macro inputs                1162       -19.02  -3.58   +5.82  +23.70  +43.18  15%
Clock-gate enables          10         -4.28   -4.28   +0.21  +4.13   +4.13   60%
Synchronizer inputs         5          -16.32  -16.32  -4.43  +1.11   +1.11   60%
Reset synchronizer outputs  7          -2.84   -2.84   -0.39  +1.10   +1.10   86%
Scan, QN to SI              7062       -11.82  -2.11   +0.21  +3.03   +24.62  49%
Functional                  6636       -12.88  -2.61   +0.31  +3.68   +27.65  41%
==========================  =========  ======  ======  =====  ======  ======  =====

Against the repair's own SDC only the paths from input ports change, the
ports (mean -0.49 ps, 62% below) and 12 functional endpoints that input
ports reach through logic. The largest differences lie on endpoints with tens of
picoseconds of slack, such as ``scan_out[7]`` at +189 ps on the estimate.

7 Forecast for other estimate margins
=====================================

The forecast asks how many endpoints a hold repair after routing to a
margin M would find below M if the repair after the tree had used a margin
X on the estimate. For each endpoint the script has its estimate slack now,
its estimate slack before the repair (the hold buffers unlinked) and its
own difference, extracted minus estimate. For a margin X up to 15 ps, an
endpoint that met 15 ps before the repair keeps its present slack. One that
met X but not 15 ps keeps its slack from before the repair, since a repair
to X would not touch it. One below X ends at X plus the overshoot that the
15 ps repair left above 15 ps, since a buffer adds about 12 ps at FF
(the median on scan paths with one buffer). Adding the endpoint's own
difference gives its extracted slack, which is counted against M.

At X = 15 the forecast equals today's counts by construction. The method
assumes that each endpoint keeps its difference and its overshoot with
fewer buffers, that no repair of one endpoint moves another, and that the
repair after global routing adds nothing. No flow run with another margin
was made to check it.

The table gives the endpoints below M = 5 ps and below M = 8 ps after
routing, for each estimate margin X, on the two-corner estimate.

==========================  =========  =========  ========  ======  ======
Class                       Endpoints  X = 0      X = 5     X = 10  X = 15
==========================  =========  =========  ========  ======  ======
Ports                       585        101 / 137  45 / 70   4 / 11  1 / 2
Macro inputs                1162       0 / 0      0 / 0     0 / 0   0 / 0
Clock-gate enables          10         0 / 0      0 / 0     0 / 0   0 / 0
Synchronizer inputs         5          0 / 0      0 / 0     0 / 0   0 / 0
Reset synchronizer outputs  7          0 / 0      0 / 0     0 / 0   0 / 0
Scan, QN to SI              7062       244 / 489  63 / 246  3 / 25  0 / 0
Functional                  6636       2 / 18     0 / 10    0 / 0   0 / 0
==========================  =========  =========  ========  ======  ======

With the repair's own SDC only the ports row changes, to 102 / 137,
52 / 72, 5 / 16 and 1 / 2. For M of 6 and 10 ps, and for the classes with
any endpoint below, the counts are these (two-corner estimate).

==============  ==  =====  =====  ======  ======
Class           M   X = 0  X = 5  X = 10  X = 15
==============  ==  =====  =====  ======  ======
Ports           5   101    45     4       1
Ports           6   117    60     5       1
Ports           8   137    70     11      2
Ports           10  154    99     45      4
Scan, QN to SI  5   244    63     3       0
Scan, QN to SI  6   327    92     4       0
Scan, QN to SI  8   489    246    25      0
Scan, QN to SI  10  735    507    117     0
Functional      5   2      0      0       0
Functional      6   8      3      0       0
Functional      8   18     10     0       0
Functional      10  38     30     6       0
==============  ==  =====  =====  ======  ======

Macro inputs, clock-gate enables, synchronizer inputs and reset
synchronizer outputs stay at 0 for every X and M. As an example of margins
by class, 0 ps for macro inputs, 5 ps for functional paths and 10 ps for
ports and scan paths would leave 7 endpoints below 5 ps and 46 below 8 ps
for a repair after routing to mend.

8 Bad inputs
============

The script was seen to fail on bad inputs. Each run ended with exit status
1 from the script (2 from make) and the line shown.

======================================================  ==========================================================================
Bad input                                               Result
======================================================  ==========================================================================
``HOLD_EXTRACTED_SPEF`` naming a missing file           ``HOLD ESTIMATE FAIL: no readable SPEF for extracted_free in HOLD_SPEF``
``HOLD_EXTRACTED_DB`` naming a missing file             ``HOLD ESTIMATE FAIL: no readable database .../eco/missing.odb``
tests/cases/hold_estimate/reset_class_missing.tcl       ``HOLD ESTIMATE FAIL: no repaired endpoint of class reset matched``
tests/cases/hold_estimate/names_unmatched.tcl           ``HOLD ESTIMATE FAIL: no endpoint matched between the sessions``
======================================================  ==========================================================================

The first two were runs of ``make hold-estimate`` with the variable
changed. The two cases edit a copy of this run's session folder (``tclsh
CASE FOLDER``), on which ``scripts/hold_estimate_tables.tcl`` was then run
by hand. Two more copies, one without ``extracted_shift.txt`` and one with
a stray line in ``extracted_func.txt``, failed with ``missing session
file`` and ``unparsed line``.

9 Not measured
==============

* The 1 ps between a one-corner and a two-corner session that run 14 found
  was on the extracted parasitics with both corners loaded. No two-corner
  extracted session was run here, so its cause is still open.
* Sign-off extracts its own parasitics. The extracted sessions here read
  the ECO's SPEF, and they were compared with sign-off's report only at its
  worst hold figure.
* Sign-off's shift mode was not examined. Whether it loses the scan paths
  behind the clock gates as the shift session here does was not checked.
* The forecast was not checked against a flow run with another margin.
