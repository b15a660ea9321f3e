#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rkm_model.py    Reference model of the rekey mover
# ----------------------------------------------------------------------

import argparse
import sys


# ----------------------------------------------------------------------
# AES-256 (FIPS 197)
# ----------------------------------------------------------------------

AES_NK = 8
AES_NR = 14
BLOCK_BYTES = 16
MASK128 = (1 << 128) - 1


def gf_multiply(a, b):
    # FIPS 197, section 4.2 Multiplication
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _build_sboxes():
    # FIPS 197, section 5.1.1 SubBytes() Transformation: inverse in GF(2^8), then the affine map
    forward = [0] * 256
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(x for x in range(1, 256) if gf_multiply(value, x) == 1)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        forward[value] = result
    backward = [0] * 256
    for value, result in enumerate(forward):
        backward[result] = value
    return forward, backward


SBOX, INV_SBOX = _build_sboxes()


def key_expansion(key_bytes):
    # FIPS 197, section 5.2 Key Expansion (Nk = 8, Nr = 14), words as lists of 4 bytes
    if len(key_bytes) != 32:
        raise ValueError("AES-256 key must be 32 bytes")
    words = [list(key_bytes[4 * i:4 * i + 4]) for i in range(AES_NK)]
    round_constant = 1
    for i in range(AES_NK, 4 * (AES_NR + 1)):
        temp = list(words[i - 1])
        if i % AES_NK == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = gf_multiply(round_constant, 2)
        elif i % AES_NK == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - AES_NK], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(AES_NR + 1)]


# State is a flat list of 16 bytes, state[r + 4c] (FIPS 197, section 3.4 The State)

def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _sub_bytes(state, table):
    return [table[b] for b in state]


def _shift_rows(state, direction):
    # FIPS 197, section 5.1.2 ShiftRows() and section 5.3.1 InvShiftRows()
    result = [0] * 16
    for r in range(4):
        for c in range(4):
            result[r + 4 * c] = state[r + 4 * ((c + direction * r) % 4)]
    return result


def _mix_columns(state, matrix):
    # FIPS 197, section 5.1.3 MixColumns() and section 5.3.3 InvMixColumns()
    result = [0] * 16
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for k in range(4):
                value ^= MIX_PRODUCTS[matrix[(k - r) % 4]][column[k]]
            result[r + 4 * c] = value
    return result


MIX_FORWARD = (0x02, 0x03, 0x01, 0x01)
MIX_INVERSE = (0x0E, 0x0B, 0x0D, 0x09)
MIX_PRODUCTS = {factor: [gf_multiply(factor, value) for value in range(256)]
                for factor in MIX_FORWARD + MIX_INVERSE}


def aes256_encrypt_bytes(key_bytes, block_bytes, round_keys=None):
    # FIPS 197, section 5.1 Cipher
    round_keys = round_keys or key_expansion(key_bytes)
    state = _add_round_key(list(block_bytes), round_keys[0])
    for round_index in range(1, AES_NR + 1):
        state = _sub_bytes(state, SBOX)
        state = _shift_rows(state, 1)
        if round_index != AES_NR:
            state = _mix_columns(state, MIX_FORWARD)
        state = _add_round_key(state, round_keys[round_index])
    return bytes(state)


def aes256_decrypt_bytes(key_bytes, block_bytes, round_keys=None):
    # FIPS 197, section 5.3 Inverse Cipher
    round_keys = round_keys or key_expansion(key_bytes)
    state = _add_round_key(list(block_bytes), round_keys[AES_NR])
    for round_index in range(AES_NR - 1, -1, -1):
        state = _shift_rows(state, -1)
        state = _sub_bytes(state, INV_SBOX)
        state = _add_round_key(state, round_keys[round_index])
        if round_index != 0:
            state = _mix_columns(state, MIX_INVERSE)
    return bytes(state)


# ----------------------------------------------------------------------
# Bit and byte mapping
# ----------------------------------------------------------------------

# Byte j of a block or key is bits [8j+7:8j] of the bus word, so words map little-endian.

