.. ----------------------------------------------------------------------
.. run09_clock_tree.rst    Flow run 9, clock tree and macro clock join
.. ----------------------------------------------------------------------

###################################
Run 9: clock tree and macro clocks
###################################

Run 9 builds the clock tree on the placement of run 8 with the project's
clock hooks (``flow/clock_tree.tcl`` before the tree builder,
``flow/cts_repair.tcl`` and ``flow/clock_join.tcl`` after it), then routes
globally. It was run three times on the same placement while the join was
corrected. Figures are at placement parasitics with M5 clock wires, from
``flow/report_clock.tcl`` and the flow logs, unless marked otherwise.

1 Tree
======

The tree builder made these trees, as its log lists them.

::

   [INFO CTS-0098] Clock net "clk_core"        Sinks 10      (the ten clock gates)
   [INFO CTS-0098] Clock net "clk_core_regs"   Sinks 4742    6 levels, 602 buffers
   [INFO CTS-0098] Clock net "inverse_clock"   Sinks 1063    4 levels, 146 buffers
   [INFO CTS-0098] Clock net "forward_clock"   Sinks 1748    4 levels, 217 buffers
   [INFO CTS-0098] Clock net "clk_fabric"      Sinks 102     1 level, 3 buffers

The register arrivals after the tree are listed below.

=============  ======  ==========  ==========
Clock          Corner  Mean (ps)   Skew (ps)
=============  ======  ==========  ==========
clk_core       SS      263.8       31.6
clk_core       FF      163.1       27.5
clk_fabric     SS      83.3        5.2
clk_fabric     FF      53.2        5.6
=============  ======  ==========  ==========

2 Macro clock join
==================

The first join fed each macro's gate (or, for the key and tag macros, a
leaf buffer at the macro) straight from a tree net within 50 um, chosen
with an assumed 30 ps from the net to the macro. The measured delay was
40 to 108 ps, because the gate's clock input then hung on a long wire, and
few early tree nets lie within 50 um of the edge macros. The macros landed
between 85 ps ahead of and 59 ps behind the registers' mean (data-key macro
+59.4 ps), and the tree step inserted 6,361 hold buffers.

The join was changed in three steps. First, every macro got a ``BUFx12f``
leaf buffer at the tap, driving the wire to the macro's gate or to the
macro. That gave the ungated key and tag macros a clock pin slew of 172 to
190 ps at SS. Second, their leaf moved to the clock pin, which took the
long wire onto the tap nets and raised the register skew at SS from 31.6 to
42.6 ps. The final join has a tap buffer at the tree net for every macro,
driving the buffer macro's gate or a leaf buffer at the key or tag macro's
pin. A second pass measures the delay from the tap to the macro and picks
the tap again. The table compares the first and the final join, on the
same tree.

========================================  ====================  ====================
Figure                                    First join            Final join
========================================  ====================  ====================
Macro arrival against registers' mean     -84.6 to +59.4 ps     -103.2 to -25.6 ps
Lead over each macro's input registers    (not measured)        +29.4 to +104.1 ps
Slew at the macro clock pins, SS          (not measured)        26.8 to 35.3 ps
Worst slew in the clock network, SS       190 ps (key macros)   103.7 ps (a gate input)
Register skew, SS                         31.6 ps               31.6 ps
Hold buffers after the tree step          6,361                 4,666 (flow run 10)
========================================  ====================  ====================

Of the 6,361 buffers of the first join, 2,380 drove a scan input directly,
440 a macro input and 2,243 another hold buffer. The scan chains are
stitched by place across the gated engine subtrees, so most of the hold
work is on the scan paths.

3 Repair after the tree
=======================

The first repair found 94 setup misses, all on the ``SE`` pins of the
fabric registers and of the clock gates, and spent its passes on them
(-15.9 ps at ``u_regs.response[14]``). ``scan_en`` is held constant in both
sign-off modes, so the flow now declares no path from it after the tree.
The second repair then found no setup miss.

::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3250 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4767 hold buffers.
   vt_share: 92 of 64900 standard cells are SLVT (0.14%)

4 Global route
==============

The global route after the first step of the join had no overflow on any
layer.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              615506        209770           34.08%             0 /  0 /  0
   M3              817064        245510           30.05%             0 /  0 /  0
   M4              673828        114631           17.01%             0 /  0 /  0
   M5              735435         68097            9.26%             0 /  0 /  0
   M6              562474         67010           11.91%             0 /  0 /  0
   M7              566412          8225            1.45%             0 /  0 /  0
   Total          3970719        713243           17.96%             0 /  0 /  0

The repair at global route found one setup miss (``u_tx.pg_axis_tdata[91]``,
met after four resizes and two buffers) and inserted 45 hold buffers.

5 Not checked in this run
=========================

The join's final form was timed on the tree of this run, and its hold
repair and routing were left to flow run 10, the rebuild from a clean
checkout. Detailed routing of run 9 was stopped after its start, so that
run 10 had the memory and the cores.
