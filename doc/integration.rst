.. ----------------------------------------------------------------------
.. integration.rst    Integration notes of rkm_mover for the chip
.. ----------------------------------------------------------------------

##########################################
Arrowwood-RKM integration notes
##########################################

==========================================
1 Block
==========================================

``rkm_mover`` is the garbage-collection rekey mover of the Key Per I/O SSD
controller, a flat hard block on ASAP7 with eleven SRAM macros. The
controller places four of them, one for every four NAND channels. Each
block takes ciphertext units from the channel read path on its west edge,
re-encrypts them and sends them to the program path on its east edge. Keys,
purges and AHB-Lite configuration enter on the north edge. The behaviour at
the ports is given in the Arrowwood-RKM interface specification, and the
design in the Arrowwood-RKM rekey mover specification.

Every figure in these notes comes from flow run 18, the closure run of
release 1.1, unless another run is named. The SRAM views of the
kit are typical-only fakeram models with a single table each. Every figure
that runs through a macro, its clock-to-output, setup, hold or power, is
therefore an estimate until characterized views replace them.

==========================================
2 Hand-off views
==========================================

``make handoff`` writes every view of the finished block into
``build/handoff``. It runs after the ECO stage, and ``make signoff`` runs it
together with a read-back check of the views (section 2.1). The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Content
   * - Layout
     - ``rkm_mover.gds``
     - the ECO database streamed out with the kit's cell layouts. The
       fakeram macros have no layout in the kit and are empty cells.
   * - Abstract
     - ``rkm_mover.lef``
     - outline, pins, supply pins on M8 and M9, and obstructions over the
       whole die on M1 to M7, with M1 to M3 open over the keep-out
       (section 4)
   * - Timing, SS, late
     - ``rkm_mover_ss.lib``
     - Liberty model at SS, 0.63 V, 100 C, with the latest
       clock-to-output arrival of each output, written from the extracted
       parasitics in a session that loads only this corner
   * - Timing, SS, early
     - ``rkm_mover_ss_early.lib``
     - the same model with the earliest clock-to-output arrival, from the
       same session
   * - Timing, FF, late and early
     - ``rkm_mover_ff.lib``, ``rkm_mover_ff_early.lib``
     - the same pair at FF, in a session of its own
   * - Netlist
     - ``rkm_mover.v``
     - final netlist with scan, clock tree, hold buffers and the ECO's
       buffers
   * - Parasitics
     - ``rkm_mover.spef``
     - extracted with the kit's rules from the final database
   * - Constraints
     - ``rkm_mover_func.sdc``, ``rkm_mover_shift.sdc``
     - each mode in a resolved form, with every port delay written as a
       number against the clock at one port register's clock pin
   * - Hold margins
     - ``rkm_mover_ss_hold_margins.txt``, ``rkm_mover_ff_hold_margins.txt``
     - hold margins of the inputs for timing with the models, written by
       ``make handoff-check`` (see below)

The project's constraints (``flow/constraints/func.sdc`` and
``shift.sdc``) set the port delays against the mean clock arrival at the
port registers through a helper of the sign-off installation. The handed-off
SDCs are written by OpenSTA from those files on the final database at SS,
so they read in any STA session without that helper. The functional SDC
holds ``scan_en`` low, as sign-off does. They name registers inside the
block, so they serve flat timing of the netlist and not a chip that reads
the Liberty models.

Each corner has a pair of Liberty models of the one cell ``rkm_mover``,
and each analysis reads its own file of the pair, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Analysis
     - File
     - OpenSTA
   * - Setup at SS
     - ``rkm_mover_ss.lib``
     - ``read_liberty -max rkm_mover_ss.lib``
   * - Hold at SS
     - ``rkm_mover_ss_early.lib``
     - ``read_liberty -min rkm_mover_ss_early.lib``
   * - Setup at FF
     - ``rkm_mover_ff.lib``
     - ``read_liberty -max rkm_mover_ff.lib``
   * - Hold at FF
     - ``rkm_mover_ff_early.lib``
     - ``read_liberty -min rkm_mover_ff_early.lib``

