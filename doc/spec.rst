.. ----------------------------------------------------------------------
.. spec.rst    Specification, floorplan and clocking of rkm_mover
.. ----------------------------------------------------------------------

##########################################
Arrowwood-RKM rekey mover specification
##########################################

==========================================
1 Design
==========================================

Arrowwood-RKM is the garbage-collection rekey mover of a Key Per I/O SSD
controller. It takes XTS-AES-256 ciphertext in 4 KiB data units from the
channel read path, decrypts each unit with the keys of its source slot,
encrypts it again with the keys of its destination slot and passes it to the
program path. The controller has four movers, one for every four NAND
channels. The block is the flat top module ``rkm_mover`` on ASAP7 at
1.1 GHz, with eleven SRAM macros and about 63,000 placed instances.

A data unit is one header beat and 256 data beats of 128 bits, with TLAST on
the last data beat. The header carries the LBA, which is the XTS data unit
number, a 12-bit generation, an 8-bit key tag and a pin and an unpin flag.
The tag table maps each tag to a source slot, a destination slot and a
generation, and counts the erase blocks of each tag that are in flight.
Firmware purges a tag once its count is zero. The ports, data formats,
registers and all behaviour seen at the ports are specified in the
Arrowwood-RKM interface specification.

1.1 Data flow
-------------

A unit moves through the block from west to east. The main path is drawn
below.

::

   rd_axis -> rkm_stream_rx -> input slots A, B -> rkm_aes_inv -> block FIFO
                    |                                   ^              |
                    v                                   |              v
              rkm_tag_unit -> rkm_key_store -> next-unit keys -> rkm_aes_fwd
                                                                       |
   pg_axis <- rkm_stream_tx <- output slots A, B <---------------------+

A unit takes these steps.

1. The receiver accepts a header beat when the core is ready and enabled, an
   input slot is free, the next-unit key registers are empty and the tag
   table can take the lookup. The header goes into the slot's header
   register and the 256 data beats into the slot.
2. The tag unit reads the tag's entry one edge after the header, compares
   the generation and checks that both slots hold keys. The pin is written
   back at the next edge.
3. The key store reads the source slot and then the destination slot from
   both key macros and registers the four keys (1,024 bits) in the next-unit
   key registers, five edges after the header.
4. The forward engine computes the source and destination tweaks of the
   unit as one pair and hands the source tweak to the inverse engine.
5. The inverse engine derives the last round keys of the source data key,
   then decrypts the 256 blocks in 128 pairs. Plaintext passes to the
   forward engine through a four-block FIFO. The input slot is free once its
   last block has been read.
6. When the forward engine starts the unit, the header and lookup results
   move into the header register of a free output slot and the next-unit
   key registers are released. The engine encrypts with the destination keys
   and writes the output slot.
7. After the last block the tag unit reads the entry again (the closing
   check), compares the generation and writes the unpin back at the next
   edge.
8. The transmitter sends the header and the 256 blocks from the output
   slot, or frees the slot if the closing check failed.

Nothing leaves the block before its closing check. A unit is dropped at its
start when its framing is wrong (TLAST missing on beat 257 or present
earlier), when its generation mismatches or when a slot it names holds no
key, with the causes taken in that order. A unit is dropped at its end when
the closing check finds a new generation. Every drop, and every stretch of
beats discarded while the receiver resynchronizes, is counted by cause.

==========================================
2 Units
==========================================

The RTL is hand-written SystemVerilog, one module per file under ``rtl/``.
SRAMs, clock gates and synchronizers appear only inside their wrappers. The
plan counted about 7,200 flip-flops and about 50,000 placed instances. The
built block synthesizes to 61,983 cells with 6,916 flip-flops and is placed
as 62,967 cells and taps (flow run 5), against the sign-off ceiling of
80,000 synthesized cells. Section 11.1 explains the difference. The units
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module
     - Function
   * - Inverse engine
     - ``rkm_aes_inv``
     - XTS decrypt, inverse key schedule, derivation of the last round keys
   * - Forward engine
     - ``rkm_aes_fwd``
     - both tweaks, XTS encrypt, two key-schedule lanes
   * - AES parts
     - ``rkm_aes_sbox``, ``rkm_aes_inv_sbox``, ``rkm_aes_mix_columns``,
       ``rkm_aes_inv_mix_columns``, ``rkm_aes_key_step``,
       ``rkm_xts_tweak_step``
     - datapath pieces shared by both engines
   * - Tag unit
     - ``rkm_tag_unit``
     - tag table and its arbiter, generation checks, pin counts, purges,
       initialization sweep
   * - Key store
     - ``rkm_key_store``
     - key port, key macros, slot-valid flags, next-unit key registers
   * - Unit control
     - ``rkm_unit_ctrl``
     - slot ownership of both buffers, engine start, closing checks, drops
   * - Stream receiver
     - ``rkm_stream_rx``
     - read stream, header capture, framing check, resynchronization
   * - Stream transmitter
     - ``rkm_stream_tx``
     - program stream with a skid buffer
   * - Unit buffer
     - ``rkm_unit_buffer``
     - two slots of a low and a high 256x64 macro, instanced for input and
       output
   * - Block FIFO
     - ``rkm_block_fifo``
     - four plaintext blocks between the engines
   * - Register file
     - ``rkm_ahb_regs``
     - AHB-Lite slave on the fabric clock, request and acknowledge to the
       core
   * - Counters
     - ``rkm_counters``
     - eleven 32-bit event counters and the core status register
   * - Wrappers
     - ``rkm_sram_256x64``, ``rkm_sram_64x256``, ``rkm_sram_256x32``,
       ``rkm_clock_gate``, ``rkm_sync``, ``rkm_reset_sync``
     - macros, clock gates, synchronizers

==========================================
3 Memories
==========================================

All memories are single-port ASAP7 fakeram macros behind wrappers. The
macros are listed below with their footprints from the kit LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 20 8 18 20

   * - Role
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Input buffer, slots A and B, low and high halves
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,808.96
   * - Output buffer, slots A and B, low and high halves
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,808.96
   * - Data keys (XTS Key1), 64 slots of 256 bits
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1,556.10
   * - Tweak keys (XTS Key2), 64 slots of 256 bits
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1,556.10
   * - Tag table, 256 entries of 32 bits
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351.12
   * - Total
     -
     - 11
     -
     - 9,081.24

3.1 Rebanked buffers
--------------------

The plan's 256x128 buffer shape has been withdrawn from the memory release.
Each 128-bit buffer slot is therefore a pair of 256x64 macros. The low macro
holds bits 63:0 of every beat and the high macro bits 127:64. Both macros of
a pair share one address (the data beat index, 0 to 255), one enable and one
write enable, so a pair behaves exactly like the withdrawn 256x128 macro.
Ports, latencies and cycle counts are unchanged. No 256x128 instance exists
in any netlist or database, and the project's layout check fails if one
appears.

An input slot is written once per cycle while its unit arrives and read
twice per pair slot by the inverse engine. An output slot is written twice
per pair slot by the forward engine and read once per cycle while its unit
is sent. Each slot holds every other unit, so a buffer macro is accessed on
512 of every 8,256 edges in steady state, about 6%.

3.2 Wrapper behaviour
---------------------

A read returns data in the cycle after the edge that samples the enable.
Every buffer macro has its own clock gate inside ``rkm_sram_256x64``, so it
is clocked only on the edges where it is accessed and holds its read data
until the next access. The key and tag macros are not gated. Their read data
is valid only in the cycle after the read and is captured then, because the
kit model drives X after any edge with the enable low. No macro has a write
mask, and a write replaces the whole word.

The kit ships no simulation model of ``fakeram7_64x256``, so the project
keeps its own. The kit's SRAM timing is a single typical table (218 ps clock
to output and 50 ps setup for all three shapes). Every budget below that
runs through a macro is an estimate until a characterized model replaces it.

==========================================
4 AES engines and unit schedule
==========================================

4.1 Round structure
-------------------

A single-cycle AES round does not fit 909 ps at the slow corner under the
SLVT cap (section 11.6). Each engine splits a round over two register
stages, SubBytes and ShiftRows in the first and MixColumns and AddRoundKey
in the second, and keeps two independent blocks in flight, one in each
stage. The blocks of one unit are independent in XTS, so the interleave
costs no throughput.

A pair slot is 32 cycles. The two blocks are loaded in cycles 0 and 1, run
14 rounds of two cycles in cycles 2 to 29, and are unloaded in cycles 30
and 31. Slots follow each other without a gap cycle when their inputs are
ready.
The key-schedule step is also registered over two cycles, so one round key
is ready per two-cycle round and the round loop needs no multicycle
exception.

The inverse engine needs the round keys from last to first. In its derive
slot it runs the AES-256 key expansion forward from the source data key in
13 two-cycle steps (26 cycles) to reach the last two round keys. During
decryption it steps the schedule backwards. The forward engine has two
key-schedule lanes, so the source and destination tweaks, which use
different keys, run as one pair in its tweak slot. Both engines advance the
tweak by one multiplication by alpha per block (IEEE 1619, section 5.2).

4.2 Unit schedule
-----------------

Each engine spends 129 pair slots on a unit. The inverse engine uses one
derive slot and 128 pairs. The forward engine uses one tweak slot, for the
next unit, and 128 pairs. At every slot boundary the forward engine takes
the tweak job first if one is pending and its tweak registers are free, else
a pair if the FIFO holds at least two blocks of its current unit, else it
waits a cycle. In steady state the tweak slot of unit U+1 falls between two
pairs of unit U, and the FIFO absorbs it. The forward engine's idle slot
falls in the inverse engine's derive slot.

