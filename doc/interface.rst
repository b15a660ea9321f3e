.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour of rkm_mover
.. ----------------------------------------------------------------------

##########################################
Arrowwood-RKM interface specification
##########################################

==========================================
1 Overview
==========================================

``rkm_mover`` receives data units on the read stream, re-encrypts them from
the keys of their source slot to the keys of their destination slot and
sends them on the program stream. A key manager writes the keys of 64 slots
over the key port. A purge requester asks, tag by tag, to be told when no
erase block of that tag is in flight any more. Firmware maps tags to slots
and generations through the tag table and reads status and counters over
AHB-Lite. The design and its data flow are described in the Arrowwood-RKM
rekey mover specification.

The streams, the key port and the purge ports are in the core domain
(``clk_core``). The AHB-Lite slave and two registers are in the fabric
domain (``clk_fabric``). The streams, the key port and the purge ports use
valid/ready handshakes, and a transfer takes place at a rising clock edge at
which both valid and ready are high. The block's own valid outputs stay high,
with their data stable, until the transfer is taken, except at a core reset.
The block places no such rule on its inputs. The rules of AXI4-Stream (AMBA
AXI4-Stream Protocol Specification) and AHB-Lite (AMBA 3 AHB-Lite Protocol
Specification) apply where this document says nothing else.

==========================================
2 Ports
==========================================

2.1 Parameter
-------------

The block has one parameter.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Name
     - Default
     - Meaning
   * - ``SBOX_COLUMNS``
     - 16
     - S-box columns per engine pass, 16 or 8. At 8 every engine cycle count
       doubles and the unit interval is 8,256 cycles instead of 4,128.

2.2 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 8 ``clk_core`` cycles
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     - fabric reset, active low, at least 16 ``clk_fabric`` cycles

2.3 Read stream
---------------

The read stream is an AXI4-Stream slave on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rd_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - beat valid
   * - ``rd_axis_tready``
     - out
     - 1
     - ``clk_core``
     - beat accepted at the edge where both are high
   * - ``rd_axis_tdata``
     - in
     - 128
     - ``clk_core``
     - header beat or ciphertext block
   * - ``rd_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a unit, beat 257

2.4 Program stream
------------------

The program stream is an AXI4-Stream master on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pg_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - beat valid
   * - ``pg_axis_tready``
     - in
     - 1
     - ``clk_core``
     - beat taken by the program path
   * - ``pg_axis_tdata``
     - out
     - 128
     - ``clk_core``
     - header beat or re-encrypted block, undefined while
       ``pg_axis_tvalid`` is low
   * - ``pg_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a unit, beat 257

2.5 Key port
------------

The key port is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``key_valid``
     - in
     - 1
     - ``clk_core``
     - key beat valid
   * - ``key_ready``
     - out
     - 1
     - ``clk_core``
     - key beat accepted at the edge where both are high
   * - ``key_data``
     - in
     - 64
     - ``clk_core``
     - eight key bytes (section 3.3)
   * - ``key_slot``
     - in
     - 6
     - ``clk_core``
     - key slot, taken from the fourth beat only
   * - ``key_kind``
     - in
     - 1
     - ``clk_core``
     - 0 data key (XTS Key1), 1 tweak key (XTS Key2), taken from the fourth
       beat only
   * - ``key_last``
     - in
     - 1
     - ``clk_core``
     - last beat of a key write, set on the fourth beat and on no other

2.6 Purge ports
---------------

The purge request and the purge acknowledgement are on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``purge_valid``
     - in
     - 1
     - ``clk_core``
     - purge request valid
   * - ``purge_ready``
     - out
     - 1
     - ``clk_core``
     - purge request accepted at the edge where both are high
   * - ``purge_tag``
     - in
     - 8
     - ``clk_core``
     - tag to purge
   * - ``purge_done_valid``
     - out
     - 1
     - ``clk_core``
     - the outstanding purge is complete
   * - ``purge_done_ready``
     - in
     - 1
     - ``clk_core``
     - acknowledgement taken at the edge where both are high
   * - ``purge_done_tag``
     - out
     - 8
     - ``clk_core``
     - tag of the completed purge, valid while ``purge_done_valid`` is high

2.7 AHB-Lite slave
------------------