The two files of a pair must be read into the same session, and the
pairs of the two corners into separate sessions, so that the fast corner
is not given the slow delays. The late model keeps the name and content
that it had in release 1.1, and a flow that reads it alone still times
setup as before. It must not time hold with it alone, because the
earliest arrival at an output comes 15 to 250 ps sooner than the latest at
SS and 8 to 136 ps at FF with 10 fF, the most where several registers
reach the output (``ahb_hrdata[18]``).

Both files of a pair hold the same arcs, which a timer needs in order to
pair them. They differ only in their clock-to-output tables and the slews
at the outputs. The setup and hold arcs of the inputs are the model
writer's own and are the same in both files, since the timer takes setup
checks from the late file and hold checks from the early one.

All four models are written with ideal input drivers. A model that
includes the clock port's driving cell adds it to every arc and makes hold
at the chip look better than flat timing shows. The chip's own drivers and
loads must be set at the chip.

No port path of the block runs through a macro. Every path from an input
port ends at a flip-flop, and every path to an output port starts at one,
so no arc of the timing models rests on the typical-only macro views.

The clock-to-output tables of the models are the block's own timing of each
output on the netlist and SPEF. OpenSTA's model writer times the outputs
without a load and adds the chip's load as a lumped load on the output
buffer, which leaves out the wire from the buffer to the pin. On the
release 1.0 databases (flow run 15) its tables were up to 6.9 ps early at
SS and 8.0 ps at FF with 10 fF, and their slews up to 48 ps and 54 ps fast.
At SS with 30 fF they were up to 16.6 ps early. ``flow/handoff.tcl``
therefore times every output again on the SPEF with no load and with the
six further loads of its own tables, from 2.88 to 92.16 fF for every output
but ``scan_out[7]``, whose tables run from 23.04 to 737.28 fF in run 21
and from 11.52 to 103.68 fF in run 23, because a stronger buffer drives it. It writes the latest arrival and its slew at
the pin into the late model, and the earliest arrival and its slew into the
early model. Each table point lies at the pin's own capacitance plus that
load, so the chip reads the tables at its load plus the pin's capacitance,
as OpenSTA does. The chip needs no margin for the clock-to-output arcs. The
differences from flat timing are listed in section 2.1.

Every arc is timed with an ideal edge at the block's pins and without
derates, and the setup and hold arcs are single values. The hold slack
from the early models can be larger than flat timing's at the inputs and
at the outputs, so the chip must keep a hold margin at both. At an input
there are three reasons. The chip's derates leave a hold
arc as it is, so they never reach the block's own clock latency to the
capture register or its data delay from the input pin. The chip's driver
on a clock port slows the edge at the root of the block's clock tree,
which delays every register by a few ps in flat timing but not in the
arcs. And the models take each pin's capacitance as a lumped load on the
chip's driver, which gives a data input's driver more delay than flat
timing does where the wire from the pin is long and its resistance
shields the driver. The chip must therefore keep a hold margin at each
input when it times hold with the models. On the input's worst hold path
it is::

   margin = edge + lumped + (late - 1) * L + (1 - early) * D

