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
   * - Timing, SS
     - ``rkm_mover_ss.lib``
     - Liberty model at SS, 0.63 V, 100 C, written from the extracted
       parasitics in a session that loads only this corner
   * - Timing, FF
     - ``rkm_mover_ff.lib``
     - the same at FF, in a session of its own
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
       number against the clocks at the ports

The project's constraints (``flow/constraints/func.sdc`` and
``shift.sdc``) set the port delays against the mean clock arrival at the
port registers through a helper of the sign-off installation. The handed-off
SDCs are written by OpenSTA from those files on the final database at SS,
so they read in any STA session without that helper. The functional SDC
holds ``scan_en`` low, as sign-off does.

Both Liberty models are written with ideal input drivers. A model that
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
therefore times every output again on the SPEF with no load and with six
loads from 2.88 to 92.16 fF, and writes the latest arrival and the slew at
the pin. Each table point lies at the pin's own capacitance plus that load,
so the chip reads the tables at its load plus the pin's capacitance, as
OpenSTA does. The chip needs no margin for the clock-to-output arcs. The
differences from flat timing are listed in section 2.1.

The models hold one clock-to-output table per output, with the latest
arrival. Where several registers reach an output, the earliest arrival
comes sooner, by 15 to 252 ps at SS and 8 to 137 ps at FF (the most on
``ahb_hrdata``). Hold at the chip's registers behind the block must
therefore be timed flat or against the minimum budget of section 7, not
with the models.

The setup and hold arcs are single values timed with an ideal edge at the
pin. With the ``BUFx4_ASAP7_75t_L`` of section 7 set at the chip, the
chip's setup slack to the block's registers from the models is 3.3 to
6.4 ps larger than flat timing shows at SS and 0.7 to 2.5 ps at FF, because
the slower edge of the driver through the block's input wire is not in the
arcs. Its hold slack is smaller than flat timing, by 3.0 to 6.3 ps at SS
and 0.7 to 2.4 ps at FF, which is on the safe side.

2.1 Read-back check
-------------------

``make handoff-check`` loads the views in a fresh OpenROAD session. It
checks that the LEF and the GDS name the same top cell, that the netlist
links against the kit and the block's macros, that the SPEF annotates every
net, and that each SDC reads with no unmatched object. It then compares the
port arcs of each Liberty model with the timing of the same ports on the
netlist and SPEF at that corner, with the 10 fF output load of section 7.
Every setup, hold and clock-to-output arc and every slew at an output must
agree within 1 ps, early or late. The check is also run on eight damaged
copies of the views (a truncated SPEF, a port renamed in the netlist and in
the LEF, a renamed LEF macro, an SDC that names a missing port, a setup arc
moved by 10 ps, a clock-to-output arc 2 ps early and an output slew 2 ps
fast), and it must fail on each.

The largest differences of the views, the model less the netlist in ps,
are listed below. They were measured on the release 1.0 databases (flow
run 15). A negative difference is early, an arrival, slew, setup or hold
that the model makes smaller than flat timing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arcs
     - Earliest at SS
     - Latest at SS
     - Earliest at FF
     - Latest at FF
   * - Setup, 532
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Hold, 530
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Clock-to-output, 368
     - -0.232
     - +0.256
     - -0.151
     - +0.103
   * - Output slew, 368
     - -0.453
     - +0.466
     - -0.276
     - +0.239

Between the table points the differences grow a little: with 30 fF on the
outputs, clock-to-output stays within 0.7 ps and the slew within 1.8 ps at
SS. Before the output tables were timed again, the check had shown
clock-to-output up to 11.3 ps early at SS on ``pg_axis_tdata[0]``. Of that,
9.8 ps came from the check itself, which took a bus's capacitance of 0 for
the last pin of the bus before it. The views' own error on that pin was
1.5 ps, and their largest at SS was 6.9 ps, on ``scan_out[7]``.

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
10 Open items
==========================================

The following items are known and not closed in the block.

* The SRAM views are typical-only. Every macro timing and power figure is
  an estimate.
* The fakeram macros are empty in the GDS, so the chip's DRC and LVS see
  them as black boxes.