The unit interval follows from these counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Derivation
     - Cycles
   * - Pair slot
     - 2 + 14 x 2 + 2
     - 32
   * - Block interval of one engine
     - 32 / 2
     - 16
   * - Pairs of a unit
     - 256 / 2
     - 128
   * - Slots of a unit, derive or tweak slot included
     - 128 + 1
     - 129
   * - Unit interval
     - 129 x 32
     - 4,128
   * - Target
     -
     - 4,200
   * - Margin
     -
     - 72 (1.7%)

The unit interval is the steady-state distance between the TLASTs of two
output units with no back-pressure. At 909 ps it is 3.75 us, about 1.09 GB/s
per mover. The read stream is busy for 257 of these cycles, so it is idle
for 3,871 cycles of every unit, which hides the wait for the next-unit key
registers. The sustained workload of the testbench prints
``FIGURE unit_cycles N``, which sign-off reads as ``bench_unit_cycles``.

4.3 Sizing parameter
--------------------

The parameter ``SBOX_COLUMNS`` of ``rkm_mover`` sets the S-box columns that
each engine applies per pass. It is 16 in the plan and may be 8. The key
schedule's S-boxes are outside this count. The supported values are compared
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - SBOX_COLUMNS = 16
     - SBOX_COLUMNS = 8
   * - Round per pass
     - whole
     - half
   * - Pair slot
     - 32 cycles
     - 64 cycles
   * - Unit interval
     - 4,128 cycles
     - 8,256 cycles
   * - Round S-boxes per engine
     - 16
     - 8

Every cycle count of the engines doubles at 8. The header-to-keys schedule,
the table and the streams do not change. The locked throughput goal of 4,200
cycles holds only at 16, so 8 is the fallback for a round stage that cannot
close timing.

==========================================
5 Header-to-keys schedule
==========================================

The header-to-keys schedule is fixed, so that both slots' keys are
registered at most 6 cycles after a header beat could be accepted. Edges are
counted from the header handshake (edge 0). The actions at each edge are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - header register loaded, lookup started
   * - 1
     - tag table reads the entry
   * - 2
     - generation compare and both slots' valid flags registered, pin written
       back if the header's pin flag is set
   * - 3
     - both key macros read the source slot
   * - 4
     - both key macros read the destination slot, source keys registered in
       the next-unit key registers
   * - 5
     - destination keys registered, next-unit keys valid

The table read and the compare share one cycle (section 12.1). The key
macros are single-port, so the source and destination slots take one edge
each. This gives 5 cycles from the handshake to valid keys. A header is not
accepted at an edge where another table update makes its read, because that
update writes at the edge of the lookup's read. The header then waits one
cycle and its keys are valid 6 cycles after the edge at which it was first
offered. It never waits longer, because an update reads at most every other
edge and a grant never holds off a header (section 6). The limit is 6
cycles.

The lookup holds the key store, key macros and slot-valid flags included,
from edge 2 to edge 4. A key write that completes at or before edge 1 is
seen by the lookup and a later one is not. Each unit carries its own copy of
its keys from edge 5, so a later key write never changes a unit in flight.

==========================================
6 Tag table arbitration
==========================================

The tag table macro takes one access per edge. Every update of an entry is a
read and a write on consecutive edges that nothing splits. The requests are
listed below in order of priority.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Request
     - Source
     - Table edges
   * - Header lookup
     - receiver, at the header handshake
     - read at edge 1, write at edge 2 if the pin flag is set
   * - Close
     - unit control, in unit order
     - read, write if the unit carries an unpin
   * - Pin undo
     - unit control, for a badly framed unit with a pin
     - read, write
   * - Purge check
     - purge port, or a write of the purged entry
     - read
   * - Register access
     - AHB (TABLE, PIN_REPAIR, PURGE_CANCEL)
     - read, write for a TABLE write or PIN_REPAIR, no access for
       PURGE_CANCEL

A request other than the lookup is granted at edge g and reads at the
first edge after g at which no lookup reads or writes. Without a lookup
that is g+1. It writes at the edge after its read. The next grant comes with
that write at the earliest, so every granted request holds the arbiter for
two cycles.

A purge check belongs to the purge that is outstanding at its grant. It
completes that purge only while the purge is still outstanding and
``purge_done_valid`` is low, and its read disarms the pending check only in
that case. A cancel or a taken acknowledgement ends the purge, drops a check
that is still waiting, and leaves a check already granted without effect, so
a purge ends exactly once. A lookup can hold the read of such a check until
after the next purge has been accepted, and the next purge's own check is
then granted when the old one has written.

The grant is decided from flip-flops alone and never looks at the read
stream, because ``rd_axis_tvalid`` arrives late in the cycle. A header
accepted at the grant edge therefore reads the entry first, and the granted
request reads at g+3, after the lookup's write. A header is held off only in
a cycle whose closing edge is the read of another request or of the previous
lookup. After the core reset the sweep writes all 256 entries in the 256
edges after the reset ends, and nothing else reaches the table until it has
finished.

6.1 Wait bound of a register access
-----------------------------------

A register access has the lowest priority. It is granted at the first free
cycle in which no close, undo or purge check waits. The other sources are
limited as follows, so they cannot fill those cycles for long.

* Closes are issued one at a time in unit order, the next no earlier than
  four cycles after the previous one was granted. At most three are due at
  once, the closing check of the unit that leaves the forward engine and the
  unpins of the two units that an input slot can hold.
* A header is taken only after the previous unit has been decided, which is
  no earlier than six edges after its handshake, and after that unit's pin
  undo has been granted. Lookups, and the undos of badly framed units,
  therefore come at most once every ten cycles each.
* A waiting purge is checked once after each write of its entry and never
  repeats a failed check on its own, so purge checks are never granted twice
  in a row. A write between the grant and the read of a check is seen by
  that check and arms no further one.

Without closes, a lookup or an undo and the purge check that its write arms
leave a free cycle before the next lookup or undo can arrive. Each close can
stretch the wait by six cycles, the close itself, one lookup or undo and one
purge check. The longest wait, with every request aimed at the purged tag,
is counted below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Work ahead of the register access
     - Count
     - Cycles
   * - Operation already granted
     - 1
     - 1
   * - Close with one lookup or undo and one purge check
     - 3
     - 18
   * - Lookup or undo with the purge check it arms
     - 2
     - 8
   * - Purge check of a newly accepted purge
     - 1
     - 2
   * - Total wait before the grant
     -
     - 29

A register access is therefore granted at most 29 clk_core cycles after it
reaches the arbiter, for any read stream, well framed or not. It reads at
the next edge, or up to two edges later when a header was accepted at the
grant edge or the edge before. That lookup is then one of those counted
above and has not delayed the grant, so the read still comes at most 30
cycles after the access reaches the arbiter. This figure enters the fabric
reset length in section 8.3.

==========================================
7 Clocks
==========================================

The block has two clocks, which are asynchronous to each other in the
functional mode. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 16 30

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 30 ps / 10 ps
   * - ``clk_fabric``
     - ``clk_fabric``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps / 10 ps

The fabric domain holds the AHB-Lite slave, the control register and the
fabric status register. Every other register is in the core domain. The
signals that cross between the domains are listed below. A qualified
crossing is held stable while its qualifier is high, so it is not
synchronized.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Crossing
   * - enable (CTRL bit 0)
     - fabric to core
     - ``rkm_sync``, two stages
   * - request
     - fabric to core
     - ``rkm_sync``, two stages
   * - address, write, write data, target
     - fabric to core
     - qualified by the request, registers without reset
   * - acknowledge
     - core to fabric
     - ``rkm_sync``, two stages
   * - core_ready
     - core to fabric
     - ``rkm_sync``, two stages
   * - core-reset report
     - core to fabric
     - ``rkm_sync``, two stages, reset to 1, rising edge detected in the
       fabric
   * - response data
     - core to fabric
     - qualified by the acknowledge

The core-reset report is high while the core's internal reset is asserted
and for three cycles after it ends. The fabric sets the sticky core-reset
bit and clears the enable bit at a rising edge of its synchronized copy.
The synchronizer and the register that detects the edge reset to 1, so a
report that is still high when the synchronizer settles after a fabric reset
is not taken for a new core reset.

The crossing of a register access is a four-phase handshake. The fabric
raises the request only when it sees the acknowledge low. The core starts
the access only while it is ready, raises the acknowledge when the access is
done and lowers it after it sees the request low.

==========================================
8 Resets
==========================================

8.1 Reset structure
-------------------

Each domain has one ``rkm_reset_sync``. Its first two stages are asserted
asynchronously and released synchronously. Two plain flip-flops follow, so
the assertion also reaches the logic on a clock edge. The output is active
high and is not scanned. The second asynchronous stage is also given out as
an early reset. The fabric's request to the core and the ``CTRL`` and
``STATUS`` writes read it, so that no request starts and neither register
takes write data once ``rst_fabric_n`` has fallen. A transition off the
clock is harmless there. The request and the enable bit reach the core only
through its synchronizers, and a read of ``CTRL`` or ``STATUS`` in that
window answers a master that is itself in reset, before the internal reset
clears both registers. The request's write data is taken at the first
data-phase edge without the early reset, so that it always belongs to any
request that the same edge starts. Every other flip-flop has a synchronous
active-high reset from its own domain's synchronizer, because ASAP7 has no
scan flip-flop with an asynchronous reset. The engine clock gates are
enabled during reset, so the engines are reset as well.

