# ----------------------------------------------------------------------
# test_rkm_model.py    Unit tests of the reference model
# ----------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rkm_model as model


def key_word(text):
    return model.bytes_to_word(bytes.fromhex(text))


# ----------------------------------------------------------------------
# Known answers
# ----------------------------------------------------------------------

# FIPS 197, Appendix C.3 AES-256 (Nk=8, Nr=14)
FIPS_KEY = "000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f"
FIPS_PLAINTEXT = "00112233445566778899aabbccddeeff"
FIPS_CIPHERTEXT = "8ea2b7ca516745bfeafc49904b496089"

# IEEE 1619, Annex B, XTS-AES-256 vector 10 (first 64 bytes of its 512-byte data unit)
XTS_KEY1 = "2718281828459045235360287471352662497757247093699959574966967627"
XTS_KEY2 = "3141592653589793238462643383279502884197169399375105820974944592"
XTS_DATA_UNIT = 0xFF
XTS_CIPHERTEXT = ("1c3b3a102f770386e4836c99e370cf9b" "ea00803f5e482357a4ae12d414a3e63b"
                  "5d31e276f8fe4a8d66b317f9ac683f44" "680a86ac35adfc3345befecb4bb188fd")


class KnownAnswerTest(unittest.TestCase):

    def test_aes256_encrypt(self):
        result = model.aes256_encrypt_bytes(bytes.fromhex(FIPS_KEY), bytes.fromhex(FIPS_PLAINTEXT))
        self.assertEqual(result.hex(), FIPS_CIPHERTEXT)

    def test_aes256_decrypt(self):
        result = model.aes256_decrypt_bytes(bytes.fromhex(FIPS_KEY), bytes.fromhex(FIPS_CIPHERTEXT))
        self.assertEqual(result.hex(), FIPS_PLAINTEXT)

    def test_aes256_bus_words(self):
        # bus word of byte 0 in bits 7:0
        ciphertext = model.aes256_encrypt(key_word(FIPS_KEY), key_word(FIPS_PLAINTEXT))
        self.assertEqual(ciphertext, 0x896049_4b9049fcea_bf456751_cab7a28e)

    def test_xts_encrypt(self):
        # the vector's plaintext is the byte sequence 00 01 02 .. ff repeated
        plaintext = [model.bytes_to_word(bytes(range(16 * j, 16 * j + 16))) for j in range(4)]
        result = model.xts_encrypt(key_word(XTS_KEY1), key_word(XTS_KEY2), XTS_DATA_UNIT, plaintext)
        self.assertEqual(b"".join(model.word_to_bytes(word) for word in result).hex(), XTS_CIPHERTEXT)

    def test_xts_decrypt(self):
        ciphertext = bytes.fromhex(XTS_CIPHERTEXT)
        blocks = [model.bytes_to_word(ciphertext[16 * j:16 * j + 16]) for j in range(4)]
        result = model.xts_decrypt(key_word(XTS_KEY1), key_word(XTS_KEY2), XTS_DATA_UNIT, blocks)
        self.assertEqual(b"".join(model.word_to_bytes(word) for word in result), bytes(range(64)))


# ----------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------

class RoundTripTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(1619)

    def test_aes256(self):
        for _ in range(20):
            key = self.random.getrandbits(256)
            block = self.random.getrandbits(128)
            self.assertEqual(model.aes256_decrypt(key, model.aes256_encrypt(key, block)), block)

    def test_xts(self):
        keys = [self.random.getrandbits(256) for _ in range(2)]
        lba = self.random.getrandbits(64)
        blocks = [self.random.getrandbits(128) for _ in range(40)]
        ciphertext = model.xts_encrypt(keys[0], keys[1], lba, blocks)
        self.assertNotEqual(ciphertext, blocks)
        self.assertEqual(model.xts_decrypt(keys[0], keys[1], lba, ciphertext), blocks)

    def test_rekey(self):
        source = (self.random.getrandbits(256), self.random.getrandbits(256))
        destination = (self.random.getrandbits(256), self.random.getrandbits(256))
        lba = (1 << 64) - 1
        plaintext = [self.random.getrandbits(128) for _ in range(8)]
        ciphertext = model.xts_encrypt(source[0], source[1], lba, plaintext)
        output, recovered = model.rekey_unit(lba, source, destination, ciphertext)
        self.assertEqual(recovered, plaintext)
        self.assertEqual(output, model.xts_encrypt(destination[0], destination[1], lba, plaintext))

    def test_alpha_carry(self):
        self.assertEqual(model.multiply_alpha(1 << 127), 0x87)
        self.assertEqual(model.multiply_alpha((1 << 127) | 1), 0x85)
        self.assertEqual(model.multiply_alpha(0x40), 0x80)