def word_to_bytes(word, length=BLOCK_BYTES):
    return word.to_bytes(length, "little")


def bytes_to_word(data):
    return int.from_bytes(data, "little")


def aes256_encrypt(key, block):
    return bytes_to_word(aes256_encrypt_bytes(word_to_bytes(key, 32), word_to_bytes(block)))


def aes256_decrypt(key, block):
    return bytes_to_word(aes256_decrypt_bytes(word_to_bytes(key, 32), word_to_bytes(block)))


def key_to_beats(key):
    return [(key >> (64 * beat)) & ((1 << 64) - 1) for beat in range(4)]


def beats_to_key(beats):
    if len(beats) != 4:
        raise ValueError("a key is four beats")
    return sum(beat << (64 * index) for index, beat in enumerate(beats))


HEADER_FIELDS = {
    "lba":        (0, 64),
    "generation": (64, 12),
    "tag":        (76, 8),
    "pin":        (84, 1),
    "unpin":      (85, 1),
    "reserved":   (86, 42),
}

ENTRY_FIELDS = {
    "source_slot":      (0, 6),
    "destination_slot": (6, 6),
    "generation":       (12, 12),
    "pin_count":        (24, 8),
}


def pack_fields(layout, **values):
    word = 0
    for name, value in values.items():
        low, width = layout[name]
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word |= value << low
    return word


def unpack_fields(layout, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in layout.items()}


def pack_header(**values):
    return pack_fields(HEADER_FIELDS, **values)


def unpack_header(word):
    return unpack_fields(HEADER_FIELDS, word)


def pack_entry(**values):
    return pack_fields(ENTRY_FIELDS, **values)


def unpack_entry(word):
    return unpack_fields(ENTRY_FIELDS, word)


# ----------------------------------------------------------------------
# XTS-AES-256 (IEEE 1619)
# ----------------------------------------------------------------------

def multiply_alpha(tweak):
    # IEEE 1619, section 5.2 Multiplication by a primitive element alpha
    carry = tweak >> 127
    tweak = (tweak << 1) & MASK128
    if carry:
        tweak ^= 0x87
    return tweak


def xts_initial_tweak(tweak_key, data_unit_number):
    return aes256_encrypt(tweak_key, data_unit_number & MASK128)


def xts_tweaks(tweak_key, data_unit_number, count):
    tweak = xts_initial_tweak(tweak_key, data_unit_number)
    tweaks = []
    for _ in range(count):
        tweaks.append(tweak)
        tweak = multiply_alpha(tweak)
    return tweaks


def xts_encrypt(data_key, tweak_key, data_unit_number, blocks):
    # IEEE 1619, section 5.3.1 XTS-AES-blockEnc procedure, applied per block as in section 5.3.2.
    # Units are whole blocks here, so ciphertext stealing never applies.
    round_keys = key_expansion(word_to_bytes(data_key, 32))
    result = []
    for block, tweak in zip(blocks, xts_tweaks(tweak_key, data_unit_number, len(blocks))):
        inner = aes256_encrypt_bytes(None, word_to_bytes(block ^ tweak), round_keys)
        result.append(bytes_to_word(inner) ^ tweak)
    return result


def xts_decrypt(data_key, tweak_key, data_unit_number, blocks):
    # IEEE 1619, section 5.4.1 XTS-AES-blockDec procedure, applied per block as in section 5.4.2
    round_keys = key_expansion(word_to_bytes(data_key, 32))
    result = []
    for block, tweak in zip(blocks, xts_tweaks(tweak_key, data_unit_number, len(blocks))):
        inner = aes256_decrypt_bytes(None, word_to_bytes(block ^ tweak), round_keys)
        result.append(bytes_to_word(inner) ^ tweak)
    return result


def rekey_unit(lba, source_keys, destination_keys, blocks):
    # keys are (data key, tweak key); both passes use the header lba as the tweak value
    plaintext = xts_decrypt(source_keys[0], source_keys[1], lba, blocks)
    return xts_encrypt(destination_keys[0], destination_keys[1], lba, plaintext), plaintext