The internal reset is asserted at the second edge after the reset input
falls and released at the fourth edge after it rises. A transition inside
the setup window of the first edge can add one edge at either end. An input
held low for N cycles therefore gives an internal reset of at least N + 1
cycles. The macros have no reset. The sweep rewrites the tag table after
every core reset, and the contents of the buffer and key macros do not
matter once the slot states and slot-valid flags are clear.

8.2 Reset of one domain
-----------------------

A core reset alone loses every unit in flight. An output unit that is being
sent stops without TLAST, and the program path discards it. Slot states,
slot-valid flags, counters, core status and any outstanding purge clear, and
the table is swept. No core port accepts a transfer until the sweep ends.
The fabric sees the core-reset report rise, clears the enable bit and sets
the sticky core-reset bit. This also holds for a core reset that begins
during the sweep of an earlier one. A register access that the reset cuts
ends with OKAY if the fabric sees its acknowledge no later than
``core_ready`` low, and otherwise with an ERROR response.

A fabric reset alone clears the enable bit and the fabric status. The core
stops accepting headers once the cleared enable has crossed and finishes the
units in flight. A register access in flight either takes effect completely
or not at all. Its write data is taken once, at the first data-phase edge,
while the master still drives it. No request starts, and neither ``CTRL``
nor ``STATUS`` takes write data, once the reset input has fallen (section
8.1). A request raised before then reads registers that nothing changes
until the core has acknowledged it. A reset of both domains combines the
two. The interface specification gives the port behaviour in each case.

8.3 Minimum reset lengths
-------------------------

The minimum length of each reset input is derived from what the reset has to
clear. Both clocks run during a reset.

The core reset is asserted at most three edges after the input falls and
reaches every core flip-flop at the next edge. The engines are reached at
the same edge through their open clock gates. The fabric must also register
the core reset from the reset itself, without counting on the sweep that
follows, because a reset during the sweep finds ``core_ready`` already low.
It does so when its synchronized copy of the core-reset report rises. The
project holds every level that a two-stage synchronizer must catch for three
periods of the receiving clock, one for the sampling phase and one for each
stage. Three clk_fabric periods are 7.5 ns or 8.25 clk_core cycles. The
internal reset is asserted for at least N + 1 cycles, and the report is
stretched three cycles past it, so it is high for at least N + 4 cycles.
N + 4 must be at least 9. The minimum of 8 cycles gives a report of at least
12 cycles, 10.9 ns, which leaves more than one clk_fabric period to spare.

``rst_core_n`` must be held low for at least 8 clk_core cycles.

The fabric reset must last until a register access that the core may already
hold has ended and the core's acknowledge is low. Otherwise the first access
after the reset can start against a core that is still busy with the old one
and complete on its acknowledge. The longest case is a request that was
raised just before the reset input fell. Its steps are listed below, with
the time since the fall.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Cycles
     - Time (ns)
   * - Fabric reset asserted, at most three clk_fabric edges
     - 3 fabric
     - 7.5
   * - Request register cleared at the next clk_fabric edge
     - 1 fabric
     - 10.0
   * - Request caught by the core at the last moment, two synchronizer
       stages and one edge of phase
     - 3 core
     - 12.7
   * - Core starts the access
     - 1 core
     - 13.6
   * - Wait for the table (section 6.1) and grant
     - 30 core
     - 40.9
   * - Read and write
     - 2 core
     - 42.7
   * - Acknowledge raised, then lowered on the low request
     - 2 core
     - 44.5

The fabric reset ends no earlier than N + 3 clk_fabric periods after the
fall, and the first new access starts then at the earliest. N must be at
least 15 for the 44.5 ns above. The minimum is set at 16, which ends the
reset at 47.5 ns and leaves 3 ns, more than one clk_fabric cycle, to spare.

``rst_fabric_n`` must be held low for at least 16 clk_fabric cycles.

After the fabric reset the register file also waits two clk_fabric edges
before it trusts its synchronizers. When both resets are asserted together,
each must meet its own minimum.

==========================================
9 Modes and scan
==========================================

The modes are ``func`` and ``shift``. In ``func`` the two clocks run as in
section 7 and ``scan_en`` is low. In ``shift`` both clock ports carry the
same 100 MHz tester clock, are timed together, and ``scan_en`` is high. The
reset inputs are held inactive during shift. The constraints are kept in one
file per mode.

Scan is inserted after synthesis by the project's own odb script, because
``scan_replace`` fails on ASAP7. The ports ``scan_in`` and ``scan_out``
exist in the RTL, with ``scan_out`` tied low until the chains are stitched.
The rules for the chains are listed below.

* There are eight chains, ``scan_in[n]`` to ``scan_out[n]``, with lengths
  within 5% of each other. The plan's 7,200 flip-flops gave about 900 each.
  In flow run 13 each chain holds 894 flip-flops.
* The 87 fabric flip-flops sit at the tail of chain 7, behind one lockup
  latch (``DLLx1_ASAP7_75t_L``) on ``clk_core`` that is transparent while
  ``clk_core`` is low, so that a skew between the two trees in shift cannot
  cause a hold failure.
* In flow run 13, 140 flip-flops capture from the other domain, 105 on
  ``clk_core`` and 35 on ``clk_fabric`` (table below). No chain ends on
  one of them, so the value that such a flip-flop captures is never the
  first bit shifted out.
* The flip-flops of ``rkm_reset_sync`` are not scanned, so that shifting can
  never assert or release an internal reset. Each domain has two
  asynchronously asserted and two plain stages, eight flip-flops in all.
* The chains are stitched by place after global placement, each over one
  vertical strip of the core, and reordered once the clock tree is built
  (``flow/scan_order.tcl``). A chain keeps its flip-flops, both ends and
  the lockup latch. Between its ends the flip-flops are taken one clock
  leaf at a time, the next leaf being the nearest one that does not
  arrive more than 5 ps (SS) after the present one. The hold check of a
  link within a leaf then sees no skew beyond that of the leaf net, and the
  launching flip-flop's clock-to-output covers it.

A flip-flop is counted when its D input has a combinational path from a
flip-flop on the other clock with ``scan_en`` low, so the scan inputs do
not count. The count comes from the final netlist of flow run 13, which
keeps every RTL register (``make crossing-count``). The capturing
registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Capturing registers
     - Clock
     - Flip-flops
   * - ``u_regs.response``
     - ``clk_fabric``
     - 32
   * - ``u_regs.u_fabric_sync.stage_first``
     - ``clk_fabric``
     - 3
   * - ``u_regs.core_response``
     - ``clk_core``
     - 32
   * - ``u_regs.acknowledge``, ``u_regs.busy``, first stages of
       ``u_core_sync`` and ``u_enable_sync``
     - ``clk_core``
     - 4
   * - ``u_tag.op_tag``, ``u_tag.op_generation``, the ten operation flags
       ``u_tag.op_*`` and ``u_tag.register_busy``
     - ``clk_core``
     - 31
   * - ``u_counters.status_read_data``, ``u_counters.status_bits``,
       ``u_counters.status_request_done``
     - ``clk_core``
     - 38
   * - Total
     -
     - 140

``scan_en`` is also the test enable of every clock gate, so every gated
clock runs during shift.

==========================================
10 Clock gating
==========================================

Each engine has its own ``rkm_clock_gate`` in ``rkm_mover`` with an
``ICGx4_ASAP7_75t_L`` cell. It is enabled by the engine's own combinational
clock enable, which is high during reset and whenever the engine has work or
a pending input. It is low to freeze the engine, for example while its
output cannot be taken. The registers of an idle engine are not clocked.

A buffer macro's clock pin is 25 fF. Every one of the eight buffer macros
therefore has its own gate inside its wrapper, with an
``ICGx8DC_ASAP7_75t_L`` cell enabled by the access enable. A macro is
clocked only on the edges where it is accessed. The key and tag macros are
not gated, and each has its own strong leaf buffer. The block has ten clock
gates in all.

==========================================
11 Floorplan and clocking
==========================================

11.1 Outline
------------

The die is a rectangle of 1.25:1, and the core fills it but for a margin of
1.35 um at the sides and 1.08 um at the top and bottom. The core is sized
so that cells and macros fill 53% of the core less the keep-out at the first
placement. The keep-out takes the south-east 20% of the width and 25% of the
height, which is 5% of the core. It holds the die's thermal and process
monitor and receives no cells, no macros and no M1 to M3 shapes, power rails
included. A placement blockage and a routing blockage on M1 to M3 cover it.

The plan derived the size as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Macro area (section 3)
     - 9,081 um2
   * - Cell area, about 7,200 scan flip-flops of 0.3645 um2 and the logic,
       clock gates and tap cells
     - about 6,400 um2
   * - Core less keep-out at 53%, (9,081 + 6,400) / 0.53
     - 29,210 um2
   * - Core area, divided by 0.95
     - 30,747 um2
   * - Height at 1.25:1, square root of (30,747 / 1.25)
     - 156.8 um
   * - Rows of 0.27 um, rounded to a multiple of 4
     - 580 rows, 156.60 um
   * - Width, 1.25 x 156.60 um
     - 195.75 um (3,625 sites)
   * - Keep-out, 725 sites by 145 rows
     - 39.15 x 39.15 um
   * - Utilization of the core less keep-out
     - 53.2%