The AHB-Lite slave is on the north-west edge. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not connected, and every NONSEQ or SEQ transfer is handled
on its own.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - byte address (section 8)
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - transfer type, IDLE and BUSY are ignored
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - transfer size, only word (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - 0 OKAY, 1 ERROR

2.8 Scan
--------

The scan ports are on the south edge. The chains are stitched after
synthesis. In the RTL ``scan_in`` is unused and ``scan_out`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - test clock
     - shift enable and test enable of every clock gate, low in function
   * - ``scan_in``
     - in
     - 8
     - test clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - chain outputs

==========================================
3 Data formats
==========================================

3.1 Data unit
-------------

A data unit is 257 beats. Beat 1 is the header, and beats 2 to 257 carry
blocks 0 to 255 of the 4 KiB unit. TLAST is set on beat 257 and on no other
beat. The header beat is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - lba
     - data unit number, the XTS tweak value
   * - 75:64
     - generation
     - compared with the entry at the start and at the end of the unit
   * - 83:76
     - tag
     - key tag, index into the tag table
   * - 84
     - pin
     - first unit of this tag from its erase block, pin count +1
   * - 85
     - unpin
     - last unit of this tag from its erase block, pin count -1
   * - 127:86
     - reserved
     - passed through unchanged

An output unit has the same framing. Its header beat is the input header
beat unchanged, reserved bits included, and its 256 data beats are the
re-encrypted blocks in the same order.

3.2 Byte order and XTS
----------------------

Byte j of an AES block, in the input and output byte arrays of FIPS 197
(section 3.3), is ``tdata[8j+7:8j]``. Byte j of a 256-bit key is
``key[8j+7:8j]``.

The cipher is XTS-AES-256 of IEEE 1619 with Key1 the data key and Key2 the
tweak key. Units are whole blocks, so ciphertext stealing never applies. The
tweak value is the lba zero-extended to 128 bits, with byte j equal to
``lba[8j+7:8j]`` for j below 8 and zero above. The tweak of block j and the
two passes are defined below, with xor as bitwise exclusive or.

* T(0) = AES-256-Enc(Key2, tweak value)
* T(j+1) = T(j) multiplied by alpha, which shifts the 128-bit little-endian
  value left by one bit and, if bit 127 was set, XORs 0x87 into byte 0
  (IEEE 1619, section 5.2)
* plaintext P(j) = AES-256-Dec(source Key1, C(j) xor Tsrc(j)) xor Tsrc(j)
* output C'(j) = AES-256-Enc(destination Key1, P(j) xor Tdst(j)) xor Tdst(j)

Tsrc uses the source tweak key and Tdst the destination tweak key, both with
the same lba. The passes are the block procedures of IEEE 1619, sections 5.3
and 5.4.

3.3 Key write
-------------

A key write is four beats on the key port. Beat n carries key bytes 8(n-1)
to 8(n-1)+7, with ``key_data[7:0]`` holding the lowest of them. Beat 1
carries bytes 0 to 7 and beat 4 bytes 24 to 31. ``key_last`` is set on beat
4, and ``key_slot`` and ``key_kind`` are taken from beat 4. Their values on
beats 1 to 3 are ignored.

3.4 Tag table entry
-------------------

A tag table entry is 32 bits, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - source slot
     - key slot that decrypts units of this tag
   * - 11:6
     - destination slot
     - key slot that encrypts them again
   * - 23:12
     - generation
     - expected generation of units of this tag
   * - 31:24
     - pin count
     - erase blocks of this tag in flight, held by the hardware

==========================================
4 Streams
==========================================

4.1 Read stream
---------------

A header beat is accepted when all of the following hold.

* The core is ready, which is after the reset and the table sweep.
* ``CTRL.enable`` is set and has crossed to the core.
* An input slot is free.
* The next-unit key registers are empty. The previous unit has started in
  the forward engine or has been dropped at its start, and the pin undo of a
  badly framed unit has been granted the table.
* No other table update makes its read at that edge.

The last condition holds a header for one cycle at most. A unit is decided
no earlier than six edges after its header, so headers are at least nine
cycles apart. The data beats of an accepted unit are accepted in every cycle
while the core is ready, so the read path never sees back-pressure inside a
unit.

A unit ends at the first beat with TLAST. Its framing is good when that beat
is beat 257. A unit with TLAST on beat 1 to 256 ends there and is badly
framed, and the beat after it is taken as the next header. A unit without
TLAST on beat 257 is badly framed too. The receiver then discards the beats
that follow, up to and including the next beat with TLAST, and counts one
resynchronization discard. The discarded beats are accepted with
``rd_axis_tready`` high. The beat after them is taken as the next header.

4.2 Program stream
------------------

Units leave in the order in which their headers were accepted, without the
units that were dropped. A unit is sent only after its closing check has
passed. Each unit is a header beat and 256 blocks with TLAST on beat 257.
The transmitter follows ``pg_axis_tready`` and keeps ``pg_axis_tvalid`` and
the data stable until the beat is taken. The one exception is a core reset,
which lowers ``pg_axis_tvalid`` at once and leaves an output unit without
its TLAST (section 10.1). The program path must discard such a unit.

With the program stream stalled the block takes three units: two fill the
output slots, and the third holds the next-unit key registers until an output
slot is free, so no further header is accepted. It never stalls inside a unit
on the read stream.

4.3 Throughput
--------------

With both streams free of back-pressure and units offered back to back, the
distance between the TLASTs of successive output units is 4,128 ``clk_core``
cycles (8,256 at ``SBOX_COLUMNS`` = 8). The last unit of a run, with no next
unit whose tweak slot falls between its pairs, follows 4,096 cycles (8,192)
after the unit before it. The header of a unit that is offered
while the next-unit key registers are full waits until the forward engine
starts the previous unit.

4.4 Drops
---------

A unit is dropped at its start or at its end. The causes, their effects and
their counters are listed below. The causes at the start are taken in the
order of the table, so a unit counts once, under its first cause. The cause
is fixed, and the counter incremented, once the unit's last beat has arrived
and its lookup has finished.

.. list-table::
   :header-rows: 1
   :widths: 17 23 30 20 10

   * - Cause
     - Found
     - Table
     - Slot
     - Counter
   * - framing error
     - at the beat with an early TLAST, or at beat 257 without TLAST
     - the pin is undone if the header carries one, the unpin is ignored
     - input slot freed at once
     - COUNT[2]
   * - generation mismatch at the start
     - at the lookup (edge 2)
     - the pin stays, the unpin is written in unit order
     - input slot and header kept until every earlier unit has made its
       closing check
     - COUNT[3]
   * - slot holding no key
     - at the lookup (edge 2)
     - as for a generation mismatch
     - as for a generation mismatch
     - COUNT[4]
   * - generation mismatch at the end
     - at the closing check
     - the unpin is written by the closing check
     - output slot freed
     - COUNT[5]

A slot holds no key unless both its data key and its tweak key are valid
(section 6.2). The lookup checks the source and the destination slot. A
framing error also sets ``CORE_STATUS`` bit 2, and so does a
resynchronization discard, which is counted in COUNT[6]. A unit that is
dropped at its start never reaches the engines.

4.5 Unit order
--------------

Closing checks, and the unpins of units dropped at their start, follow the
order of the headers. The closing check of a unit is made after its last
block is encrypted. A unit dropped at its start for its generation or a
missing key writes its unpin only after every earlier unit has made its
closing check, even when the earlier unit is still in the engines, and within
64 ``clk_core`` edges of the later of that check and its own decision. The pin
undo of a badly framed unit is not ordered with the other units.

==========================================
5 Tag table
==========================================

5.1 Entry operations
--------------------

The operations on an entry are listed below. An update is a read and a write
on consecutive edges that no other access splits. Fields that an operation
does not change are written back as read.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Operation
     - Read
     - Write
   * - Lookup
     - at edge 1, generation and both slots' flags checked
     - at edge 2, pin count +1, only if the header's pin flag is set
   * - Closing check
     - generation compared with the unit's header
     - pin count -1, only if the header's unpin flag is set
   * - Unpin of a unit dropped at its start
     - entry read
     - pin count -1, only if the header's unpin flag is set
   * - Pin undo
     - entry read
     - pin count -1
   * - Purge check
     - pin count compared with 0
     - none
   * - AHB ``TABLE[t]`` read
     - whole entry returned
     - none
   * - AHB ``TABLE[t]`` write
     - entry read
     - bits 23:0 from ``HWDATA``, pin count kept
   * - AHB ``PIN_REPAIR``
     - entry read
     - pin count set, bits 23:0 kept
   * - Sweep
     - none
     - zero, after every core reset

A pin undo is requested only for a badly framed unit whose header carries a
pin.

5.2 Pin counts
--------------

The pin count saturates at 255 and never falls below 0. A count of 255 is
held until a pin repair sets it, so a purge of that tag waits rather than
completing early. The rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Operation
     - Count before
     - Count after
     - Sticky bit set
   * - pin
     - 0 to 253
     - count + 1
     - none
   * - pin
     - 254 or 255
     - 255
     - bit 0, pin saturated
   * - unpin or undo
     - 0
     - 0
     - bit 1, unpin at zero
   * - unpin or undo
     - 1 to 254
     - count - 1
     - none
   * - unpin or undo
     - 255
     - 255
     - bit 0, pin saturated
   * - pin repair
     - any
     - ``HWDATA[15:8]``
     - none

5.3 Arbitration
---------------

The table takes one access per edge. A lookup reads at edge 1 and writes at
edge 2. Any other operation is granted at an edge g and reads at the first
edge after g at which no lookup reads or writes. That is g+1, or g+2 or g+3
when a header was accepted at edge g-1 or g. It writes, if it writes, at the
edge after its read, and the next grant comes with that edge at the
earliest. A header is held for one cycle when another operation reads at the
edge at which it would have been accepted. The other operations are granted
in this order of priority: closes (closing checks and unpins of units
dropped at their start, in unit order), pin undos, the purge check, AHB
accesses (``TABLE``, ``PIN_REPAIR``, ``PURGE_CANCEL``).

An AHB table access is granted within 29 ``clk_core`` cycles of reaching the
arbiter, whatever the read stream carries. A header is taken only after the
previous unit has been decided and, for a badly framed unit with a pin,
after its undo has been granted, so lookups and undos come at most once
every ten cycles each.

5.4 Initialization sweep
------------------------

After every core reset the tag unit writes zero to entries 0 to 255, one per
edge, at the 256 edges after the internal reset ends. Counted as in section
10.4, from the first ``clk_core`` edge that samples ``rst_core_n`` high,
these are edges 5 to 260. The core becomes ready at edge 260, which writes
entry 255, and takes its first transfer at edge 261. Nothing else reaches
the table during the sweep. Core ports are not ready and core AHB accesses end with
ERROR until it is done.

==========================================
6 Key port
==========================================

6.1 Key writes
--------------

A key write is four beats with ``key_last`` on the fourth (section 3.3). The
beats are shifted into a staging register as they are accepted. The write
completes at the edge after the fourth beat is accepted. At that edge both
the macro word and the slot's flags change, and ``COUNT[8]`` increments at
the next edge.

``key_ready`` is low while the core is not ready. It is also low for the
beat that would be the fourth of a write in the three cycles after a header
handshake, so that no key write completes on edges 2 to 4 of a lookup. The
first three beats of a write are never held. Beats discarded after a beat 4
without ``key_last`` (section 6.3) are never held. ``key_ready`` does not depend
on ``key_valid``, ``key_last``, ``key_slot`` or ``key_kind``.

6.2 Key pairs
-------------

Each slot has a data flag and a tweak flag. A slot holds a key when both are
set. The flags clear only at a core reset. The pair rules are as follows.

* A data-key write stores the key, sets the slot's data flag and clears its
  tweak flag at the same edge.
* A tweak-key write is taken only while the slot's tweak flag is clear. It
  stores the key and sets the flag.
* A tweak-key write to a slot whose tweak flag is set is discarded. It
  writes nothing, sets ``CORE_STATUS`` bit 3 and increments ``COUNT[9]``.
  The flag is checked at the edge after the fourth beat, which is the edge
  at which the write would complete. A discarded write changes neither the
  macro nor the flags at that edge. The status bit is set and the counter
  increments at the next edge, as for a completed write.

A key pair is therefore written data key first and tweak key second. Between
the two writes the slot holds no key, and a unit that names it is dropped at
its start. A tweak key written before its data key is lost when the data key
follows, and the slot holds no key until the tweak key is written again.

6.3 Malformed writes
--------------------

A write is malformed when ``key_last`` is set on beat 1, 2 or 3, or when
beat 4 arrives without ``key_last``. The error is detected at the beat that
shows it, and the write is discarded. It is reported one edge later, in
step with the pair-order check, so ``CORE_STATUS`` bit 4 is set and
``COUNT[9]`` increments at the second edge after that beat. An order error
and a format error are therefore never counted at the same edge. An early ``key_last`` ends the write, so the
next beat is beat 1 of a new write. After a beat 4 without ``key_last``
every further beat is discarded, up to and including the next beat with
``key_last``, and these beats are neither checked nor counted. A discarded
write changes no key and no flag. Every discarded write counts once.

6.4 Key write against a lookup
------------------------------

A lookup reads the slot flags in the cycle before edge 2 and the key macros
at edges 3 and 4. A key write that completes at or before edge 1 is seen by
the lookup, in both the flags and the key. Because the fourth beat is held
in the cycles before edges 1, 2 and 3, no write completes on edges 2 to 4. A
write that completes at edge 5 or later is not seen by that unit, which has
its own copy of its keys from edge 5 and keeps it until it leaves.

==========================================
7 Purges
==========================================

One purge is outstanding at a time. ``purge_ready`` is high while the core
is ready and no purge is outstanding. When a purge request is accepted, the
purge becomes outstanding, ``CORE_STATUS`` bit 8 is set, and a check of the
tag's entry is queued.

A check passes when the pin count is 0 and ``CORE_STATUS`` bit 2 (framing
error) is clear. ``purge_done_valid`` then rises with ``purge_done_tag``
equal to the purged tag, at the earliest three edges after the purge request
or after the write that made the count zero, and at the latest 120 edges after
the later of those and the fall of ``CORE_STATUS`` bit 2. It stays high until
``purge_done_ready`` is high at an edge. At that edge the purge ends,
``purge_ready`` rises for the next cycle, and ``COUNT[7]`` increments at the
next edge.

A failed check is repeated only after a write to the purged entry or after
``CORE_STATUS`` bit 2 falls. Every write counts, whether or not it changes
the value: a lookup pin, a closing unpin, an unpin of a unit dropped at its
start, a pin undo, a ``TABLE`` write and a pin repair. A write before
the edge of a check's read is seen by that check. A waiting purge therefore
uses the table once per such event and never holds off an AHB access on its
own.

After any framing error, purges are not acknowledged until firmware clears
``CORE_STATUS`` bit 2. Firmware first repairs the pin counts that the error
may have left wrong, then clears the bit, which repeats the check.

A write to ``PURGE_CANCEL`` ends the outstanding purge without an
acknowledgement when ``purge_done_valid`` is still low. ``COUNT[10]`` then
increments and ``purge_ready`` rises. If no purge is outstanding, or if
``purge_done_valid`` is already high, the write does nothing and is not
counted, and the acknowledgement completes normally. The cancel passes
through the table arbiter, so it is ordered with the checks. When a check
and a cancel are both waiting, the check goes first.

A purge ends exactly once, by its acknowledgement or by a cancel, and
``purge_done_valid`` is never high while no purge is outstanding. A purge
accepted right after another has ended is checked and acknowledged within
the bounds above, whatever state the ended purge's check was in.

A core reset ends an outstanding purge without an acknowledgement. The
requester sends it again once ``purge_ready`` is high.

==========================================
8 Registers
==========================================

8.1 Transfers
-------------

Registers are 32-bit words. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. The responses are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - ``HSIZE`` other than word, ``HADDR[1:0]`` not zero, or an unmapped
       address
     - two-cycle ERROR, no effect
   * - ``CTRL``, ``STATUS``, reads of ``PIN_REPAIR`` and ``PURGE_CANCEL``
       (zero), writes to ``COUNT[n]`` (ignored)
     - OKAY, no wait state
   * - ``CORE_STATUS``, reads of ``COUNT[n]``, writes to ``PIN_REPAIR`` and
       ``PURGE_CANCEL``, ``TABLE[t]``
     - core access, wait states, then OKAY or a two-cycle ERROR

A core access holds ``ahb_hreadyout`` low from its first data-phase cycle.
With the core ready and both clocks at their rated frequencies, a core access
holds ``ahb_hreadyout`` low for at most 24 ``clk_fabric`` cycles.
It first waits, without an error, until two ``clk_fabric`` edges have passed
since the fabric reset and until the acknowledge of the previous core access
has returned to zero. If the fabric then sees the core not ready, the access
ends with ERROR. Otherwise the request crosses to the core, and the access
ends with OKAY when the acknowledge is seen, with the read data for a read.
If the fabric sees the core not ready before the acknowledge, the access
ends with ERROR. When both are seen in the same cycle, the acknowledge wins. A core access that ends with ERROR has no effect, unless
the core had already made it, which only a core reset can cause.

8.2 Register map
----------------

The registers are listed below. Offsets are byte addresses on ``ahb_haddr``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 12 44

   * - Offset
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``CTRL``
     - RW
     - fabric
     - enable
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - fabric
     - core-reset seen, core ready
   * - 0x008
     - ``CORE_STATUS``
     - RO, W1C
     - core
     - sticky error bits, purge outstanding
   * - 0x00C
     - ``PIN_REPAIR``
     - WO
     - core
     - sets the pin count of one entry
   * - 0x010
     - ``PURGE_CANCEL``
     - WO
     - core
     - cancels the outstanding purge
   * - 0x100 + 4n
     - ``COUNT[n]``
     - RO
     - core
     - event counter n, n = 0 to 10
   * - 0x400 + 4t
     - ``TABLE[t]``
     - RW
     - core
     - entry of tag t, t = 0 to 255

Every other address is unmapped. Reserved bits read 0 and ignore writes.

8.3 Register fields
-------------------

The fields of ``CTRL`` (0x000) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - enable
     - RW
     - 0
     - headers are accepted while set. Cleared by the fabric reset and when
       the fabric sees a core reset, as for ``STATUS.core_reset_seen``. A
       core reset seen in the same cycle as a write wins.

The fields of ``STATUS`` (0x004) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - core_reset_seen
     - W1C
     - 0
     - set when the fabric's synchronized copy of the core-reset report
       rises (section 10.1). A set wins over a clear in the same cycle.
   * - 1
     - core_ready
     - RO
     - 0
     - the core is out of reset and the sweep is done, through a two-stage
       synchronizer, reads 0 for two ``clk_fabric`` edges after the fabric
       reset

The fields of ``CORE_STATUS`` (0x008) are listed below. Bits 0 to 4 are
sticky, set by their event and cleared by writing 1. Writing 0 leaves a bit
as it is, and the other bits ignore writes. An event in the same cycle as
the clear leaves the bit set. A core reset clears every bit.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Bit
     - Field
     - Access
     - Reset
     - Set by
   * - 0
     - pin_saturated
     - W1C
     - 0
     - a pin whose result is 255, an unpin or undo that finds 255
   * - 1
     - unpin_at_zero
     - W1C
     - 0
     - an unpin or undo that finds 0
   * - 2
     - framing_error
     - W1C
     - 0
     - a badly framed unit or a resynchronization discard. Purge
       acknowledgements are withheld while set, and its fall repeats a
       waiting purge check.
   * - 3
     - key_order_error
     - W1C
     - 0
     - a tweak-key write discarded because the slot's tweak flag was set
   * - 4
     - key_format_error
     - W1C
     - 0
     - a malformed key write
   * - 8
     - purge_outstanding
     - RO
     - 0
     - a purge is outstanding

The fields of ``PIN_REPAIR`` (0x00C) are listed below. A write sets the pin
count of one entry and keeps bits 23:0 of that entry. It sets no sticky bit
and is seen by a waiting purge check. A read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 7:0
     - tag
     - WO
     -
     - entry to repair
   * - 15:8
     - count
     - WO
     -
     - new pin count

A write to ``PURGE_CANCEL`` (0x010) cancels the outstanding purge as
described in section 7, whatever its data. A read returns 0.

``COUNT[n]`` (0x100 + 4n) reads the 32-bit counter n of section 9. A write
is ignored.

``TABLE[t]`` (0x400 + 4t) holds the entry of tag t in the layout of section
3.4. A read returns the whole entry. A write takes bits 23:0 from ``HWDATA``
and keeps the pin count, which only the hardware and ``PIN_REPAIR`` change.
The table reads zero after every core reset.

==========================================
9 Counters
==========================================

The counters are 32 bits wide, wrap at 2^32, clear at a core reset and are
not affected by a fabric reset. Each counts once per event, and no counter
sees two events in one cycle. The counters are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - n
     - Name
     - Event
   * - 0
     - units accepted
     - header beat accepted on the read stream
   * - 1
     - units sent
     - TLAST beat taken on the program stream
   * - 2
     - drops framing
     - badly framed unit
   * - 3
     - drops generation at start
     - unit dropped at its start for a generation mismatch
   * - 4
     - drops no key
     - unit dropped at its start for a slot holding no key
   * - 5
     - drops generation at end
     - unit dropped at its closing check
   * - 6
     - resynchronization discards
     - beat 257 without TLAST
   * - 7
     - purges done
     - purge acknowledgement taken
   * - 8
     - key writes completed
     - key write completed (data or tweak)
   * - 9
     - key writes discarded
     - key write discarded for order or format
   * - 10
     - purges cancelled
     - outstanding purge ended by ``PURGE_CANCEL``

When no unit is in flight, ``COUNT[0]`` equals the sum of ``COUNT[1]`` to
``COUNT[5]``.

A counter increments, and a ``CORE_STATUS`` bit is set, at most 16
``clk_core`` edges after its event, unless sections 4.4, 6 and 7 give its
edge.

A counter read is served at one ``clk_core`` edge and returns the value
before that edge. An increment at the same edge is not included and is seen
by the next read. The same holds for ``CORE_STATUS``.

==========================================
10 Resets
==========================================

10.1 Core reset alone
---------------------

The internal core reset is asserted at the second ``clk_core`` edge after
``rst_core_n`` falls, and the core ports change at the next edge. Transfers
accepted before then are lost. From that edge until the sweep ends the core
ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - During the core reset and the sweep
   * - ``rd_axis_tready``
     - low
   * - ``pg_axis_tvalid``
     - low, an output unit in progress stops without TLAST
   * - ``key_ready``
     - low, a key write in progress is lost
   * - ``purge_ready``, ``purge_done_valid``
     - low, an outstanding purge is lost
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - as in section 8, core accesses end with ERROR

Every unit in flight is lost. Slot flags, counters, ``CORE_STATUS`` and the
outstanding purge clear, and the table is swept. The key macros keep their
contents, but every slot holds no key until both its keys are written again.
The read path and the key manager must start again at a unit and at a key
write. The first beat accepted after the reset is taken as a header, and the
first key beat as beat 1 of a key write.

The core reports its reset to the fabric on a level that is high while
the internal reset is asserted and for three cycles after it ends. A
minimum-length reset is therefore reported for at least 12 ``clk_core``
cycles. The report crosses through a two-stage synchronizer. Within four
``clk_fabric`` edges of the core ports changing, the fabric sees the report
rise, clears ``CTRL.enable`` and sets ``STATUS.core_reset_seen``. This holds
for every core reset that begins after the fabric has seen the core out of
reset since its own reset, including a reset during the sweep of an earlier
one, when ``core_ready`` is already low. A core reset that is reported at
the first ``clk_fabric`` edge after the fabric reset ends (edge 5 of section
10.4) leaves ``STATUS.core_reset_seen`` at 0. One whose report rises after
that edge sets it.

A core access that a core reset cuts ends either with OKAY or with a
two-cycle ERROR. It ends with OKAY when the fabric sees the acknowledge
before it sees ``core_ready`` low, or in the same cycle. A read that ends
with OKAY returns the data that the core read before the reset. Otherwise
the access ends with ERROR, as does an access that starts while the core is
not ready. A read never ends with OKAY and other data. A table write that the
core made before the reset is erased by the sweep.

After the sweep ``key_ready`` and ``purge_ready`` rise at edge 260, which
writes entry 255 of the table (section 5.4). The first key beat or purge
request is accepted at edge 261. Headers wait for ``CTRL.enable``. Firmware
waits for ``STATUS.core_ready`` and writes the table. Once the key manager
has written the keys again, firmware clears ``STATUS.core_reset_seen`` and
sets ``CTRL.enable``. A core AHB access is served from the first cycle in which
the fabric sees the core ready.

10.2 Fabric reset alone
-----------------------

While the fabric is in reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is
OKAY, ``ahb_hrdata`` is 0 and transfers are ignored. ``CTRL`` and
``STATUS`` clear. The core accepts no header more than six ``clk_core``
edges after ``CTRL.enable`` has cleared, and it finishes and sends every
unit already accepted. The core ports, counters, ``CORE_STATUS`` and the
table are not affected.

A core access in flight either takes effect completely or not at all. An
access whose first data-phase edge comes after ``rst_fabric_n`` falls has no
effect, whether it goes to ``CTRL``, to ``STATUS`` or to the core. A table
write lands whole or not at all, with the data of its own data phase, and
the data of a read is lost. The first transfer after the reset is served
normally. A transfer to ``CTRL`` or ``STATUS`` in the first cycle after the
reset completes with no wait state.
A core access in the first cycle after the reset waits two ``clk_fabric``
edges for the synchronizers and then proceeds. ``STATUS.core_reset_seen``
stays 0 for a core that was running.

10.3 Both resets
----------------

When both resets are asserted, the core behaves as in section 10.1 and the
fabric as in section 10.2. A core reset that is reported at the first
``clk_fabric`` edge after the fabric reset ends (edge 5 of section 10.4)
leaves ``STATUS.core_reset_seen`` at 0. One whose report rises after that
edge sets it. The bit is set if the
core reset begins after the fabric has seen the core out of reset since the
fabric reset. ``CTRL.enable`` is 0.

10.4 Timing and minimum lengths
-------------------------------

The reset edges and minimum lengths are listed below. Edges are counted on
the domain's own clock from the first edge that samples the new level of the
reset input. A transition inside the setup window of that edge can add one
edge. ``clk_core`` runs during a reset of either domain. ``clk_fabric`` may
stop between AHB transfers, and the core carries on. It must run during a
reset of either domain, and after a core reset until
``STATUS.core_reset_seen`` is set.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Core
     - Fabric
   * - Internal reset asserted after the input falls
     - edge 2
     - edge 2
   * - Port outputs at their reset values
     - edge 3
     - edge 3
   * - Internal reset released after the input rises
     - edge 4
     - edge 4
   * - First transfer accepted
     - edge 261, after the sweep
     - edge 5
   * - Minimum low time of the input
     - 8 ``clk_core`` cycles
     - 16 ``clk_fabric`` cycles

The derivation of the minimum lengths is given in the rekey mover
specification, section 8.3.

==========================================
11 Requests on one resource
==========================================

The outcome, or the freedom of the order, wherever two requests can meet on
one address or resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Resource
     - Requests
     - Outcome
   * - Table entry
     - lookup against any other operation
     - never split. A header accepted at an operation's grant edge goes
       first. An operation that reads at the header's edge goes first and the
       header waits one cycle.
   * - Table entry
     - closing checks and unpins of units dropped at their start
     - in unit order, each unpin after every earlier closing check
   * - Table entry
     - close, undo, purge check and AHB waiting together
     - in that order, one grant every two cycles
   * - Table entry
     - AHB access against a unit's operation
     - the order is free, set by arrival. Each sees the entry wholly before
       or wholly after the other.
   * - Table entry
     - purge check against a write of its entry
     - a write before the check's read is seen. A later write repeats the
       check.
   * - Table entry
     - pin repair against an unpin or undo
     - never split, in grant order
   * - Tag table
     - sweep against every other access
     - the sweep alone. Ports not ready, core AHB accesses end with ERROR.
   * - Purge
     - cancel against a passing check
     - the check goes first when both wait. A cancel after
       ``purge_done_valid`` has risen does nothing.
   * - Purge
     - check of an ended purge against the next purge
     - the old check has no effect. The next purge is acknowledged within
       120 edges of section 7.
   * - Key macros and flags
     - key write against a lookup
     - a write completing at or before edge 1 is seen. None completes at
       edges 2 to 4. One at edge 5 or later is not seen by that unit.
   * - Slot flags
     - data-key write against a later tweak-key write
     - the tweak write is taken only if the tweak flag is clear at the edge
       after its fourth beat
   * - Next-unit key registers
     - a header against the unit that holds them
     - the header waits until the forward engine starts that unit or the
       unit is dropped at its start
   * - Input slot
     - receiver writes against inverse engine reads
     - a slot is filled by one unit and then read by the engine for that
       unit. It is free again after the last read, or at once for a badly
       framed unit.
   * - Output slot
     - forward engine writes against transmitter reads
     - a slot is written by the engine and then sent. It is free again
       after the TLAST is taken or when the unit is dropped at its end.
   * - Counter
     - AHB read against an increment at the same edge
     - the read returns the value before the increment
   * - ``CORE_STATUS``
     - W1C against a set at the same edge
     - the bit stays set
   * - ``CTRL.enable``, ``STATUS.core_reset_seen``
     - AHB write against a core reset seen at the same edge
     - the core reset wins
   * - Core access
     - AHB against the core reset or the sweep
     - OKAY if the fabric sees the acknowledge before ``core_ready`` low or
       in the same cycle, a read then returning the data read before the
       reset. Otherwise a two-cycle ERROR. A read never ends with OKAY and
       other data.
   * - Core access
     - AHB against the fabric reset
     - the access takes effect completely or not at all