# ----------------------------------------------------------------------
# Unit rules
# ----------------------------------------------------------------------

BLOCKS_PER_UNIT = 256
BEATS_PER_UNIT = BLOCKS_PER_UNIT + 1
SLOTS = 64
TAGS = 256
PIN_LIMIT = 255

STATUS_PIN_SATURATED = 1 << 0
STATUS_UNPIN_AT_ZERO = 1 << 1
STATUS_FRAMING_ERROR = 1 << 2
STATUS_KEY_ORDER_ERROR = 1 << 3
STATUS_KEY_FORMAT_ERROR = 1 << 4
STATUS_PURGE_OUTSTANDING = 1 << 8

COUNT_UNITS_ACCEPTED = 0
COUNT_UNITS_SENT = 1
COUNT_DROP_FRAMING = 2
COUNT_DROP_GENERATION_START = 3
COUNT_DROP_NO_KEY = 4
COUNT_DROP_GENERATION_END = 5
COUNT_RESYNC_DISCARDS = 6
COUNT_PURGES_DONE = 7
COUNT_KEY_WRITES_DONE = 8
COUNT_KEY_WRITES_DISCARDED = 9
COUNT_PURGES_CANCELLED = 10
COUNTERS = 11

DROP_FRAMING = "framing"
DROP_GENERATION = "generation"
DROP_NO_KEY = "no_key"
DROP_GENERATION_END = "generation_end"

KEY_KIND_DATA = 0
KEY_KIND_TWEAK = 1


def pin_step(count):
    """Returns (new count, sticky status bits set) for a pin.

    A pin whose result is 255 sets the saturated bit, so 254 to 255 counts as well as 255 held.
    """
    if count >= PIN_LIMIT - 1:
        return PIN_LIMIT, STATUS_PIN_SATURATED
    return count + 1, 0


def unpin_step(count):
    """Returns (new count, sticky status bits set) for an unpin or an undo.

    A count of 255 is held and sets the saturated bit, a count of 0 is held and sets the
    unpin-at-zero bit.
    """
    if count >= PIN_LIMIT:
        return PIN_LIMIT, STATUS_PIN_SATURATED
    if count == 0:
        return 0, STATUS_UNPIN_AT_ZERO
    return count - 1, 0


def drop_cause_at_start(framing_ok, generation_ok, slots_valid):
    if not framing_ok:
        return DROP_FRAMING
    if not generation_ok:
        return DROP_GENERATION
    if not slots_valid:
        return DROP_NO_KEY
    return None


def split_stream(beats):
    """Splits a read stream of (tdata, tlast) beats into units as the receiver frames them.

    Returns a list of (header, data beats, framing_ok) and the number of resynchronization
    discards. An early TLAST ends a badly framed unit. A missing TLAST on beat 257 makes the
    receiver drop the unit and discard beats up to and including the next TLAST.
    """
    units = []
    resync_discards = 0
    index = 0
    while index < len(beats):
        header, last = beats[index]
        data = []
        index += 1
        if last:
            units.append((header, data, False))
            continue
        while index < len(beats) and len(data) < BLOCKS_PER_UNIT:
            word, last = beats[index]
            data.append(word)
            index += 1
            if last:
                break
        if len(data) == BLOCKS_PER_UNIT and last:
            units.append((header, data, True))
            continue
        units.append((header, data, False))
        if len(data) == BLOCKS_PER_UNIT and not last:
            resync_discards += 1
            while index < len(beats):
                index += 1
                if beats[index - 1][1]:
                    break
    return units, resync_discards


class CloseQueue:
    """Closing requests in header order.

    A processed unit becomes ready when its last block is written. A unit dropped at its start
    for generation or key is ready at once, but its unpin waits behind every earlier unit.
    """

    def __init__(self):
        self.entries = []

    def add(self, unit, ready=False):
        self.entries.append([unit, ready])

    def mark_ready(self, unit):
        for entry in self.entries:
            if entry[0] is unit:
                entry[1] = True
                return
        raise KeyError("unit not queued")

    def pop_ready(self):
        released = []
        while self.entries and self.entries[0][1]:
            released.append(self.entries.pop(0)[0])
        return released