# ----------------------------------------------------------------------
# Bit mapping
# ----------------------------------------------------------------------

class MappingTest(unittest.TestCase):

    def test_header_fields(self):
        header = model.pack_header(lba=0x0123_4567_89AB_CDEF, generation=0xABC, tag=0x5A,
                                   pin=1, unpin=0, reserved=(1 << 42) - 1)
        self.assertEqual(header, 0xFFFFFFFFFF_D_5A_ABC_0123456789ABCDEF)
        self.assertEqual(model.unpack_header(header)["tag"], 0x5A)

    def test_entry_fields(self):
        entry = model.pack_entry(source_slot=0x3F, destination_slot=0x01, generation=0x800, pin_count=0xFE)
        self.assertEqual(entry, 0xFE80007F)
        self.assertEqual(model.unpack_entry(entry)["destination_slot"], 0x01)

    def test_key_beats(self):
        key = key_word(FIPS_KEY)
        beats = model.key_to_beats(key)
        self.assertEqual(beats[0], 0x0706050403020100)
        self.assertEqual(beats[3], 0x1F1E1D1C1B1A1918)
        self.assertEqual(model.beats_to_key(beats), key)

    def test_tweak_value(self):
        # tweak value is the lba, little-endian, zero-extended
        self.assertEqual(model.word_to_bytes(0x0102)[:3], bytes([0x02, 0x01, 0x00]))


# ----------------------------------------------------------------------
# Unit rules
# ----------------------------------------------------------------------

def header_for(tag, generation=0x10, pin=0, unpin=0, lba=7):
    return model.pack_header(lba=lba, generation=generation, tag=tag, pin=pin, unpin=unpin, reserved=1)


def mover_with_slots(*slots):
    mover = model.MoverModel()
    for slot in slots:
        mover.write_key(slot, model.KEY_KIND_DATA, 0x1000 + slot)
        mover.write_key(slot, model.KEY_KIND_TWEAK, 0x2000 + slot)
    return mover


def program(mover, tag, source, destination, generation=0x10):
    mover.ahb_table_write(tag, model.pack_entry(source_slot=source, destination_slot=destination,
                                                generation=generation, pin_count=0))


class PinCountTest(unittest.TestCase):

    def test_pin_saturates(self):
        self.assertEqual(model.pin_step(0), (1, 0))
        self.assertEqual(model.pin_step(253), (254, 0))
        self.assertEqual(model.pin_step(254), (255, model.STATUS_PIN_SATURATED))
        self.assertEqual(model.pin_step(255), (255, model.STATUS_PIN_SATURATED))

    def test_unpin_floor_and_hold(self):
        self.assertEqual(model.unpin_step(1), (0, 0))
        self.assertEqual(model.unpin_step(254), (253, 0))
        self.assertEqual(model.unpin_step(0), (0, model.STATUS_UNPIN_AT_ZERO))
        self.assertEqual(model.unpin_step(255), (255, model.STATUS_PIN_SATURATED))

    def test_sticky_bits(self):
        mover = model.MoverModel()
        mover.pin_repair(3, 255)
        mover.pin(3)
        mover.unpin(4)
        mover.unpin(3)
        self.assertEqual(mover.pin_count(3), 255)
        self.assertEqual(mover.core_status(), model.STATUS_PIN_SATURATED | model.STATUS_UNPIN_AT_ZERO)
        mover.clear_status(model.STATUS_PIN_SATURATED)
        self.assertEqual(mover.core_status(), model.STATUS_UNPIN_AT_ZERO)

    def test_pin_to_255_sets_saturated(self):
        mover = model.MoverModel()
        mover.pin_repair(3, 254)
        mover.pin(3)
        self.assertEqual(mover.pin_count(3), 255)
        self.assertEqual(mover.core_status(), model.STATUS_PIN_SATURATED)

    def test_unpin_and_undo_of_255_set_saturated(self):
        mover = model.MoverModel()
        mover.pin_repair(3, 255)
        mover.unpin(3)
        self.assertEqual(mover.core_status(), model.STATUS_PIN_SATURATED)
        mover.clear_status(model.STATUS_PIN_SATURATED)
        mover.undo(3)
        self.assertEqual(mover.pin_count(3), 255)
        self.assertEqual(mover.core_status(), model.STATUS_PIN_SATURATED)

    def test_counts_below_limit_set_nothing(self):
        mover = model.MoverModel()
        mover.pin_repair(3, 253)
        mover.pin(3)
        mover.unpin(3)
        mover.pin_repair(4, 254)
        mover.unpin(4)
        self.assertEqual(mover.core_status(), 0)

    def test_ahb_write_keeps_count(self):
        mover = model.MoverModel()
        mover.pin(9)
        mover.ahb_table_write(9, 0xFFFF_FFFF)
        self.assertEqual(mover.table[9], 0x01FF_FFFF)