where L is the clock latency inside the block to the capture register, D
the data delay from the input pin to that register, late and early the
derates (1.05 and 0.95 in the block's SDC), edge the edge term of the
capture clock and lumped the input's lumped-load term. L, D and the edge
term are flat timing of the netlist and SPEF with the SDC's driving cells
and without derates, taken from the first pin past the port. The edge term
is the delay that the driver's slow edge adds between that first pin and
the register, the latency with the driver less the latency with an ideal
edge, and the largest over the inputs of a clock is taken for all of them.
The lumped-load term is the driver's delay into the pin's capacitance in
the models, less the driver's delay to the first pin past the port in
flat timing beyond that pin's arrival with an ideal edge, for the worse of
the rising and falling edge and at least 0. Without derates the margin is
edge + lumped. The same lumped load on a clock port delays the models'
clock, and the data input's slower edge delays flat timing's data past
the first pin. Both help hold at the inputs and are left out.

At an output the lumped load on the clock port works the other way. The
models put the clock pin's whole capacitance on the chip's driver, which
delays the launch of every output, while in flat timing the wire from the
clock pin to the root of the tree shields part of it. The output margin
of a clock is that clock port's lumped-load term, computed as for a data
input at each first pin past the port, the worst of them and of both
edges, and at least 0. The edge term at the launch register makes flat
timing later and is left out. The derates shorten the term, so the same
margin serves with them. On run 23 ``clk_core``'s pin is 15.6 fF at FF,
into which the models give the driver 10.92 ps on a rising edge, while
flat timing gives it 8.38 ps beyond the ideal 8.23 ps of wire to the
root buffer.

``make handoff-check`` times the drivers into the lumped loads in a
session of the models alone, computes the margins at each corner in its
flat session and writes them into ``rkm_mover_ss_hold_margins.txt`` and
``rkm_mover_ff_hold_margins.txt`` in the folder of the views, but only for
views that pass the check. Each file gives the edge term and the largest
margin of each clock without and with the SDC's derates, the largest of
all inputs, and for every input its clock, L, D, the lumped-load term and
both margins, from which a chip with other derates can work out its own.
It also gives the output margin of each clock. The terms and margins of
each clock on flow run 23's final database are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 14 16 14

   * - Corner, clock
     - Edge term
     - Largest lumped-load term
     - Margin, no derates
     - Margin, 5% derates
     - Output margin
   * - SS, ``clk_core``
     - 6.32
     - 2.66 (``key_data[35]``)
     - 8.97
     - 28.51
     - 2.60
   * - SS, ``clk_fabric``
     - 5.41
     - 0.20
     - 5.62
     - 14.07
     - 0.83
   * - FF, ``clk_core``
     - 1.48
     - 2.57 (``key_data[35]``)
     - 4.06
     - 16.23
     - 2.69
   * - FF, ``clk_fabric``
     - 2.01
     - 0.08
     - 2.10
     - 6.82
     - 0.40

The largest differences from flat timing and the least margin left at any
input in the chip context of section 2.1 on run 23 are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner, derates
     - Largest difference
     - Least margin left
   * - SS, none
     - +2.40 (``ahb_haddr[0]``)
     - 3.21 (``ahb_haddr[0]``)
   * - SS, 5%
     - +20.47 (``key_data[35]``)
     - 3.23 (``ahb_haddr[0]``)
   * - FF, none
     - +0.65 (``ahb_haddr[0]``)
     - 1.45 (``ahb_haddr[0]``)
   * - FF, 5%
     - +11.62 (``key_data[35]``)
     - 1.45 (``ahb_haddr[0]``)

At the outputs the largest difference on run 23 is +1.14 ps at FF
(``pg_axis_tdata[94]``), against 3.69 ps allowed, and every output is
below flat timing at SS.

In OpenSTA the margin is set as hold uncertainty on the instance's clock
pins when hold is timed with the models. Uncertainty on a pin replaces
that of the clock, so the value set there must be the clock's hold
uncertainty plus the clock's margin, and the clock's setup uncertainty
must be set on the pin as well. For FF with the 5% derates on run 23
that is::

   set_clock_uncertainty -hold  26.23 [get_pins u_mover/clk_core]
   set_clock_uncertainty -setup 30.00 [get_pins u_mover/clk_core]
   set_clock_uncertainty -hold  16.82 [get_pins u_mover/clk_fabric]
   set_clock_uncertainty -setup 75.00 [get_pins u_mover/clk_fabric]

The output margin is added to the hold requirement of every path that
starts at an output of the block, by the margin of the clock that
launches it. Where the chip's registers are replaced by output delays, as
in the check of section 2.1, it is a second minimum output delay, lower
by the margin and given with ``-add_delay``.

The margins hold for the SDC's driving cells. A chip that drives a clock
port with a weaker cell than ``BUFx4_ASAP7_75t_L`` must time hold at the
block's inputs flat.

Setup from the late models is also above flat timing in places: at the
outputs by up to 5.8 ps at SS and 2.1 ps at FF, and at the inputs with the
5% derates by up to 30.3 ps at SS and 21.8 ps at FF on run 23 (section 2.1). The chip
must keep these amounts as setup margin or time those paths flat. The reset
inputs are constrained by a maximum delay that ignores clock latency, which
a setup arc holding the block's clock latency cannot give, so their setup
must always be timed flat.

2.1 Read-back check
-------------------

``make handoff-check`` loads the views in a fresh OpenROAD session. It
checks that the LEF and the GDS name the same top cell, that the netlist
links against the kit and the block's macros, that the SPEF annotates every
net, and that each SDC reads with no unmatched object. It then compares the
port arcs of both Liberty models of each corner with the timing of the same
ports on the netlist and SPEF at that corner, with the 10 fF output load of
section 7. The late model is compared with the latest arrival and slew at
each output, the early model with the earliest, and both with the setup
and hold of each input. Every setup, hold and clock-to-output arc and every
slew at an output must agree within 1 ps, early or late.

The figures of this section were measured on views written by
``flow/handoff.tcl`` from the final database and SPEF of flow run 23. The
largest differences of the models, the model
less the netlist in ps, are listed below. A negative difference is early,
an arrival, slew, setup or hold that the model makes smaller than flat
timing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arcs
     - Smallest at SS
     - Largest at SS
     - Smallest at FF
     - Largest at FF
   * - Setup, 532 in each model
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Hold, 530 in each model
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Clock-to-output, late, 368
     - -0.257
     - +0.297
     - -0.130
     - +0.132
   * - Clock-to-output, early, 368
     - -0.264
     - +0.306
     - -0.122
     - +0.134
   * - Output slew, late, 368
     - -0.857
     - +0.570
     - -0.247
     - +0.277
   * - Output slew, early, 368
     - -0.860
     - +0.566
     - -0.216
     - +0.283

Between the table points the differences grow a little. On the release 1.0
databases (flow run 15) with 30 fF on the outputs, clock-to-output stayed
within 0.7 ps and the slew within 1.8 ps at SS.

The check then times the block in a chip context at each corner. A wrapper
holds one instance of the block with the block's ports as its own, and the
resolved functional SDC sets its clocks, port budgets, exceptions, driving
cells and loads. Since the models have no register pins, every port delay
is written in the wrapper against the clock at the port, with the clock
arrival at its reference register added to an input delay and taken off an
output delay. On the netlist that form gives the slack of the resolved SDC
within 0.001 ps. The ports are timed on the netlist and SPEF, and again in
a session of their own with the pair of models in place of the netlist,
read with ``read_liberty -max`` and ``-min``. This is done without derates
and once more with the SDC's 5% derates. Each input is compared by the
worst slack of the paths from it, and each output by the slack at the port.
The largest differences, the models' slack less flat timing in ps, are
listed below. A positive difference is a slack that the models make larger
than flat timing.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check, ports
     - SS
     - FF
     - SS, 5% derates
     - FF, 5% derates
   * - Hold, 265 inputs
     - -1.71 to +2.40
     - -3.14 to +0.65
     - +8.53 to +20.47
     - +3.99 to +11.62
   * - Hold, 184 outputs
     - -4.55 to -3.40
     - -1.60 to +1.14
     - -4.32 to -3.23
     - -1.52 to +1.08
   * - Setup, 265 inputs
     - -1.05 to +2.89
     - -0.15 to +3.40
     - +6.12 to +30.33
     - +3.59 to +21.78
   * - Setup, 184 outputs
     - +4.65 to +5.49
     - -0.89 to +2.00
     - +4.88 to +5.76
     - -0.93 to +2.11
   * - Setup, 2 reset inputs
     - +48.5 to +227.3
     - +29.4 to +147.1
     - +49.7 to +228.5
     - +30.0 to +147.8

The worst hold slack in the chip context, flat and from the models, is
listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner, derates
     - Inputs, flat
     - Inputs, models
     - Outputs, flat
     - Outputs, models
   * - SS, none
     - 51.61
     - 52.25
     - 114.26
     - 109.92
   * - FF, none
     - 21.59
     - 21.07
     - 53.51
     - 51.92
   * - SS, 5%
     - 24.11
     - 39.54
     - 108.05
     - 103.93
   * - FF, 5%
     - 7.08
     - 13.41
     - 50.34
     - 48.83

The check fails if the hold slack of an input from the models exceeds
flat timing by more than the input's margin of section 2, computed in the
same run, or that of an output by more than the arcs' tolerance of 1 ps
and the output margin of its launch clock. The models are then timed once
more with each clock's largest margin set on the instance's clock pins and
each output margin set as a second minimum output delay, as section 2
gives them. Every input must come out at or below flat timing, every
output at most 1 ps above it, and every setup slack unchanged. The
differences at the outputs come from the driver on the clock port. On
run 18, timed once by hand with no driving cell on the clock ports, the
outputs agreed with flat timing within 0.3 ps at both corners.

The check is also run on eleven damaged copies of the views (a truncated
SPEF, a port renamed in the netlist and in the LEF, a renamed LEF macro,
an SDC that names a missing port, a setup arc moved by 10 ps, a late
clock-to-output arc 2 ps early, an early clock-to-output arc 2 ps late, an
output slew 2 ps fast, the late model in place of the early one, and both
hold arcs of ``key_last`` 5 ps small in the early model at FF), and it must
fail on each.

==========================================
3 Kit set-up and flow hooks
==========================================

The flow reads the ASAP7 platform from a run-time copy under
``build/kit/asap7``, which ``flow/kit_setup.tcl`` makes from the installed
platform. The copy leaves out every view of the withdrawn 256x128 RAM
(LEF, Liberty, Verilog and GDS), so no step can pick the shape up. The copy
is made again only when the content of the platform or of the script
changes.

The flow is OpenROAD-flow-scripts with the settings in ``flow/config.mk``.
The hooks below are called in this order.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Flow variable
     - Script
     - Action
   * - ``SYNTH_CANONICALIZE_TCL``
     - ``synth_keep.tcl``
     - keeps every RTL register as written
   * - ``PRE_FLOORPLAN_TCL``
     - ``core_size.tcl``
     - sizes the core from the scan netlist's area at 53%
   * - ``FOOTPRINT_TCL``
     - ``floorplan.tcl``
     - places the south-east keep-out as placement and M1 to M3 routing
       blockages
   * - ``POST_FLOORPLAN_TCL``
     - ``scan_replace.tcl``
     - replaces plain flip-flops by scan flip-flops
   * - ``MACRO_PLACEMENT_TCL``
     - ``macro_place.tcl``
     - places the eleven macros along the data flow
   * - ``TAPCELL_TCL``
     - ``tapcell.tcl``
     - taps and end caps, keeping short rows between macros
   * - ``PDN_TCL``
     - ``pdn.tcl``
     - power grid from the M1 rails to the M9 straps and supply pins
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - ``place_start.tcl``
     - places the pins by interface and edge (``pins.tcl``) and stitches
       the scan chains by placement (``scan_stitch.tcl``)
   * - ``POST_DETAIL_PLACE_TCL``
     - ``supply_connect.tcl``
     - connects the supply pins of cells added after the grid
   * - ``PRE_CTS_TCL``
     - ``clock_tree.tcl``
     - takes the macro clock pins off their nets and sets the clock wire
       parasitics before the tree builder
   * - ``POST_CTS_TCL``
     - ``cts_repair.tcl``
     - joins the macro clocks to the tree (``clock_join.tcl``), reorders
       the scan chains by clock leaf (``scan_order.tcl``), repairs setup
       and hold after the tree and checks the SLVT share (``vt_share.tcl``)
   * - ``PRE_GLOBAL_ROUTE_TCL``
     - ``route_layers.tcl``
     - layer ranges of signals and clocks
   * - ``PRE_FINAL_REPORT_TCL``
     - ``final_rc.tcl``
     - resistance of M8 and M9 for the final drop report
   * - ``make eco``
     - ``eco_repair.tcl``
     - slew and capacitance repair on the routed database at both corners
   * - ``make eco``
     - ``eco_hold.tcl``
     - hold repair on the extracted routed database at FF

Both ECO stages place and route only the nets that they change, with
``eco_nets.tcl``, ``eco_route.tcl``, ``eco_check.tcl``, ``eco_extract.tcl``
and ``wire_decode.tcl``. Each flow step depends on the settings of
``flow/config.mk`` that it reads and on its hooks
(``flow/stage_settings.mk``), so an edited margin starts the flow again
from the first step that reads it.

==========================================
4 Outline, pins and layers
==========================================

The block is a rectangle of 1.25:1. Its dimensions are listed below, in um
from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 209.25 x 167.40 um (35,028 um2)
   * - Core
     - 206.55 x 165.24 um, from (1.35, 1.08) to (207.90, 166.32)
   * - Keep-out
     - (166.59, 1.08) to (207.90, 42.39), 41.31 x 41.31 um
   * - Signal layers
     - M2 to M7 (M1 inside cells only)
   * - Supply layers
     - M8 and M9, supply pins only

The south-east keep-out is reserved for the die's thermal and process
monitor. It holds no cell, no macro and no M1 to M3 shape of the block,
supply rails included. The block's straps on M5 to M9 and its signal wires
on M4 to M7 cross it. The abstract leaves M1 to M3 open over the keep-out
and over the die margin below it, from (166.59, 0) to (207.90, 42.39), so
the chip can place the monitor there and wire it out of the south edge on
M1 to M3. The project's floorplan check holds that whole area free of M1
to M3 shapes on the placed and routed block. M4 and above are obstructed
over the whole die, and the margin east of the keep-out is obstructed on
every layer, because the block routes the program stream there.

The signal pins are listed below. A pin on M4 is 0.084 x 0.024 um and one on
M5 is 0.024 x 0.084 um, at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - Read stream (``rd_axis_``)
     - west
     - M4
     - 131
     - y 27.28 to 96.11
   * - Program stream (``pg_axis_``)
     - east
     - M4
     - 131
     - y 44.46 to 56.94, above the keep-out
   * - AHB-Lite (``ahb_``)
     - north
     - M5
     - 86
     - x 18.35 to 50.22
   * - ``clk_fabric``, ``rst_fabric_n``
     - north
     - M5
     - 2
     - x 50.32 and 50.41
   * - Purge request and done (``purge_``)
     - north
     - M5
     - 20
     - x 58.67 to 60.49
   * - ``clk_core``, ``rst_core_n``
     - north
     - M5
     - 2
     - x 100.52 and 108.78
   * - Key port (``key_``)
     - north
     - M5
     - 74
     - x 108.88 to 145.74
   * - Scan (``scan_``)
     - south
     - M5
     - 17
     - x 2.03 to 160.24, west of the keep-out

The block may be placed in R0 only. A mirror about the y axis (MY) puts the
read stream on the east edge and the program stream on the west, a mirror
about the x axis (MX) puts the north ports on the south edge and the
keep-out in the north-east, and R180 does both. Each of these breaks the
edges of the specification and the monitor's corner.

==========================================
5 Supplies
==========================================

The supply pins are the straps of the block's grid on M8 (horizontal) and
M9 (vertical). Each pin runs across the whole core. The chip grid must
strap every pin. The pins are listed below, with the centre line of the
first pin of each rail from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 18 18

   * - Layer
     - Direction
     - Width
     - Pitch
     - Pins
     - VSS first centre
     - VDD first centre
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - 8 each
     - y 5.08 um
     - y 8.28 um
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - 10 each
     - x 5.35 um
     - x 8.55 um

The VSS and VDD pins of a pair stand 1.6 um apart. The M8 pins run from
x 1.35 to 207.90 um and the M9 pins from y 1.07 to 166.33 um. M8 and M9 have
no other shape in the block, so the chip may run its own grid over the block
on both layers if it lands on these pins.

==========================================
6 Clocks and resets
==========================================

6.1 Clocks
----------

The block has two clock ports. In the functional mode they are
asynchronous to each other, and every crossing between them is
synchronized inside the block. In scan shift both ports carry one tester
clock and are timed together. The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 18 26

   * - Port
     - Domain
     - Functional
     - Shift
     - Uncertainty, setup and hold
   * - ``clk_core``
     - stream, engines, tables
     - 909 ps (1.1 GHz)
     - 10 ns
     - 30 ps, 10 ps
   * - ``clk_fabric``
     - AHB-Lite slave
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 10 ps

The insertion delay and skew of the port registers, from the clock port to
the register clock pins on the extracted parasitics, are listed below in ps
(``make clock-report``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 16 16 18

   * - Interface
     - Clock
     - Registers
     - Mean at SS
     - Mean at FF
     - Skew at SS, FF
   * - Read stream
     - ``clk_core``
     - 149
     - 243.1
     - 152.1
     - 13.7, 11.6
   * - Program stream
     - ``clk_core``
     - 138
     - 230.9
     - 142.2
     - 15.5, 11.4
   * - Key port
     - ``clk_core``
     - 268
     - 233.1
     - 144.9
     - 12.2, 8.8
   * - Purge
     - ``clk_core``
     - 13
     - 238.0
     - 146.8
     - 2.9, 3.3
   * - AHB-Lite
     - ``clk_fabric``
     - 45
     - 75.7
     - 49.5
     - 6.0, 6.0

The chip's clock tree must deliver each clock to its port so that the
chip's launching and capturing registers meet the port budgets of section 7
against these insertion delays.

6.2 Resets
----------

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously into its own reset synchronizer and released through it, so
the chip may drive them from any clock. The internal reset of a domain is
asserted at the second edge of its clock after the input falls and released
at the fourth edge after it rises. No port accepts a transfer while the
logic behind it is in reset.

After a core reset the tag unit clears all 256 table entries, which takes
about 268 core cycles. No core port is ready and every AHB access to the
table ends with an ERROR response until the sweep is done. A core reset
alone also clears the block's enable bit and sets a sticky status bit, so
firmware must rewrite the table and the keys and enable the block again.
A fabric reset alone clears the enable bit, and the block finishes the
units in flight. The minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - the fabric must see the core reset through its synchronizer
   * - ``rst_fabric_n`` alone
     - 16 ``clk_fabric`` cycles
     - a register access already in the core must end first
   * - Both together
     - each its own minimum
     - the two domains are reset independently

Both clocks must run during either reset.

==========================================
7 Port timing
==========================================

The block was closed to the port budgets below. Each budget is an input or
output delay of the chip from the mean clock arrival at the block's port
registers (section 6.1), so the chip has the budget and the block the rest
of the period. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. In the resolved
SDCs of section 2 the delays are written against the clocks at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Interface
     - Clock
     - Functional budget
     - Shift budget
     - Minimum (hold)
   * - Read stream
     - ``clk_core``
     - 365 ps
     - 3.0 ns
     - 0
   * - Program stream
     - ``clk_core``
     - 455 ps
     - 3.0 ns
     - 0
   * - Key port
     - ``clk_core``
     - 410 ps
     - 3.0 ns
     - 0
   * - Purge request and done
     - ``clk_core``
     - 410 ps
     - 3.0 ns
     - 0
   * - AHB-Lite
     - ``clk_fabric``
     - 1.25 ns
     - 3.0 ns
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out[6:0]``
     - ``clk_core``
     - 273 ps
     - 3.0 ns
     - 0
   * - ``scan_out[7]``
     - ``clk_fabric``
     - 750 ps
     - 3.0 ns
     - 0

The resets are bounded only by their propagation within one period of
their clock, because their release is synchronized. The scan budgets of
30% of the period are the project's assumption of the test controller.

==========================================
8 Scan
==========================================

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``,
shifted with ``scan_en`` high at up to 100 MHz with both clock ports on the
tester clock. The chains are stitched by placement, so each chain holds the
flip-flops of one vertical strip of the core, and are then ordered by clock
leaf once the tree is built. The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Chain
     - Length
     - Contents, from scan-in to scan-out
   * - 0
     - 894
     - read stream receiver, input buffer registers, inverse engine, key
       store, tag unit and register file (core side)
   * - 1
     - 894
     - inverse engine, key store, block FIFO
   * - 2
     - 894
     - key store, block FIFO, forward engine, unit control
   * - 3
     - 894
     - forward engine, block FIFO, unit control, transmitter
   * - 4
     - 894
     - forward engine, key store, transmitter, output buffer registers
   * - 5
     - 894
     - forward engine, key store, transmitter
   * - 6
     - 894
     - forward engine, output buffer registers, transmitter
   * - 7
     - 894 and a latch
     - receiver, counters, tag unit and input buffer registers on
       ``clk_core``, then the lockup latch, then the 87 fabric flip-flops

Every scan flip-flop (``SDFHx1_ASAP7_75t_L``) passes its inverted output to
the next scan input, so a chain inverts its data at every stage. The list of
every chain, with each flip-flop's position and polarity, is written by the
flow to ``scan_chains.txt`` in the results folder.

The lockup latch (``DLLx1_ASAP7_75t_L``, instance ``scan_lockup_fabric``)
sits between the core and fabric parts of chain 7. It is transparent while
``clk_core`` is low, so a skew between the two clock trees in shift cannot
cause a hold failure. The reset synchronizers are not scanned, and
``rst_core_n`` and ``rst_fabric_n`` must be held high during shift.

``scan_en`` is also the test enable of all ten clock gates, so every gated
clock runs during shift. The buffer, key and tag macros are then clocked
on every edge, and their enable, write enable, address and data follow the
shifting flip-flops. Their contents are therefore lost in shift. A core
reset after test clears the table, and the keys must be written again.

==========================================
9 Power and IR drop
==========================================

The power and drop figures of the sign-off run are listed below. The power
is that of the testbench's sustained workload at TT, with the macros at
their specified static power, so the macro share is an estimate. The drop
is static, with ideal supplies on the block's M9 pins, and is computed at
the TT supply of 0.70 V. Every percentage below is of that 0.70 V. The
specification's limit of 3% per rail is taken at the slow corner's 0.63 V,
18.9 mV, which is the stricter reading and is the one applied here.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Value
   * - Workload power at TT
     - 75.7 mW (macros 40.7 mW, clock 10.6 mW, leakage 1.5 mW)
   * - Static drop, VDD
     - 11.0 mV (1.57%)
   * - Static drop, VSS
     - 12.4 mV (1.77%)
   * - Limit per rail, 3% of 0.63 V
     - 18.9 mV (2.70%)
   * - Left for the chip grid up to the block's pins, VDD
     - 7.9 mV (1.13%)
   * - Left for the chip grid up to the block's pins, VSS
     - 6.5 mV (0.93%)

The drops of the chip grid and of the block add, so the chip grid must
deliver each rail to the block's M9 pins within the share left above. The
block's drop was computed with the pins as ideal sources, so a chip grid
that feeds only some of the pins will raise it.

==========================================
10 Spare cells and metal-only changes
==========================================

The block carries 86 groups of spare cells for logic fixes after the base
layers are made. The specification gives their plan (section 11.11). Each
group holds two ``INVx2``, a ``BUFx2`` and a ``BUFx4f``, two ``NAND2x1``
and two ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an
``XOR2x2``, an ``XNOR2x2``, two ``SDFHx1`` and a ``TIELOx1``, all LVT.
``make handoff`` lists every spare in ``rkm_mover_spares.txt``, one line
each with the instance, master, function, lower left corner in um,
orientation, and the net of each input pin. Every input is on its group's
tie net ``spare_g<group>_tie``, which the group's ``TIELOx1`` drives, and
every output is open. The spare gates, the ties and the tie nets are
dont_touch. The flip-flops are not, because a dont_touch flip-flop stops
the clock tree builder. Every spare is FIRM in the database.

A metal-only change takes spares over as follows.

* Only the wiring on M2 to M7 and the vias V1 to V6 may change. M1 holds
  the cells' pins and rails and, with every layer below it, stays as
  released. No cell is added, removed, moved or resized, no cell is
  legalized, and the fill stays where it is.
* The change clears dont_touch on exactly the spares and the tie nets that
  it takes over, and on nothing else.
* An input is freed from its tie by taking its pin off the tie net and
  connecting it to the new net. The tie net keeps its other pins and is
  routed again with them.
* A spare flip-flop's clock pin is on the tie net like its other inputs.
  It is connected to the nearest leaf net of the clock tree, which adds one
  sink of about 0.6 fF to that leaf. The design's resets act on the data
  input, so a flip-flop that needs a reset takes its data through a spare
  gate of its group from the nearest net of its domain's synchronized
  reset. A flip-flop taken over stays out of the scan chains.
* Every net whose pins change loses its wires and is routed again beside
  the held wiring of the rest of the block (specification, section 11.8).
  Its setup at SS and hold at FF are timed on the extracted design.

The routing of the changed nets beside the held wiring is that of the
ECO stages after routing (specification, section 11.8). A metal-only
stage of its own, on the released final database, is not yet part of the
flow.

==========================================
11 Open items
==========================================

The following items are known and not closed in the block.

* The SRAM views are typical-only. Every macro timing and power figure is
  an estimate.
* The fakeram macros are empty in the GDS, so the chip's DRC and LVS see
  them as black boxes.
