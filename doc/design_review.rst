.. ----------------------------------------------------------------------
.. design_review.rst    Design review findings and their fixes
.. ----------------------------------------------------------------------

##########################################
Arrowwood-RKM design review
##########################################

==========================================
1 Findings
==========================================

The plan was worked through with concrete cases before any design work
began. Each fault below was shown with its failing case and fixed in the
plan. The rows R1 to R9 come from the first pass over the plan, and S1 to S5
from a second pass over the fixed plan. Every row names the testbench run or
flow run that must show the fix holds.

The findings, their severity, fix and covering run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one set of next-unit key registers, the second of two units sent
       back to back overwrote the keys of the first before the forward engine
       had copied them. The first unit left under the second unit's
       destination key, and its header was lost before its closing check.
     - high
     - A header is accepted only when an input slot is free and the next-unit
       key registers are empty. They are released when the forward engine
       starts the unit or when the unit is dropped at its start. Header and
       lookup results travel with the unit into its output slot.
     - back_to_back, workload
   * - R2
     - A pin lookup and an unpin of the same tag could read the entry one edge
       apart and write back in the other order. The pin count ended one too
       low or one too high, so a purge completed early or never.
     - high
     - Every entry update is a read and a write on consecutive edges that no
       other request splits. A header is not accepted at an edge where another
       update reads, so it waits at most one cycle.
     - pins
   * - R3
     - A missing TLAST made the receiver swallow the next header and its
       unpin. A count at 255 lost a pin, and an unpin at 0 wrapped to 255.
       None of these pin counts could be repaired without a reset.
     - high
     - The pin of a badly framed unit is undone. A count of 255 is never
       decremented, an unpin at 0 leaves 0, and both set a sticky status bit.
       AHB gains a pin-count repair command and a purge cancel. Units
       discarded during resynchronization are counted.
     - framing, pins
   * - R4
     - An AHB table write during the initialization sweep was zeroed later
       by the sweep, and a read returned stale macro contents. After a core
       reset alone, the surviving enable let units run against the zeroed
       table.
     - high
     - The sweep counts as part of the core reset, and table accesses before
       it ends get an ERROR response. A core reset clears the enable in the
       fabric domain and sets a sticky status bit.
     - ahb, reset_core
   * - R5
     - A fabric reset during a table write cleared the request's address and
       data while the core captured them, so a live entry was written at a
       wrong address. An access right after the reset could complete on the
       old acknowledge.
     - medium
     - The request's address, data and command registers have no reset. The
       fabric reset's minimum length covers the core's longest acknowledge
       round trip, including the wait for the table.
     - reset_fabric, ahb
   * - R6
     - The slot-valid flags were sampled at edge 2 while key writes up to
       edge 2 were said to be visible. A tweak key written at edge 2 was seen
       for a slot that already held a key, but not for an empty one.
     - medium
     - The lookup holds the key macros and slot-valid flags from edge 2 to
       edge 4. A key write that completes at or before edge 1 is seen, a
       later one is not.
     - keys
   * - R7
     - One ICGx1 gate drove the clock pins of two buffer macros. Its slew
       and late arrival at the macros would have needed about 7,000 hold
       buffers on the macro inputs.
     - high
     - Every buffer macro has its own gate of ICGx8DC drive. The gated macro
       clocks are balanced against the channel registers, and the ungated key
       and tag macros have their own strong leaf buffers.
     - first clock-tree run
   * - R8
     - The core was sized from a macro area of 8,883 um2 and too few
       flip-flops. With 9,081 um2 of macros and about 6,400 um2 of cells the
       first placement would have started at 58.7%, not 53%.
     - medium
     - The first core estimate is 195.75 x 156.6 um with a 39.15 x 39.15 um
       keep-out, corrected from the first scan netlist before the floorplan
       is frozen.
     - utilization check on the first placed database
   * - R9
     - The north macro row left gaps of 2.6 to 7.3 um at the pin edges. The
       data-key channel had too few vertical tracks for its 521 pins and too
       little row area for its hold buffers. The input band broke the rule of
       flush or at least 14 um from the edge.
     - medium
     - The tag table moves to the north-west beside the header path. Each key
       macro's pin edge faces a 12 um channel, and the input band is flush
       with the south-west corner.
     - first global route
   * - S1
     - A unit dropped at its start wrote its unpin either never or ahead of
       the closing check of an earlier unit of the same tag. A purge was then
       never acknowledged, or acknowledged about 4,000 cycles early.
     - high
     - The dropped unit keeps its input slot and header and writes its unpin
       in unit order, after the closing checks of all earlier units.
     - drops
   * - S2
     - A lookup that fell between the data-key and tweak-key writes of a key
       replacement paired the new data key with the old tweak key. The unit
       was re-encrypted under a key pair that never existed.
     - high
     - A data-key write clears the slot's tweak flag. A tweak-key write is
       taken only while that flag is clear, so a slot is valid again only
       after both halves are new.
     - keys
   * - S3
     - A purge whose count stayed above zero re-read the table again and
       again at a priority above AHB. Repair and cancel could never reach the
       table, and the fabric reset length had no bound.
     - high
     - A waiting purge is checked again only after its entry is written or
       the framing error status is cleared.
     - pins
   * - S4
     - Undoing the pin of a badly framed unit let a later unpin of the same
       tag reach zero while another erase block of that tag was still in
       flight. The purge was acknowledged early.
     - high
     - After any framing error, purge acknowledgements are withheld until
       firmware has repaired the counts and cleared the framing error status.
     - framing
   * - S5
     - The asynchronous reset assertion reached the data inputs of
       synchronous-reset flip-flops at an untimed moment. Port handshake
       registers could go metastable.
     - medium
     - Two plain flip-flops after the reset synchronizer make the assertion
       synchronous as well. The minimum reset lengths include them.
     - reset_core, reset_both, crossings check

==========================================
2 Budgets rechecked
==========================================

The budgets below were recomputed in the same pass and hold without a
change. Their derivations are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Figure
     - Limit
   * - Tag read with generation compare and slot-valid check
     - about 685 ps
     - 869 ps
   * - Key macro to next-unit key registers
     - about 295 ps
     - 869 ps
   * - Buffer macro to channel register
     - about 275 ps
     - 869 ps
   * - Round stage 1 with a 16-level S-box
     - about 784 ps
     - 869 ps
   * - Cycles per data unit (129 pair slots of 32 cycles)
     - 4,128
     - 4,200
   * - Header to both slots' keys registered
     - 5 cycles, 6 behind a table update
     - 6 cycles

The key-schedule step with the same S-box needs about 912 ps and does not
fit one cycle, so it is registered over two cycles.