class LookupResult:
    def __init__(self, generation_ok, slots_valid, source_slot, destination_slot, keys):
        self.generation_ok = generation_ok
        self.slots_valid = slots_valid
        self.source_slot = source_slot
        self.destination_slot = destination_slot
        self.keys = keys


class MoverModel:
    """Transaction-level state of the tag table, key store, status, counters and purge port."""

    def __init__(self):
        self.table = [0] * TAGS
        self.data_keys = [0] * SLOTS
        self.tweak_keys = [0] * SLOTS
        self.data_flags = [False] * SLOTS
        self.tweak_flags = [False] * SLOTS
        self.status = 0
        self.counters = [0] * COUNTERS
        self.key_beats = []
        self.key_discarding = False
        self.purge_tag = None
        self.purge_check_pending = False
        self.purge_done_valid = False
        self.purge_done_tag = None
        self.sent = []
        self.drops = []
        self.table_log = []

    # Key port

    def key_beat(self, data, slot, kind, last):
        if self.key_discarding:
            if last:
                self.key_discarding = False
            return
        self.key_beats.append(data)
        if len(self.key_beats) < 4 and not last:
            return
        beats, self.key_beats = self.key_beats, []
        if len(beats) != 4 or not last:
            self._key_discard(STATUS_KEY_FORMAT_ERROR)
            self.key_discarding = not last
            return
        self._key_complete(slot, kind, beats_to_key(beats))

    def write_key(self, slot, kind, key):
        beats = key_to_beats(key)
        for index, beat in enumerate(beats):
            self.key_beat(beat, slot, kind, index == 3)

    def _key_discard(self, status_bit):
        self.status |= status_bit
        self.counters[COUNT_KEY_WRITES_DISCARDED] += 1

    def _key_complete(self, slot, kind, key):
        if kind == KEY_KIND_DATA:
            self.data_keys[slot] = key
            self.data_flags[slot] = True
            self.tweak_flags[slot] = False
        elif self.tweak_flags[slot]:
            self._key_discard(STATUS_KEY_ORDER_ERROR)
            return
        else:
            self.tweak_keys[slot] = key
            self.tweak_flags[slot] = True
        self.counters[COUNT_KEY_WRITES_DONE] += 1

    def slot_holds_key(self, slot):
        return self.data_flags[slot] and self.tweak_flags[slot]

    # Tag table

    def pin_count(self, tag):
        return self.table[tag] >> 24

    def _write_count(self, tag, count):
        self.table[tag] = (self.table[tag] & 0x00FF_FFFF) | (count << 24)
        self._entry_written(tag)

    def _entry_written(self, tag):
        if self.purge_tag == tag and not self.purge_done_valid:
            self._purge_check()

    def ahb_table_write(self, tag, value):
        self.table[tag] = (self.table[tag] & 0xFF00_0000) | (value & 0x00FF_FFFF)
        self._entry_written(tag)

    def pin_repair(self, tag, count):
        self._write_count(tag, count & 0xFF)

    def pin(self, tag):
        count, status = pin_step(self.pin_count(tag))
        self.status |= status
        self._write_count(tag, count)

    def unpin(self, tag):
        count, status = unpin_step(self.pin_count(tag))
        self.status |= status
        self._write_count(tag, count)

    def lookup(self, header):
        fields = unpack_header(header)
        entry = unpack_entry(self.table[fields["tag"]])
        generation_ok = entry["generation"] == fields["generation"]
        source = entry["source_slot"]
        destination = entry["destination_slot"]
        slots_valid = self.slot_holds_key(source) and self.slot_holds_key(destination)
        keys = ((self.data_keys[source], self.tweak_keys[source]),
                (self.data_keys[destination], self.tweak_keys[destination]))
        self.counters[COUNT_UNITS_ACCEPTED] += 1
        self.table_log.append(("lookup", fields["tag"]))
        if fields["pin"]:
            self.pin(fields["tag"])
        return LookupResult(generation_ok, slots_valid, source, destination, keys)

    def undo(self, tag):
        self.table_log.append(("undo", tag))
        self.unpin(tag)

    def close(self, header, check):
        """Closing request. Returns the generation compare (True when check is 0)."""
        fields = unpack_header(header)
        self.table_log.append(("close" if check else "unpin", fields["tag"]))
        generation_ok = True
        if check:
            generation_ok = unpack_entry(self.table[fields["tag"]])["generation"] == fields["generation"]
        if fields["unpin"]:
            self.unpin(fields["tag"])
        return generation_ok

    # Status

    def clear_status(self, mask):
        framing_was_set = self.status & STATUS_FRAMING_ERROR
        self.status &= ~(mask & 0x1F)
        if framing_was_set and not self.status & STATUS_FRAMING_ERROR:
            if self.purge_tag is not None and not self.purge_done_valid:
                self._purge_check()

    def core_status(self):
        outstanding = STATUS_PURGE_OUTSTANDING if self.purge_tag is not None else 0
        return self.status | outstanding

    # Purge port

    def purge_ready(self):
        return self.purge_tag is None

    def purge_request(self, tag):
        if not self.purge_ready():
            return False
        self.purge_tag = tag
        self.purge_done_valid = False
        self._purge_check()
        return True

    def _purge_check(self):
        if self.pin_count(self.purge_tag) == 0 and not self.status & STATUS_FRAMING_ERROR:
            self.purge_done_valid = True
            self.purge_done_tag = self.purge_tag

    def purge_acknowledge(self):
        if not self.purge_done_valid:
            return None
        tag = self.purge_done_tag
        self.purge_done_valid = False
        self.purge_tag = None
        self.counters[COUNT_PURGES_DONE] += 1
        return tag

    def purge_cancel(self):
        if self.purge_tag is None or self.purge_done_valid:
            return
        self.purge_tag = None
        self.counters[COUNT_PURGES_CANCELLED] += 1

    # Units

    def run_units(self, units):
        """Runs units through in header order and returns the program stream.

        units is a list of (header, blocks, framing_ok). A callable in the list stands for a
        table access (AHB write, pin repair) made while the previous unit is in the engines and
        is called with the model. Table operations follow the pipelined order: a processed
        unit's closing check comes after the next unit's lookup, a badly framed unit's undo
        comes right after its own lookup, and the unpin of a unit dropped at its start waits
        for every earlier closing check.
        """
        queue = CloseQueue()
        in_engines = None
        output = []

        def close_released():
            for unit in queue.pop_ready():
                header, processed, result = unit["header"], unit["processed"], unit["result"]
                generation_ok = self.close(header, check=processed)
                if not processed:
                    continue
                if generation_ok:
                    self.counters[COUNT_UNITS_SENT] += 1
                    output.append((header, result))
                    self.sent.append(header)
                else:
                    self.counters[COUNT_DROP_GENERATION_END] += 1
                    self.drops.append((header, DROP_GENERATION_END))

        for item in units:
            if callable(item):
                item(self)
                continue
            header, blocks, framing_ok = item
            lookup = self.lookup(header)
            if in_engines is not None:
                queue.mark_ready(in_engines)
                in_engines = None
                close_released()
            cause = drop_cause_at_start(framing_ok, lookup.generation_ok, lookup.slots_valid)
            if cause == DROP_FRAMING:
                self.status |= STATUS_FRAMING_ERROR
                self.counters[COUNT_DROP_FRAMING] += 1
                self.drops.append((header, cause))
                if unpack_header(header)["pin"]:
                    self.undo(unpack_header(header)["tag"])
                continue
            if cause is not None:
                self.counters[COUNT_DROP_GENERATION_START if cause == DROP_GENERATION else COUNT_DROP_NO_KEY] += 1
                self.drops.append((header, cause))
                queue.add({"header": header, "processed": False, "result": None}, ready=True)
                close_released()
                continue
            result, _ = rekey_unit(unpack_header(header)["lba"], lookup.keys[0], lookup.keys[1], blocks)
            unit = {"header": header, "processed": True, "result": result}
            queue.add(unit)
            in_engines = unit

        if in_engines is not None:
            queue.mark_ready(in_engines)
        close_released()
        return output

    def run_stream(self, beats):
        """Frames a read stream of (tdata, tlast) beats and runs its units."""
        units, resync_discards = split_stream(beats)
        self.counters[COUNT_RESYNC_DISCARDS] += resync_discards
        return self.run_units(units)