A row count that is a multiple of 4 puts the width, the keep-out's width and
its height exactly on the site and row grid. The floorplan hook repeats these
steps on the scan netlist with its tap cells. The measured figures are
listed below beside the plan's, each with the flow run and stage it comes
from. Flow runs 4 and 5 use ``SBOX_COLUMNS`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Quantity
     - Plan
     - Measured
     - Source
   * - Synthesized cells
     -
     - 61,983
     - flow run 5, synthesis
   * - Flip-flops
     - about 7,200
     - 6,912 and the 4 asynchronous reset stages
     - flow run 5, synthesis
   * - Cell area
     - about 6,400 um2
     - 7,868 um2
     - flow run 5, scan netlist
   * - Cell area
     -
     - 7,671 um2
     - flow run 5, placement
   * - Core
     - 195.75 x 156.60 um
     - 205.20 x 164.16 um (3,800 sites by 608 rows)
     - flow run 5, floorplan
   * - Die
     -
     - 207.90 x 166.32 um (1.25:1)
     - flow run 5, floorplan
   * - Keep-out
     - 39.15 x 39.15 um
     - 41.04 x 41.04 um, (165.51, 1.08) to (206.55, 42.12) um on the die
     - flow run 5, floorplan
   * - Cells and taps
     -
     - 7,784 um2
     - flow run 5, placement
   * - Utilization of the core less keep-out
     - 53.2%
     - 52.7%, with 9,081 um2 of macros
     - flow run 5, placement
   * - Placed instances
     - about 50,000
     - 62,967 cells and taps, 11 macros
     - flow run 5, placement
   * - SLVT share
     - at most 28%
     - 6.9% of instances
     - flow run 5, placement

The first synthesis of the full RTL gave 62,171 cells and 6,881 flip-flops.
The block has about 63,000 placed instances against the plan's 50,000. The
difference lies in the 44 table S-boxes of the two engines at ``SBOX_COLUMNS`` = 16,
16 round S-boxes in each engine and 12 in the key-schedule lanes. The
engines alone synthesize to about 40,000 cells. Engine-level synthesis
gives the counts below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Engine
     - SBOX_COLUMNS = 16
     - SBOX_COLUMNS = 8
   * - Inverse engine
     - 18.0k cells
     - 15.2k cells
   * - Forward engine
     - 22.1k cells
     - 19.9k cells

``SBOX_COLUMNS`` = 8 would save about 5,000 cells, but it doubles the unit
interval to 8,256 cycles, which misses the 4,200-cycle target, so the block
is built at 16. The 62,967 instances stay well under the sign-off ceiling of
80,000 cells, and the utilization stays at the planned 53% because the core
is sized from the measured cell area.

The RTL is frozen at commit ``1e96be7``, the last commit that changed
``rtl/``. Later RTL changes need a reason from a report, a review or a
failing test.

Synthesis keeps every register of the RTL as written. State machines keep
their encoding, register arrays become flip-flops before the generic pass,
and equal flip-flops are not merged, so that sign-off's comparison with the
RTL finds a partner for each register. This adds 243 flip-flops and about
2% of cell area (flow run 13). The floorplan at 53% that goes with the
frozen RTL and these settings has a die of 209.25 x 167.40 um (35,028 um2)
and a core of 206.55 x 165.24 um, offset by 1.35 um and 1.08 um from the
die's lower left corner.

The macro area comes from the kit LEF and is exact. The SRAM Liberty views
are the kit's fakeram models, with a single typical table each, so every
macro timing and macro power figure in this document is an estimate that
rests on them.

11.2 Macro placement
--------------------

The macros follow the data flow from west to east. The native pin edge of
each kit macro is its west side. Each 128-bit slot is a low and a high
256x64 macro placed face to face, with the left macro mirrored (MY) so that
both pin edges face one channel of 12 um. The channel holds the slot's write
and read registers. Only R0 and MY are used, so that the M4 pins stay on
track. Macros lie flush with the core edge or at least 14 um from it, with
halos for taps. The placement is listed below in um, in core coordinates of
the plan's outline. On the measured core of flow run 5 the macros keep the
edges they are flush with, so the north row and the east band move with
the larger outline.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Macro
     - Place
     - Orientation and pin edge
   * - Input slot A
     - x 0 to 45.44, y 0 to 42.0
     - low MY at x 0, high R0 at x 28.72, channel x 16.72 to 28.72
   * - Input slot B
     - x 0 to 45.44, y 48.0 to 90.0
     - as slot A
   * - Tag table
     - x 14.0 to 22.36, y 114.6 to 156.6
     - MY, pins east, beside the header path
   * - Data-key macro
     - x 50.0 to 83.25, y 109.8 to 156.6
     - MY, pins east into a 12 um channel running south between the engines
   * - Tweak-key macro
     - x 95.25 to 128.5, y 109.8 to 156.6
     - MY, pins east into a 12 um channel above the forward engine
   * - Output slot A
     - x 150.31 to 195.75, y 39.15 to 81.15
     - low MY, high R0 flush east, channel x 167.03 to 179.03
   * - Output slot B
     - x 150.31 to 195.75, y 87.15 to 129.15
     - as slot A

The inverse engine sits between the input band and the centre (x 48 to 95).
The forward engine sits between the centre and the output band (x 95 to
150). The block FIFO and unit control lie on the boundary between them, and
the next-unit key registers in the data-key channel. Output slot A sits on
the keep-out. The fabric logic, the tag unit and the purge port take the
north-west corner around the tag table.

The macros obstruct M1 to M4 only, so signals and straps on M5 to M7 pass
over them.

11.3 Pins
---------

The pins are placed by edge and interface, on the platform's pin layers.
The west and east pins are on M4 and the north and south pins on M5. The pin
placer takes each group's span from the floorplan script and packs the
pins inside it, so a group can fill only part of its span. The spans on the
final database of flow run 14 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 10 28

   * - Edge
     - Interface
     - Layer
     - Pins
     - Span (um)
   * - west
     - read stream (``rd_axis_``)
     - M4
     - 131
     - y 27.28 to 96.11
   * - east
     - program stream (``pg_axis_``)
     - M4
     - 131
     - y 44.46 to 56.94
   * - north
     - AHB-Lite (``ahb_``)
     - M5
     - 86
     - x 18.35 to 50.22
   * - north
     - ``clk_fabric``, ``rst_fabric_n``
     - M5
     - 2
     - x 50.32 to 50.41
   * - north
     - purge request and done (``purge_``)
     - M5
     - 20
     - x 58.67 to 60.49
   * - north
     - ``clk_core``, ``rst_core_n``
     - M5
     - 2
     - x 100.52 to 108.78
   * - north
     - key port (``key_``)
     - M5
     - 74
     - x 108.88 to 145.74
   * - south
     - scan (``scan_``)
     - M5
     - 17
     - x 2.03 to 160.24
   * - all
     - total
     -
     - 463
     -

Each stream's pins face its buffer band, so its port registers sit near the
pins. The program stream's pins lie just above the keep-out. The key port
lies over the data-key channel, where the key staging register sits. The
scan pins stay west of the keep-out.

11.4 Channels and hold buffer room
----------------------------------

The channel of a buffer pair is 12 x 42 um, 504 um2 of rows. It holds the
slot's 128-bit write register and 128-bit read register, 93 um2 as scan
flip-flops. The macro clocks lead these registers (section 11.6), so few
hold buffers are needed on the macro inputs. Even three ``HB1xp67_ASAP7_75t_L`` cells
(0.058 um2) on each of the pair's 148 macro inputs would take only 26 um2,
which fills the channel to 24%.

The channel of a key macro is 12 x 46.8 um, 562 um2 of rows. The macro has
264 inputs (256 write data bits, 6 address bits, the write enable and the
chip enable). Even five hold buffers on each, 1,320 cells, take 77 um2, or
14% of the channel. The channel offers about 770 vertical tracks on M3, M5
and M7, and about 700 after the straps, for the macro's 521 signal pins.

A global-route probe on the placement of flow run 5 found no overflow on
any layer and none at the macro pin edges.

11.5 Power grid
---------------

The grid uses M1 and M2 followpins on every row, vertical straps on M5 and
M7, horizontal straps on M6 and M8, and vertical straps on M9. M8 and M9 are
the chip's power layers and carry the block's supply pins. Signals and
clocks stay on M2 to M7. The keep-out has no rows, so no followpins and no
vias below M4 are drawn there. Straps from M5 upward may cross it.

The supply pins of each macro are horizontal M4 stripes across its whole
width. The M5 straps that cross a macro connect to every stripe they meet,
which feeds the macros from above without a ring.

The static drop must stay within 3% of the slow corner's 0.63 V supply,
18.9 mV, on each rail. The macro powers are listed below. They are estimates
from the kit's typical-only fakeram models.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x64``
     - 8
     - 3.0 mW
     - 24.0 mW
   * - ``fakeram7_64x256``
     - 2
     - 1.5 mW
     - 3.0 mW
   * - ``fakeram7_256x32``
     - 1
     - 2.0 mW
     - 2.0 mW
   * - Total
     - 11
     -
     - 29.0 mW

The macros draw 46 mA at 0.63 V, of which 19 mA fall in each buffer band of
about 46 x 90 um. The cells' power comes from the activity of the workload
run. The bands are the worst places on the grid, and the strap pitch over
them is set by the drop analysis of the first routed database.

11.6 Clock tree and threshold voltages
--------------------------------------

The core clock enters at the north centre. The project's clock hooks build
the tree with LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``, with a
``BUFx12f`` root) against the parasitics of M5, and global routing keeps its
nets on M5 to M7. The tree builder also uses the root buffer along the
upper levels of its H-tree. With a ``BUFx24`` root, as up to release 1.1,
the spares' placement moved one level's rounded segment from 10 to 8 um
and the tree took 110 ``BUFx24`` instead of 46 and 0.44 mW more (flow run
20). The tree builder gives the ten clock gates a short tree
of their own and the registers a six-level tree, and balances the gated
engine subtrees by level against the free one. The fabric clock enters at
the north-west with the AHB pins and drives only the fabric logic.

The eleven macro clock pins are taken off their nets before the tree is
built, so the tree builder does not put them on a tree of their own, and
are joined to the register tree after it. Each macro gets a ``BUFx12f``
tap buffer at a net of the register tree, which drives the wire towards the
macro, so the tree net sees a single small load however far away the macro
lies. The tap buffer feeds the buffer macro's own gate, which stands at the
macro's clock pin. The key and tag macros have no gate, and a second
``BUFx12f`` leaf buffer at their clock pin gives them a sharp edge.

The tap is chosen so that the macro is clocked ahead of the registers'
mean arrival. The lead is derived as follows.

* A fakeram input must be held 50 ps after the clock, and the hold
  uncertainty adds 10 ps. A register's clock-to-output at FF is about
  45 ps, so a macro clocked with its registers needs about 15 ps of extra
  delay, less what the data path gives, on each of its inputs at FF. The
  eleven macros have about 1,200 inputs.
* Before the tree, the paths into the macros have at least 227 ps of setup
  slack at SS, and the read paths out of them more than 200 ps (flow run 8).
* The lead is therefore 100 ps at SS, reduced where a macro's input setup
  slack is under 200 ps so that 100 ps of it is kept. At FF the tree's
  delays are about half those at SS, so the lead is about 50 ps there.

A first pass picks the tap from an estimate of the delay from the tap to
the macro. A second pass measures that delay and picks the tap again. The achieved arrivals and slews are recorded with the runs.

LVT is the primary threshold. SLVT is used only where slack requires it, at
most 28% of the instances. The placement of flow run 8 has no SLVT
instance.

11.7 Routing
------------

Signals are routed on M2 to M7 and clocks on M5 to M7. M8 and M9 carry
only the supply straps and pins. The global router's capacity is reduced
by 25% on every signal layer. After detailed routing, filler cells fill the
rows, and the GDS is merged from the kit's cell layouts. The fakeram macros
have no layout in the kit, so they are empty in the GDS.

11.8 Repair after routing
-------------------------

Two ECO stages on the routed database (``make eco``) repair what only the
extracted wires show and leave the rest of the layout as it is. The first
repairs slew and capacitance at both corners. The global route's wire
estimate is short on a few long nets, so their extracted load after
detailed routing breaks the Liberty limits of the driver (320 ps of slew,
and 23.04 fF at the output of an ``AOI21x1``). It then repairs setup at
both corners where the worst slack is below 5 ps, because the detailed route
can also cost a wide net more delay than the global route estimated. On flow
run 22 a BUFx10 with 102 loads on the key port's staging path lost about
10 ps that way, and the path missed by 5.3 ps. The second repairs hold at
FF to the margin of section 11.10 and must not take a path that it
buffers below its setup margin at SS. Each round of either stage runs the
following steps.

#. Parasitics are extracted with the kit's rules, as sign-off extracts
   them. The first stage reads them at both corners, the second at FF
   alone, with ``func.sdc`` sourced on the final tree so that the port
   budgets take the reference register that sign-off takes.
#. Fill cells are removed. In the first stage each driver that breaks a
   limit on the extracted wires gets a ``BUFx4f`` beside it, which drives
   the loads more than 20 um away, and ``repair_design`` then runs with
   margins of 3% on slew and capacitance, so that nets just under a limit
   are buffered too, since the final extraction can put them just over it.
   The first stage's setup rounds run ``repair_timing -setup`` with a
   margin of 5 ps instead. It resizes and buffers, but swaps no pins,
   clones no gates and removes no buffers.
   In the second stage ``repair_timing -hold`` buffers every endpoint
   below the margin. The stage stops the build instead when more than 40
   endpoints are below it.
#. The new and resized cells are legalised while every other cell is
   locked in place.
#. The wires of every net whose pins changed or moved are removed, and
   those nets are routed in a session of their own. It reads the design's
   DEF and holds every other net's wire as special wiring of the same
   shapes while the global router runs. The detailed router then keeps
   only the held pieces within 1 um of the changed nets' guides, and stops
   after its fifth iteration, before its first on stubborn tiles. A net that it leaves in a violation is routed
   again in the next pass, and so are a held net that it names and the
   held net behind a blockage that it could not keep. A violation with no
   held net to take up, such as spacing to supply wiring, gets one further
   pass whose router runs four iterations more, into its stubborn tiles,
   and a violation left after that stops the build. The new wires of the
   other nets are copied into the database.
#. The router's own checker looks at a box 1 um around each routed net, in
   a session of its own, against every wire of the design. A marker on a
   routed net is kept only when a fresh check of a box 1 um around it finds
   it again, because the checker also marks the edges of its own tiles,
   where it cuts a wire. The router does not check corner spacing against
   special wiring, so a routed net found in a violation with a held net is
   routed again in the next pass, alone. The held net keeps its wire, and
   its shapes at the marker become a blockage for that pass and the later
   ones, grown by the layer's corner spacing less its spacing, plus 1 nm.
   A wire that keeps spacing to the blockage then keeps the corner rule to
   the held shape. Only where the marker lies within twice the spacing of
   a pin of the held net, so that the two nets' pin accesses meet, is the
   held net taken up as well. The other nets keep their new wires. Six
   passes at most are allowed.
#. Fill cells are placed again, and the design is extracted once more.

The first stage repeats while a violation is left, three rounds at most,
and then runs its setup rounds while the worst setup slack is below 5 ps,
two at most. The second stage runs once.

The router's own incremental repair was not kept for these stages. Given
the whole routed database, the detailed router takes up every routed net
again, however few changed. That costs as much as the first detailed route
(32 minutes and 26 GB in flow run 14) and moves every wire, so a repair
of a few nets would become a new route of the whole block, with new
parasitics on every path that sign-off had seen. The held nets are
therefore special while the changed nets are routed, since the router
keeps special wiring as it is. On the clean rebuilds of release 1.0 the
scheme needed three passes (flow runs 13 and 14, 12 nets) and five (flow
run 12, 40 nets), within its limit of six. The hold stage's limit of 40
endpoints keeps its nets in the same range, two nets for each buffer.

Until release 1.1 the checker's step took up every held net that it found
in a violation with a routed net. In the slew stages of flow runs 16 and 17
(16 and 13 changed nets in the key channel) that did not converge, and the
passes routed 16, 33, 46 and 48 nets (run 16) and 15, 22 and 28 (run 17).
Each of the 26 violations of run 16's first pass was a corner spacing on
M2 or M3 against a held net, with the corners 18.0 to 19.7 nm apart
against the rule's 20 nm. The router had passed every one of them, and
each was found again in a fresh box on the database rebuilt from the
pass's DEF and new wires. A held net taken up was routed beside special
wiring in its turn, so it brought in corners of its own, and a pair could
come back with its roles swapped (``net6852`` with
``eco_far_net_610752`` in passes 1 and 3). The blockage
mends the corner where it was found, and the routed net's new wire
differs from the old one only around its blockages, so the set of nets
shrinks from pass to pass. In the slew stage of flow run 20, whose held-net
routing had taken 4, 10, 11, 16, 17 and 29 nets in six passes and stopped
the build, the scheme above routed 4, 6 and 1 nets and was clean after
three passes (run 20b). Holding every wire of the block, a session that
routed the tie nets of 42 spare groups spread over the die passed 10 GB,
hence the pieces near the guides only. With violations left at new pins
under held wires, the router's first iteration on stubborn tiles grew the
session from 7.6 GB to 17.4 GB, hence the limit on its iterations.

The hold stage also times setup at SS on the same database and
parasitics, once before the repair and once after the last extraction. A
session of SS alone does this, with ``func.sdc`` sourced on the final tree
and ``scan_en`` free as in the FF session. ``repair_timing -hold`` weighs
setup only at the corners of its own session, and at FF the worst setup
slack is about 150 ps, so it refuses no buffer for setup. A session of
both corners was not used, because the port budgets take the register
nearest the mean clock arrival, and with two corners the sign-off tool's
helper picks one register for both while sign-off picks one at each
corner. On the database of flow run 18 that moved the FF hold of the path
from ``scan_in[4]`` by 0.06 ps and its SS setup by 0.55 ps. The SS
session alone reads +13.39 ps of worst setup slack after the repair, as
sign-off did.

The endpoints behind a repair are those in the fan-out of each new or
resized cell and of every other load of the net that the cell was put on,
since that net's driver sees a new load. A repair is refused when one of
them ends below the setup margin at SS with less slack than before. The
stage then stops the build and lists the endpoints behind the new cells
with their hold at FF and their setup at SS, before and after. The buffer
is not taken out again, because its endpoint would then fail hold at
sign-off, so a refused repair needs another fix of the path. With the
hold margin raised to 10 ps and the setup margin to 500 ps, the stage must
refuse its repair and stop the build. On run 23 it buffered 29 endpoints
there and refused 18 of the 238 endpoints behind them. The hold margin is
raised because run 23 meets 6 ps after its slew rounds, which leaves the
stage nothing to repair at its own margin.

The setup margin (``ECO_HOLD_SETUP_MARGIN``) is 5 ps, the margin that the
flow keeps over its setup estimates. The check needs none for its own
accuracy, since it times the final wires as sign-off times them. No setup
repair follows the hold stage, however, and the margin keeps it from
leaving a path with less slack than the flow leaves. The stage was run
again on the database of flow run 18 and wrote a database equal to the
run's own byte for byte. Its two buffers added 10.1 and 12.5 ps of hold
slack at FF and took 21.2 and 24.0 ps of setup slack at SS, so an endpoint
needs about 30 ps of setup slack at SS to take one. The buffered endpoints
are listed below. A third endpoint behind the changed nets kept +112.12
ps.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Endpoint (scan input)
     - Hold at FF before
     - Hold at FF after
     - Setup at SS before
     - Setup at SS after
   * - ``u_tx.pg_axis_tdata[122]``, from ``scan_in[4]``
     - +5.38 ps
     - +15.46 ps
     - +455.21 ps
     - +434.00 ps
   * - ``u_tx.skid_entry[1][126]``, from ``u_tx.skid_entry[2][126]``
     - +5.47 ps
     - +17.94 ps
     - +777.00 ps
     - +753.05 ps

The scheme leaves some things unchecked, and sign-off judges them on the
whole database. The checker looks only 1 um around each routed net, so a
violation farther from a changed net is not seen by the ECO. The hold
stage's setup check times the functional mode at SS alone, and leaves the
shift mode (+4.66 ns of setup slack in run 18) and the TT corner to
sign-off. A new wire can also couple to an endpoint's
path outside the fan-out of the changed nets. Every endpoint is timed and
the design's worst slack is reported, but only the endpoints behind a
repair can stop the build.

The stages' database is the ``eco`` variant of the flow, whose final
report and GDS are made by the stock steps. Sign-off reads that database,
and its ``[frozen]`` table holds the logic, ports, pins, pin order,
outline and clock tree to the routed database before the ECO.

11.9 Hand-off views
-------------------

``make handoff`` writes the views of the finished block from the ECO's
database into one folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``rkm_mover.gds``
     - layout, the ECO's merged GDS
   * - ``rkm_mover.lef``
     - abstract with obstructions over the die on M1 to M7, open on M1
       to M3 over the keep-out and the die margin below it
   * - ``rkm_mover_ss.lib``, ``rkm_mover_ff.lib``
     - late timing model at SS and at FF, functional mode, with the latest
       clock-to-output arrivals, for setup
   * - ``rkm_mover_ss_early.lib``, ``rkm_mover_ff_early.lib``
     - early timing model at SS and at FF, functional mode, with the
       earliest clock-to-output arrivals, for hold
   * - ``rkm_mover.v``
     - final netlist
   * - ``rkm_mover.spef``
     - extracted parasitics
   * - ``rkm_mover_func.sdc``, ``rkm_mover_shift.sdc``
     - constraints of each mode in resolved form

The mode constraints place the port budgets against the mean clock
arrival with a helper of the sign-off tool. Each mode is therefore read
once at SS on the final database with its parasitics, with the test enable
held as sign-off holds it, and written back out. The written constraints
name a register clock pin as the reference of each port delay and need no
helper. The Liberty views of a corner are written in a session of their
own, from the resolved functional constraints without their driving cells
and with no load on the outputs. A driving cell would add the clock port's
delay to every arc, and the model's output tables add the top's load to
the block's own net, so the specified 10 fF would be counted twice.

The write of the timing model times the block without the derates and
the clock uncertainty. Its setup and hold values are the worst over the
registers that a port reaches, and its clock-to-output tables give the
latest arrival after the clock edge against the load on the pin. Those
tables add the load to the output buffer as a lumped load and leave out
the wire from the buffer to the pin, through which the block sees the
top's load. The model takes a table's points from the cell that drives the
output, so they run from 2.88 to 92.16 fF for most outputs and from 23.04
to 737.28 fF for an output behind a stronger buffer. The same session therefore times each output again on the
SPEF, with no load and with the six further loads of the output's own
tables on the port, and reads the SPEF again for each set of loads, since the timer keeps each net's
reduced parasitics with the load they were reduced for. At each load it
takes both the latest and the earliest arrival after each clock edge and
the slew of each at the port. The late view is the model with its output
tables written anew from the latest arrivals at the pin's own capacitance
plus each load, and the early view is the same model with the earliest.
The two views hold the same arcs and the model's own setup and hold
values, because a timer pairs the two files by their arcs and takes setup
checks from the late view and hold checks from the early one.

``make handoff-check`` reads the views back in fresh sessions. It checks
that the LEF macro and the GDS top cell have the same name and that the
LEF pins are the netlist's ports, links the netlist against the kit's and
the macros' Liberty, requires parasitics on every driver with a load, and
reads each mode's constraints without a warning. At SS and at FF it then
times the netlist with its parasitics and the functional constraints,
without derates and driving cells as the model was written, and compares
every arc of both Liberty views with that figure, the late view's outputs
with the latest arrivals and slews and the early view's with the earliest.
Clock-to-output and the slew at an output are taken from the tables at the
specified load plus the pin's own capacitance. Every arc must agree within
1 ps, early or late. The model as written, before its outputs are timed
again, was up to 6.9 ps early at SS and 8.0 ps at FF on the release 1.0
databases (flow run 15).

The check then times the ports in a chip context, a wrapper around one
instance of the block under the resolved functional constraints with
their driving cells and loads, with each port delay written against the
clock at the port. The ports are timed on the netlist and again with the
two views read with ``read_liberty -max`` and ``-min``, without derates
and with the constraints' derates. An output's hold slack from the views
may exceed the netlist's by no more than the arcs' 1 ps. An input's may
exceed it by no more than the input's hold margin, which the check derives
in the same run from the block's flat timing on the input's worst hold
path. The margin is the delay that the clock driver's slow edge adds in
the block's tree, plus the extra delay that the views give the input's
driver by lumping the pin's capacitance on it, plus the derates' share of
the clock latency inside the block to the capture register and of the data
delay from the pin to it, each taken past the first pin inside the block
(Arrowwood-RKM integration notes, section 2). The driver's delay into the
lumped load is timed in a session of the views alone. For views that pass, the check writes the margins of
each corner beside the views (``rkm_mover_ss_hold_margins.txt``,
``rkm_mover_ff_hold_margins.txt``), and it times the views once more with
each clock's largest margin added to the hold uncertainty of the
instance's clock pin, as the chip applies it, where no input may come out
above the netlist. The integration notes also list the measured
differences of both checks (section 2.1).

The abstract's obstructions are written over the whole die and then cut.
M1 to M3 are opened over the keep-out and the die margin south of it, so
the chip can place the monitor and wire it out of the south edge. M8 and
M9 carry only the supply pins and get no obstruction, so the chip grid can
run over the block. The floorplan check holds that open area free of M1 to
M3 shapes.

Bad copies of the views are made from the good ones at each check. A
truncated SPEF, a port renamed in the netlist or in the LEF, a renamed LEF
macro, a constraint that names a missing port, a setup arc moved by
10 ps, a late clock-to-output arc 2 ps early, an early clock-to-output arc
2 ps late, an output slew 2 ps fast, the late view in place of the early
one and a hold arc 5 ps small in the early view at FF must each make the
check fail.

11.10 Hold margins
------------------

Hold is repaired three times. After the tree it is repaired on the
placement estimate, after global routing on the global route's estimate,
and after detailed routing on the extracted design at FF (section 11.8).
The first two repairs keep a margin over the estimate so that the third
has tens of endpoints to mend, not hundreds. The margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Endpoints
     - Margin
     - Repaired by
   * - Scan links, QN to the next flip-flop's SI
     - 10 ps
     - the tree step
   * - Every other endpoint
     - 15 ps
     - the tree step and global routing
   * - Every endpoint, extracted at FF (M)
     - 6 ps
     - the ECO, at most 40 endpoints

M follows from the sign-off target, a worst hold slack of at least 5 ps at
FF in both modes and no more than 1 ps below M. The margins of the
estimates follow from how far the extracted slack of an endpoint falls
below its estimate, which was measured on the tree step's database and
the final database of flow run 15 (``make hold-estimate``) for each class
of endpoint. The figures are listed below, extracted minus estimate, over
the endpoints that a hold buffer serves.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Class
     - 5th percentile
     - Mean
     - Least
     - Estimate
   * - Port paths
     - -3.2 ps
     - +0.5 ps
     - -11.3 ps
     - even, wide spread
   * - Macro inputs
     - +0.6 ps
     - +4.9 ps
     - -4.6 ps
     - pessimistic
   * - Functional paths
     - -2.0 ps
     - +0.9 ps
     - -4.9 ps
     - pessimistic
   * - Scan links, chains stitched by place
     - -2.5 ps
     - +0.4 ps
     - -10.7 ps
     - even, wide spread
   * - Scan links, chains by clock leaf
     - -1.9 ps
     - +1.7 ps
     - -4.1 ps
     - pessimistic

The last row comes from flow run 16, whose chains are ordered by clock
leaf and whose scan links were repaired to 5 ps. Port paths keep 15 ps, since the estimate of a port register's
clock arrival can be more than 11 ps early. Macro inputs and functional
paths keep it too, although their estimate is pessimistic. On chains
stitched by place a link joins two leaves of the tree, whose estimated
arrivals can each be off by several ps, so release 1.0 gave scan links the
same 15 ps. On chains ordered by clock leaf (section 9) a link's launch and
capture share the leaf's whole clock path. Over all 7,143 links of run 16
the extracted slack lies within 1.22 ps below the estimate for 95% of
them and within 4.1 ps for 99%, and the repaired links came out 1.7 ps
better on average. Their margin is therefore M plus 4 ps, 10 ps. The
forecast of ``make hold-estimate`` on run 16 then leaves two scan links and
one port path below 6 ps after routing.

A scan link within one leaf has a clock-to-output of about 29 ps at FF
against a hold time of about 5 ps and an uncertainty of 10 ps, so it meets
a 10 ps margin without a buffer, and about 80% of the links meet 15 ps as
well. At 15 ps the other 20% would take about 1,400 buffers, which is why
the scan margin was set apart from the rest.

In the closure run of release 1.1 (flow run 18) the hold stage found two
endpoints below 6 ps, the worst at +5.38 ps, and buffered them. Sign-off
then read +6.6 ps at FF in both modes, on the scan link from
``u_keys.next_destination_data_key[190]`` to ``u_forward.unit_key_q[79]``,
which the functional mode times as well. The tree carries 1,525 hold
buffers (111 um2), of which 363 are on scan links, against 4,418 (322 um2)
and 3,106 in release 1.0.

11.11 Spare cells
-----------------

Spare cells let a logic fix found after the base layers are made go into
the block by a change of metal and vias alone. They stand in groups near
the logic, every input is tied low, every output is open, and no spare
takes part in the function, the scan chains or the timing.

Each group holds the cells listed below. They cover the functions that
the final netlist uses most and that a small fix needs. The kit library
has no multiplexer cell, so the group's ``AO22x1`` and an inverter make a
two-input multiplexer. The counts in the last column are those of the
final netlist of flow run 18.

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 14 36

   * - Function
     - Cell
     - Per group
     - Area (um2)
     - Use in the design
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.117
     - 3,394 inverters
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4f_ASAP7_75t_L``
     - 1 + 1
     - 0.190
     - 6,213 buffers, clock and hold buffers included
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.175
     - 5,802
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.175
     - 1,777
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - 0.087
     - 8,102, the most used gate
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - 0.102
     - 4,731, and 5,067 ``OA211x2``
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.131
     - 503, and the multiplexer
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.160
     - 562
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 0.160
     - 2,022
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 0.729
     - 7,152, the block's scan flip-flop
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.044
     - holds every input of the group low
   * - Total
     -
     - 16
     - 2.070
     -

A spare is named ``spare_g<group>_<function>_<n>``, for example
``spare_g012_nand2_2``, and its group's tie net ``spare_g<group>_tie``. A
constant 1 for a fix comes from a spare inverter on the tie net.

The groups are placed after global placement by ``flow/spare_insert.tcl``,
so that the core, which is sized at the floorplan, does not see them. The
core is cut into 13 by 10 tiles of 15.89 x 16.52 um. A tile gets one group
for every 100 um2 of cells that global placement put in it, and at least
one if it holds 20 um2 or more. Several groups of one tile stand at the
centres of area of strips of equal cell area from west to east, so the
groups follow the engines, the key path, the stream ports by their buffer
macros and the fabric registers around the tag table. Each group takes
the free spot nearest to its centre on two rows, outside these zones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Zone
     - Extent
   * - Keep-out
     - the hard placement blockage of section 11.1
   * - Macro halo
     - every macro grown by 3 um
   * - Channel
     - 12 um in front of each macro's pin edge over the macro's height,
       the rows of the channel registers and hold buffers of section 11.4

Where the logic of a tile lies in a zone, as in the data-key channel, its
group goes to the nearest free spot. If that spot lies more than one tile
from the logic and another group already stands within one tile of it,
the tile gets no group of its own, so that groups do not pile up at a
channel's mouth. A free spot lies on sites clear of the taps and endcaps,
and the spares are placed there FIRM, so that detailed placement
legalizes the design's own cells around them and no later legalization
moves them.

The placement has 86 groups, 1,376 cells of 178.1 um2. That is 2.3% of
the cell area without the spares at placement (7,804.6 um2), and it
raises the utilization of section 11.1 from 52.5% to 53.1%. The share is
bounded by the outline, which stays as released, and by the utilization
band of 53% within 1 point. At 52.5% the band leaves about 490 um2, or 6%
of the cell area. About 2% covers a fix of a few hundred gates spread over
the die or several small fixes, keeps the utilization in the middle of the
band, and leaves the rest for placement to vary. Legalization with the
spares moved the design's own cells by 13,904 um in total and 0.2 um on
average, against 13,538 um and 0.2 um without them (flow run 18), and the
legalized wire length rose by 0.2%. A global route of the placement
overflows nowhere, as without the spares.

The largest distance from a standard cell to the nearest spare of each
function is listed below, between cell centres and in the Manhattan
metric, on the placed database. The cells of a group stand up to 5 um
apart, so the figure differs a little between functions. The cells inside
the zones, above all the key registers in the data-key channel and the
registers in the buffer channels, lie farthest, because no spare may
stand there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells, by centre
     - Cells
     - Largest, any function
     - Smallest of the functions' largest
   * - Outside the zones
     - 47,118
     - 32.1 um (``ao21``)
     - 29.5 um (``tielo``)
   * - In a macro halo or channel
     - 12,228
     - 52.1 um (``inv``)
     - 51.0 um (``xnor2``)

The tree step and the repairs after placement add buffers where placement
put little logic. On the routed database of flow run 20 the hold buffers
of the scan inputs along the south edge lie up to 44.8 um from a spare,
the farthest cells outside the zones. The measurement therefore holds
the final database to 50 um outside the zones and 55 um inside them.

The spare flip-flops have no reset pin, as no scan flip-flop of the kit
has one. Their clock pins are tied with their other inputs. A flip-flop
on a clock leaf would add 172 sinks to the tree and clock each one at
1.1 GHz for nothing. The design's flip-flops draw 1.36 uW each of internal
power at TT in the workload (sign-off's power report of flow run 18), so
the spares would draw about 0.23 mW with their share of the tree, more
than the 0.10 mW that release 1.1 left under its workload power. The cost
of a tied clock is that each spare flip-flop is an unclocked register.
``check_setup`` lists its clock pin, and the placement check accepts an
unclocked pin only where it is the clock of a spare flip-flop on its own
group's tie net. An ECO that takes a spare flip-flop over connects its
clock pin to the nearest leaf net of the tree, which adds one sink of
about 0.6 fF to that leaf, and its data input through a spare gate of the
group (a ``NAND2x1`` and an inverter as an AND) to the nearest net of its
domain's synchronized reset, since the design's resets act on the data
input. The flip-flop then stays out of the scan chains, because relinking
a chain would reverse the bits after it.

The spare gates, the ties and the tie nets are dont_touch, so that timing
repair and buffering pass over them. The flip-flops are left free, since
a dont_touch flip-flop stops the clock tree builder (ODB-0370). They have
no timing path, so no repair resizes or moves them, and the measurement
below holds each one to its place and master.

The spares' own power is leakage alone. At the design's own average
leakage of these cells in sign-off's power report of flow run 18, a group
leaks about 17 nW at TT and 86 groups about 1.5 uW. The budget for all
spares is 10 uW, and sign-off's power report gives the figure per
instance.

``make spare-check`` measures the spares on the final database against
this plan: count and area by function, every group complete, the share of
the cell area between 1.5% and 3.0%, the largest distance to each function
at most 50 um from a cell outside the zones and 55 um from one inside,
each spare in its placed position with its master and FIRM, none in a
zone, every input on its group's tie net, every output open, and no spare
in a scan chain. It is run on 16 bad copies and 3 bad inputs, among them a
spare removed, moved into the keep-out, with an output connected and in a
scan chain, and must fail on each of them on that rule alone.

==========================================
12 Budgets
==========================================

12.1 Timing budgets
-------------------

A register-to-register path in the core has 909 ps less 30 ps of setup
uncertainty and 10 ps of skew between a macro's leaf and its capturing
registers, which leaves 869 ps. The main paths are estimated below at the
slow corner with LVT cells, about 40 ps per gate level. The macro figures
come from the kit's typical table, so all of these are the plan's estimates.

.. list-table::
   :header-rows: 1
   :widths: 56 11 11 11 11

   * - Step
     - Tag read
     - Key macro
     - Buffer macro
     - Round stage 1
   * - Clock to output (macro or flip-flop)
     - 218
     - 218
     - 218
     - 50
   * - Route, or state select in the round
     - 60
     - 50
     - 30
     - 45
   * - Logic
     - 380
     -
     -
     - 662
   * - Setup
     - 27
     - 27
     - 27
     - 27
   * - Total (ps)
     - 685
     - 295
     - 275
     - 784
   * - Margin against 869 ps
     - 184
     - 574
     - 594
     - 85

The tag read path reads the entry at edge 1. Its slot fields each select one
of 64 data flags and 64 tweak flags (six levels, 300 ps), and the four
selected flags are combined (two levels, 80 ps). The 12-bit generation
compare takes four levels in parallel. The key macro path ends at the
next-unit key registers in the data-key channel, which hold the keys for
both engines. An engine copies them when it starts a unit, over at most
about 60 um between registers. Round stage 1 holds the state select, the
16-level S-box (640 ps) and the ShiftRows wiring (22 ps). The split point
between the stages may move once placed timing is read. Round stage 2 holds
MixColumns, or InvMixColumns in the inverse engine, and the key add, about
450 ps at most. A key-schedule step in one cycle would need about 912 ps
(the same S-box, the round constant and the four-word XOR chain), so it is
split after SubWord into stages of about 720 and 280 ps.

Placed timing of flow run 5, at the slow corner with ideal clocks, 5%
derates and the uncertainties of section 7, is listed below. Paths through
a macro rest on the typical-only fakeram tables and remain estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Clock
     - WNS
     - Source
   * - ``clk_core``
     - +33.2 ps
     - flow run 5, placement
   * - ``clk_fabric``
     - met
     - flow run 5, placement

12.2 Port budgets
-----------------

The budgets are input and output delays from the mean clock arrival at the
port registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output carries 10 fF. The time left inside the block is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Interface
     - Clock
     - Period
     - Budget
     - Left inside the block
   * - Read stream
     - ``clk_core``
     - 909 ps
     - 365 ps
     - 514 ps
   * - Program stream
     - ``clk_core``
     - 909 ps
     - 455 ps
     - 424 ps
   * - Key port, purge
     - ``clk_core``
     - 909 ps
     - 410 ps
     - 469 ps
   * - AHB-Lite
     - ``clk_fabric``
     - 2.5 ns
     - 1.25 ns
     - 1.175 ns
   * - Scan
     - test clock
     - 10 ns
     - 3.0 ns (30%)
     - 6.97 ns

Data inputs go straight into port registers, and control inputs pass a few
gates of handshake logic first. The program stream outputs come straight
from flip-flops, and the ready outputs and the AHB outputs from a few gates
after flip-flops. The smallest margin, 424 ps on the program stream, covers
a flip-flop, 25 um of wire and the output buffer. The scan budget is the
project's own test-interface assumption.

==========================================
13 Sign-off names
==========================================

The block is one level, configured in ``signoff/rkm_mover.toml``, which
includes the locked limits. The names below are fixed because the locked
limits use them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level and top module
     - ``rkm_mover``
   * - Clocks
     - ``clk_core``, ``clk_fabric``
   * - Resets
     - ``rst_core_n``, ``rst_fabric_n``
   * - Modes
     - ``func``, ``shift``
   * - Throughput figure
     - ``FIGURE unit_cycles N``, read as ``bench_unit_cycles``
   * - Sizing parameter
     - ``SBOX_COLUMNS``

The project's own scripts measure what the sign-off command does not. These
are utilization against the core less the keep-out, the keep-out itself, pin
sides, macro orientation, scan chains (with a shift simulation through every
chain), SLVT share, routing layers, skew and insertion delay, and the
absence of any 256x128 instance. A four-state simulation checks that no
control output is unknown after reset.

==========================================
14 Verification plan
==========================================

The top-level testbench is self-checking and is written from this
specification and the interface specification. Expected data comes from the
reference model, which implements AES-256 (FIPS 197) and XTS-AES-256 (IEEE
1619) with the block's byte order, and from its generated unit vectors. The
runs and what each covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Coverage
   * - ``workload``
     - sustained units with distinct key pairs and no back-pressure, every
       block checked against the model, ``FIGURE unit_cycles`` measured
       (4,128 expected), activity for the power analysis
   * - ``workload`` with seeds
     - random gaps on the read stream, random back-pressure on the program
       stream, random choice of units from the vector pool
   * - ``back_to_back``
     - two and three units back to back from idle, steady state, program
       stream stalled while both output slots are full, header to keys in at
       most 6 cycles, header held one cycle behind a table update, a header
       3,880 cycles after a unit so that the inverse engine waits for late
       tweaks
   * - ``drops``
     - generation mismatch at the start and at the end, slot without a key,
       cause priority, drop counters, unpins of units dropped at their start
       in unit order behind earlier closing checks, purge acknowledged on
       the right edge
   * - ``framing``
     - TLAST on the header, early, late and missing on beat 257,
       resynchronization discards, pin undo, ignored unpin, framing error
       bit, purge acknowledgement withheld until the bit is cleared
   * - ``pins``
     - counts at 0 and 255, sticky bits, a pin lookup and a closing check of
       one tag one edge apart in both orders with an AHB write at the same
       edge, pin repair, purge cancel, purge re-check only after a write of
       its entry, AHB access served while a purge waits
   * - ``keys``
     - key writes at edges 0 to 5 of a lookup that names the slot, with the
       slot first empty and then valid, a lookup between the data-key and
       tweak-key writes of a replacement, order and format errors, fourth
       beat held off during a lookup
   * - ``ahb``
     - every register and field, zero-wait and two-cycle ERROR responses,
       write-only and read-only registers, counter read against an increment
       in the same cycle, table access in each cycle of the sweep, access
       while the core is not ready
   * - ``reset_core``
     - core reset alone at 8 clk_core cycles in mid-traffic, from a random
       state and in each cycle of a register access, output stopped without
       TLAST, ports not ready until the sweep ends, enable cleared and
       core-reset bit set, no unit moved before the enable is set again,
       access in the first cycle after the reset
   * - ``reset_fabric``
     - fabric reset alone at 16 clk_fabric cycles in each cycle of a table
       write and a counter read, units in flight finished, control and
       status cleared, access in the first cycle after the reset
   * - ``reset_both``
     - both resets together at their minimum lengths from a random start
       state, sweep, status after the reset, first access

The flow runs below close the physical findings of the design review.

* The clock-tree runs record the slew and arrival at every macro clock pin
  against its channel registers, and the number of hold buffers (flow runs
  9 and 10).
* The global routes record the overflow, none in flow runs 9 and 10, and
  the demand along each macro pin edge from the route guides
  (``make congestion-report``).
* The utilization check on the first placed database must read 53% against
  the core less the keep-out. It reads 52.7% on flow run 5 (section 11.1).

One control mutant survives. It inverts the load condition of the fabric
response register in ``rkm_ahb_regs``, so the register keeps the value of
the cycle before the acknowledge is seen. The two values differ only when
the core's response changes within the last fabric cycle before the
synchronized acknowledge. The core loads a response only at the edge that
ends an access, so a second access would have to start after the fabric has
sampled the first acknowledge and end within about 5 ns. The core starts an
access only after it has lowered the acknowledge on a low request, and the
fabric holds its request high from its rise until it sees the acknowledge,
unless a fabric reset clears it or the core is not ready. The acknowledge
would therefore have to belong to an access whose request a fabric reset
withdrew, and that access would have to end in the last clk_core cycle
before the first request after the reset.

That request rises no earlier than the 23rd clk_fabric edge after the reset
input falls, at least 19 periods (47.5 ns) after the reset cleared the old
request. The old access would then take at least 50 clk_core cycles from
its start to its acknowledge, and section 8.3 counts at most 33. A core
reset cannot stand in for the fabric reset, because it clears the access,
and its internal reset of at least nine cycles and the sweep after it keep
the core from starting another one in time. No AHB-Lite master at the
specified clocks and reset lengths can therefore show the mutant, and it
stays a survivor. At a fabric period of 400 ns, outside the specification,
the design returns the swept entry and the mutant the old data.

A proof with SymbiYosys (``make prove-response``) confirms this for every
input sequence. It runs ``rkm_ahb_regs`` and a copy that carries the mutant,
made from the RTL when the proof starts, on the same inputs through the
block's two ``rkm_reset_sync`` instances, and requires equal
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` from the first
clk_fabric edge that samples the internal fabric reset. Every register
starts in any state, and the AHB inputs, the read data and the answer of the
core are free within the rules listed below. Each solver step is one instant
at which either clock or both rise.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Rule
   * - Clocks
     - a clk_fabric period holds two or three clk_core edges, and two
       consecutive periods hold five or six, which 2.5 ns and 909 ps give in
       any phase
   * - Resets
     - both inputs low at the start, a change between any two edges, a rise
       only after 8 clk_core or 16 clk_fabric edges have sampled the input
       low
   * - ``core_ready``
     - falls with the internal core reset, may rise from 16 clk_core edges
       after it (the sweep takes 256)
   * - Core answer
     - at any clk_core edge of an access, at the latest after its 13th
       clk_fabric edge, since the longest access of 33 clk_core cycles lasts
       30.0 ns
   * - AHB inputs, read data
     - free, which covers every AHB-Lite master

ABC's PDR engine proves the equality without a bound in about two minutes,
so no depth limits the result. The proof still holds with core answers as
late as the 17th clk_fabric edge and fails from the 18th, which leaves four
fabric cycles above the longest access. The same run must fail on two bad
inputs, and does. A copy that loads the response at ``CORE_DONE``, one
fabric cycle late, differs after the first core read. With core answers
allowed up to 24 clk_fabric edges, the surviving mutant returns the old data
of an access that a fabric reset cut, as described above.

The clock-domain crossing check of sign-off covers the synchronizers and
qualified crossings of section 7. The testbench's runs, coverage and mutants
are judged by the sign-off command. Figures that name a flow run are
measured. Every other figure in this specification is the plan's estimate,
and every macro timing and power figure rests on the kit's typical-only
fakeram models.