class DropTest(unittest.TestCase):

    def test_cause_priority(self):
        self.assertEqual(model.drop_cause_at_start(False, False, False), model.DROP_FRAMING)
        self.assertEqual(model.drop_cause_at_start(True, False, False), model.DROP_GENERATION)
        self.assertEqual(model.drop_cause_at_start(True, True, False), model.DROP_NO_KEY)
        self.assertIsNone(model.drop_cause_at_start(True, True, True))

    def test_framing_drop_undoes_pin_ignores_unpin(self):
        mover = mover_with_slots(1, 2)
        program(mover, 5, 1, 2, generation=0x99)
        mover.run_units([(header_for(5, generation=0x10, pin=1, unpin=1), [], False)])
        self.assertEqual(mover.pin_count(5), 0)
        self.assertEqual(mover.table_log, [("lookup", 5), ("undo", 5)])
        self.assertEqual(mover.counters[model.COUNT_DROP_FRAMING], 1)
        self.assertTrue(mover.core_status() & model.STATUS_FRAMING_ERROR)

    def test_no_key_drop_unpins(self):
        mover = mover_with_slots(1)
        program(mover, 5, 1, 2)
        mover.pin_repair(5, 3)
        mover.run_units([(header_for(5, unpin=1), [0] * 256, True)])
        self.assertEqual(mover.pin_count(5), 2)
        self.assertEqual(mover.counters[model.COUNT_DROP_NO_KEY], 1)

    def test_drop_at_end(self):
        mover = mover_with_slots(1, 2)
        program(mover, 5, 1, 2)
        program(mover, 6, 1, 2)
        output = mover.run_units([
            (header_for(5, unpin=1, pin=1), [0] * 256, True),
            lambda m: program(m, 5, 1, 2, generation=0x11),
            (header_for(6), [0] * 256, True),
        ])
        self.assertEqual([header for header, _ in output], [header_for(6)])
        self.assertEqual(mover.counters[model.COUNT_DROP_GENERATION_END], 1)
        self.assertEqual(mover.pin_count(5), 0)

    def test_unpin_after_earlier_close(self):
        mover = mover_with_slots(1, 2)
        program(mover, 5, 1, 2)
        program(mover, 6, 1, 2, generation=0x20)
        mover.run_units([
            (header_for(5, unpin=1), [0] * 256, True),
            (header_for(6, unpin=1), [0] * 256, True),
        ])
        self.assertEqual(mover.table_log, [("lookup", 5), ("lookup", 6), ("close", 5), ("unpin", 6)])

    def test_close_queue_order(self):
        queue = model.CloseQueue()
        first, second = object(), object()
        queue.add(first)
        queue.add(second, ready=True)
        self.assertEqual(queue.pop_ready(), [])
        queue.mark_ready(first)
        self.assertEqual(queue.pop_ready(), [first, second])

    def test_stream_framing(self):
        good = [(0xAA, False)] + [(j, j == 255) for j in range(256)]
        early = [(0xBB, False)] + [(j, j == 9) for j in range(10)]
        missing = [(0xCC, False)] + [(j, False) for j in range(256)] + [(0, False), (0, True)]
        units, discards = model.split_stream(early + missing + good)
        self.assertEqual([(header, ok) for header, _, ok in units], [(0xBB, False), (0xCC, False), (0xAA, True)])
        self.assertEqual(discards, 1)


class KeyStoreTest(unittest.TestCase):

    def test_pair_rule(self):
        mover = model.MoverModel()
        mover.write_key(4, model.KEY_KIND_DATA, 1)
        mover.write_key(4, model.KEY_KIND_TWEAK, 2)
        self.assertTrue(mover.slot_holds_key(4))
        mover.write_key(4, model.KEY_KIND_TWEAK, 3)
        self.assertEqual(mover.tweak_keys[4], 2)
        self.assertTrue(mover.core_status() & model.STATUS_KEY_ORDER_ERROR)
        mover.write_key(4, model.KEY_KIND_DATA, 5)
        self.assertFalse(mover.slot_holds_key(4))
        mover.write_key(4, model.KEY_KIND_TWEAK, 6)
        self.assertEqual(mover.counters[model.COUNT_KEY_WRITES_DONE], 4)
        self.assertEqual(mover.counters[model.COUNT_KEY_WRITES_DISCARDED], 1)

    def test_malformed_write(self):
        mover = model.MoverModel()
        mover.key_beat(1, 2, model.KEY_KIND_DATA, False)
        mover.key_beat(1, 2, model.KEY_KIND_DATA, True)
        for index in range(5):
            mover.key_beat(1, 2, model.KEY_KIND_DATA, index == 4)
        self.assertFalse(mover.data_flags[2])
        mover.write_key(2, model.KEY_KIND_DATA, 7)
        self.assertEqual(mover.counters[model.COUNT_KEY_WRITES_DISCARDED], 2)
        self.assertEqual(mover.data_keys[2], 7)
        self.assertTrue(mover.core_status() & model.STATUS_KEY_FORMAT_ERROR)