# ----------------------------------------------------------------------
# Cycle schedule
# ----------------------------------------------------------------------

PAIR_SLOT_CYCLES = 32
FIFO_DEPTH = 4
LOOKUP_KEYS_EDGE = 5
CLOSE_TO_HEADER_BEAT = 4


def slot_cycles(sbox_columns=16):
    if sbox_columns not in (8, 16):
        raise ValueError("SBOX_COLUMNS is 8 or 16")
    return PAIR_SLOT_CYCLES * (16 // sbox_columns)


def header_to_keys_cycles(rmw_read_at_header_edge=False):
    """Cycles from the first edge a header could be accepted to next_keys_valid.

    The lookup reads the table one edge after the handshake and writes the pin one edge later.
    A read-modify-write that reads at the handshake edge writes at the next one, so the header
    is held one cycle (lookup_allowed low).
    """
    busy = set()
    if rmw_read_at_header_edge:
        busy.update((0, 1))
    handshake = 0
    while handshake + 1 in busy or handshake + 2 in busy:
        handshake += 1
    return handshake + LOOKUP_KEYS_EDGE


class _Engine:
    def __init__(self):
        self.job = None
        self.unit = None
        self.pair = 0
        self.cycle = 0
        self.unit_tweak = None


def schedule(units=8, sbox_columns=16, fifo_depth=FIFO_DEPTH, decide_latency=0):
    """Cycle-level schedule of the two engines for back-to-back units and no back-pressure.

    Returns the TLAST cycles of the output units. Loads fall on the first two cycles of a pair
    slot and unloads on the last two, at both values of SBOX_COLUMNS.

    A unit reaches the engines only once its keys are valid and its framing is known good,
    which is after the edge of its last beat. How many cycles unit control then takes to
    hand the unit over is not fixed by the design, so decide_latency adds them beyond the
    earliest cycle. Only the steady-state interval is a property of the design; the first
    TLAST moves with decide_latency and is a lower bound at 0.
    """
    if decide_latency < 0:
        raise ValueError("decide_latency is a count of cycles")
    slot = slot_cycles(sbox_columns)
    pairs = BLOCKS_PER_UNIT // 2

    present = {0: 0}
    accepted = {}
    keys_valid = {}
    decided = {}
    next_keys = None
    input_slots = 0
    output_slots = 0
    block_ready = {}

    inverse = _Engine()
    inverse_next = 0
    inverse_tweak_taken = set()
    source_tweak = None
    fifo = 0

    forward = _Engine()
    forward_unit = 0
    tweak_done = set()
    destination_tweak = None

    table_busy = set()
    tlast = []
    transmit = []
    cycle = 0

    while len(tlast) < units:
        if cycle > units * 20 * slot * (pairs + 1):
            raise RuntimeError("schedule does not converge")
        pops = pushes = 0

        # header acceptance
        candidate = len(accepted)
        if (candidate < units and present.get(candidate, 1 << 60) <= cycle and next_keys is None
                and input_slots < 2 and cycle + 1 not in table_busy and cycle + 2 not in table_busy):
            accepted[candidate] = cycle
            table_busy.update((cycle + 1, cycle + 2))
            keys_valid[candidate] = cycle + LOOKUP_KEYS_EDGE
            decided[candidate] = cycle + BEATS_PER_UNIT + decide_latency
            next_keys = candidate
            input_slots += 1
            for block in range(BLOCKS_PER_UNIT):
                block_ready[(candidate, block)] = cycle + 1 + block
            present[candidate + 1] = cycle + BEATS_PER_UNIT
        unit_ready = (next_keys is not None and keys_valid[next_keys] <= cycle
                      and decided[next_keys] <= cycle)

        # inverse engine
        if inverse.job is None:
            unit = inverse.unit
            if unit is not None and inverse.pair < pairs and unit not in inverse_tweak_taken:
                if source_tweak == unit:
                    inverse_tweak_taken.add(unit)
                    source_tweak = None
            if unit is not None and inverse.pair < pairs and unit in inverse_tweak_taken:
                last_block = 2 * inverse.pair + 1
                if block_ready[(unit, last_block)] <= cycle - 2:
                    inverse.job, inverse.cycle = "pair", 0
            elif (unit is None or inverse.pair == pairs) and unit_ready and next_keys == inverse_next:
                inverse.job, inverse.cycle = "derive", 0
                inverse.unit, inverse.pair = inverse_next, 0
                inverse_next += 1
        if inverse.job is not None:
            frozen = False
            if inverse.job == "pair" and inverse.cycle >= slot - 2:
                frozen = fifo >= fifo_depth
                if not frozen:
                    pushes += 1
            if not frozen:
                inverse.cycle += 1
                if inverse.job == "pair" and inverse.pair == pairs - 1 and inverse.cycle == 2:
                    input_slots -= 1
                if inverse.cycle == slot:
                    if inverse.job == "pair":
                        inverse.pair += 1
                    inverse.job = None

        # forward engine
        if forward.job is None:
            tweak_pending = unit_ready and next_keys not in tweak_done
            if tweak_pending and source_tweak is None and destination_tweak is None:
                forward.job, forward.cycle = "tweak", 0
                forward.unit_tweak = next_keys
            elif forward.unit == forward_unit and forward.pair < pairs and fifo >= 2:
                forward.job, forward.cycle = "pair", 0
            elif (forward.unit != forward_unit and destination_tweak == forward_unit and fifo >= 2
                  and output_slots < 2 and next_keys == forward_unit):
                destination_tweak = None
                next_keys = None
                output_slots += 1
                forward.unit, forward.pair = forward_unit, 0
                forward.job, forward.cycle = "pair", 0
        if forward.job is not None:
            if forward.job == "pair" and forward.cycle < 2:
                pops += 1
            forward.cycle += 1
            if forward.cycle == slot:
                if forward.job == "tweak":
                    tweak_done.add(forward.unit_tweak)
                    source_tweak = destination_tweak = forward.unit_tweak
                else:
                    forward.pair += 1
                    if forward.pair == pairs:
                        transmit.append(cycle + 1 + CLOSE_TO_HEADER_BEAT + BLOCKS_PER_UNIT)
                        forward_unit += 1
                forward.job = None

        # program stream
        while transmit and transmit[0] <= cycle:
            tlast.append(transmit.pop(0))
            output_slots -= 1

        fifo += pushes - pops
        if fifo < 0 or fifo > fifo_depth:
            raise RuntimeError(f"block FIFO out of range at cycle {cycle}")
        cycle += 1

    return tlast


def unit_cycles(sbox_columns=16, units=8, fifo_depth=FIFO_DEPTH, decide_latency=0):
    """Steady-state interval between output TLASTs with no back-pressure."""
    tlast = schedule(units, sbox_columns, fifo_depth, decide_latency)
    intervals = [b - a for a, b in zip(tlast, tlast[1:])]

    # The last unit has no successor whose tweaks the forward engine must fit in, so its
    # interval is one slot short and is left out.
    steady = intervals[-4:-1]
    if len(set(steady)) != 1:
        raise RuntimeError(f"no steady state: {intervals}")
    return steady[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Rekey mover reference model")
    parser.add_argument("--cycles", action="store_true", help="print the schedule figures")
    arguments = parser.parse_args(argv)
    if not arguments.cycles:
        parser.print_help()
        return 0
    for columns in (16, 8):
        print(f"unit_cycles SBOX_COLUMNS={columns:<2d}  {unit_cycles(columns)}")
    print(f"header_to_keys                {header_to_keys_cycles(False)}")
    print(f"header_to_keys behind RMW     {header_to_keys_cycles(True)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