class PurgeTest(unittest.TestCase):

    def test_done_at_zero(self):
        mover = model.MoverModel()
        mover.pin(8)
        self.assertTrue(mover.purge_request(8))
        self.assertFalse(mover.purge_done_valid)
        self.assertFalse(mover.purge_request(9))
        mover.unpin(8)
        self.assertEqual(mover.purge_acknowledge(), 8)
        self.assertEqual(mover.counters[model.COUNT_PURGES_DONE], 1)

    def test_waits_for_framing_status(self):
        mover = model.MoverModel()
        mover.status |= model.STATUS_FRAMING_ERROR
        mover.purge_request(8)
        self.assertFalse(mover.purge_done_valid)
        mover.clear_status(model.STATUS_FRAMING_ERROR)
        self.assertTrue(mover.purge_done_valid)

    def test_recheck_only_on_write(self):
        mover = model.MoverModel()
        mover.pin(8)
        mover.purge_request(8)
        mover.table[8] = 0
        mover.pin(9)
        self.assertFalse(mover.purge_done_valid)
        mover.ahb_table_write(8, 0)
        self.assertTrue(mover.purge_done_valid)

    def test_cancel(self):
        mover = model.MoverModel()
        mover.pin(8)
        mover.purge_request(8)
        mover.purge_cancel()
        self.assertTrue(mover.purge_ready())
        mover.purge_request(9)
        mover.purge_cancel()
        self.assertEqual(mover.purge_acknowledge(), 9)
        self.assertEqual(mover.counters[model.COUNT_PURGES_CANCELLED], 1)


# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

class ScheduleTest(unittest.TestCase):

    def test_unit_cycles_full_width(self):
        self.assertEqual(model.unit_cycles(16), 4128)

    def test_unit_cycles_half_width(self):
        self.assertEqual(model.unit_cycles(8), 8256)

    def test_fifo_depth_needed(self):
        # a 2-block FIFO cannot absorb the forward engine's tweak slot
        self.assertEqual(model.unit_cycles(16, fifo_depth=2), 4131)

    def test_engines_wait_for_last_beat(self):
        # the last beat, both engines' slots of the unit, the forward engine's last pair and
        # the 256 blocks sent bound the first TLAST from below
        slot = model.slot_cycles(16)
        pairs = model.BLOCKS_PER_UNIT // 2
        bound = model.BEATS_PER_UNIT + (pairs + 1) * slot + slot + model.BLOCKS_PER_UNIT
        self.assertGreaterEqual(model.schedule(2)[0], bound)

    def test_decide_latency_moves_only_the_first_unit(self):
        first = model.schedule(6)
        for latency in (1, 7, 64):
            self.assertEqual(model.unit_cycles(16, decide_latency=latency), 4128)
            shifted = model.schedule(6, decide_latency=latency)
            self.assertEqual(shifted[0] - first[0], latency)
        with self.assertRaises(ValueError):
            model.schedule(2, decide_latency=-1)

    def test_header_to_keys(self):
        self.assertEqual(model.header_to_keys_cycles(False), 5)
        self.assertEqual(model.header_to_keys_cycles(True), 6)


# ----------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------

class VectorTest(unittest.TestCase):

    def test_file_matches_generator(self):
        with open(gen_cases.OUTPUT_FILE) as handle:
            self.assertEqual(handle.read(), gen_cases.render(gen_cases.build_units()))

    def test_record_decodes(self):
        with open(gen_cases.OUTPUT_FILE) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        self.assertEqual(len(words), gen_cases.RECORDS * gen_cases.RECORD_WORDS)
        record = words[5 * gen_cases.RECORD_WORDS:6 * gen_cases.RECORD_WORDS]
        mover = model.MoverModel()
        keys = [record[2 + 2 * k] | record[3 + 2 * k] << 128 for k in range(4)]
        descriptor = record[1]
        source, destination = (descriptor >> 40) & 0x3F, (descriptor >> 46) & 0x3F
        for slot, data_key, tweak_key in ((source, keys[0], keys[1]), (destination, keys[2], keys[3])):
            mover.write_key(slot, model.KEY_KIND_DATA, data_key)
            mover.write_key(slot, model.KEY_KIND_TWEAK, tweak_key)
        mover.ahb_table_write((descriptor >> 32) & 0xFF, descriptor & 0xFFFF_FFFF)
        output = mover.run_units([(record[0], record[16:272], True)])
        self.assertEqual(output, [(record[0], record[272:528])])


if __name__ == "__main__":
    unittest.main()
