# Unit tests of the reference model

import math
import random
import unittest

import numpy as np

import bse_model as model


def summary_filled(byte):
    return np.full((model.RESIDUES, model.ELEMENTS), byte, dtype=np.uint8)


class Fp8Test(unittest.TestCase):

    def test_nan_both_signs(self):
        self.assertIsNone(model.fp8_decode(0x7F))
        self.assertIsNone(model.fp8_decode(0xFF))
        self.assertEqual(model.product(0x7F, 0x38), 0)
        self.assertEqual(model.product(0x38, 0xFF), 0)
        self.assertEqual(model.product(0x7F, 0xFF), 0)

    def test_zero_both_signs(self):
        self.assertEqual(model.fp8_decode(0x00), (0, 0, 1))
        self.assertEqual(model.fp8_decode(0x80), (1, 0, 1))
        self.assertEqual(model.product(0x80, 0x7E), 0)
        self.assertEqual(model.product(0x00, 0xFE), 0)

    def test_smallest_subnormal(self):
        self.assertEqual(model.fp8_decode(0x01), (0, 1, 1))
        self.assertEqual(model.fp8_decode(0x81), (1, 1, 1))

        # 2^-9 * 2^-9 = 2^-18, one LSB
        self.assertEqual(model.product(0x01, 0x01), 1)
        self.assertEqual(model.product(0x81, 0x01), -1)

    def test_largest_finite(self):
        self.assertEqual(model.fp8_decode(0x7E), (0, 14, 15))
        self.assertEqual(model.fp8_decode(0xFE), (1, 14, 15))

        # 448 * 2^-9 = 0.875, so 0.875 * 2^18
        self.assertEqual(model.product(0x7E, 0x01), 229376)

    def test_one(self):
        self.assertEqual(model.fp8_decode(0x38), (0, 8, 7))
        self.assertEqual(model.product(0x38, 0x38), 1 << 18)
        self.assertEqual(model.product(0xB8, 0x38), -(1 << 18))

    def test_smallest_normal_and_largest_subnormal(self):
        self.assertEqual(model.product(0x08, 0x01), 8)
        self.assertEqual(model.product(0x07, 0x01), 7)
        self.assertEqual(model.product(0x77, 0x01), 15 << 13)
        self.assertEqual(model.product(0x78, 0x01), 8 << 14)

    def test_values_against_fractions(self):
        for byte in range(256):
            decoded = model.fp8_decode(byte)
            if decoded is None:
                continue
            sign, significand, exponent = decoded
            field = (byte >> 3) & 0xF
            mantissa = byte & 7
            if field:
                expected = (1 + mantissa / 8) * 2.0 ** (field - 7)
            else:
                expected = (mantissa / 8) * 2.0 ** -6
            self.assertEqual((-1) ** sign * significand * 2.0 ** (exponent - 10), (-1) ** sign * expected)


class ProductTest(unittest.TestCase):

    def test_extremes(self):
        self.assertEqual(model.product(0x7E, 0x7E), 196 << 28)
        self.assertEqual(model.product(0x7E, 0xFE), -(196 << 28))
        self.assertEqual(model.product(0xFE, 0xFE), 196 << 28)
        self.assertEqual(int(model.PRODUCT_TABLE.max()), 196 << 28)
        self.assertEqual(int(model.PRODUCT_TABLE.min()), -(196 << 28))

    def test_fits_37_bits(self):
        self.assertLess(int(np.abs(model.PRODUCT_TABLE).max()), 1 << 36)

    def test_table_matches_function(self):
        for query_byte in (0x00, 0x01, 0x38, 0x7E, 0x7F, 0x81, 0xFE, 0xFF):
            for key_byte in range(256):
                self.assertEqual(int(model.PRODUCT_TABLE[query_byte, key_byte]), model.product(query_byte, key_byte))

    def test_block_sum_extremes(self):
        largest = summary_filled(0x7E)
        self.assertEqual(model.accumulate_summaries(largest, largest), 1024 * (196 << 28))
        self.assertEqual(model.accumulate_summaries(largest, summary_filled(0xFE)), -1024 * (196 << 28))
        self.assertLess(1024 * (196 << 28), 1 << (model.ACCUMULATOR_BITS - 1))


class LayoutTest(unittest.TestCase):

    def test_key_beat_placement(self):
        summary = np.zeros((8, 128), dtype=np.uint8)
        summary[3, 70] = 0xAB
        beats = model.key_beats(summary)
        self.assertEqual(beats[7], 0xAB << 48)
        self.assertEqual(sum(1 for beat in beats if beat), 1)

    def test_query_beat_placement(self):
        summary = np.zeros((8, 128), dtype=np.uint8)
        summary[1, 127] = 0x5C
        beats = model.query_beats(summary)

        # Word 3, element 63: bits 511:504, so beat 15 bits 127:120
        self.assertEqual(beats[15], 0x5C << 120)
        self.assertEqual(sum(1 for beat in beats if beat), 1)

    def test_query_round_trip(self):
        rng = np.random.default_rng(5)
        summary = rng.integers(0, 256, (8, 128), dtype=np.uint8)
        self.assertEqual(model.words_from_query_beats(model.query_beats(summary)), model.query_words(summary))

    def test_pairing(self):
        self.assertEqual(model.paired_query_word(0), 14)
        self.assertEqual(model.paired_query_word(1), 15)
        self.assertEqual(model.paired_query_word(14), 0)
        self.assertEqual(model.paired_query_word(15), 1)

    def test_beats_match_summaries(self):
        rng = np.random.default_rng(11)
        for _ in range(20):
            query = rng.integers(0, 256, (8, 128), dtype=np.uint8)
            key = rng.integers(0, 256, (8, 128), dtype=np.uint8)
            by_beats = model.accumulate_beats(model.query_words(query), model.key_beats(key))
            self.assertEqual(by_beats, model.accumulate_summaries(query, key))

    def test_antidiagonal(self):
        query = np.zeros((8, 128), dtype=np.uint8)
        key = np.zeros((8, 128), dtype=np.uint8)
        query[2, 9] = 0x38
        key[5, 9] = 0x38
        self.assertEqual(model.accumulate_summaries(query, key), 1 << 18)
        key[5, 9] = 0
        key[2, 9] = 0x38
        self.assertEqual(model.accumulate_summaries(query, key), 0)


class EstimateTest(unittest.TestCase):

    def test_saturate_high(self):
        self.assertEqual(model.estimate((1 << 31) - 1, 0), (1 << 31) - 1)
        self.assertEqual(model.estimate(1 << 31, 0), (1 << 31) - 1)
        self.assertEqual(model.estimate(1024 * (196 << 28), 0), (1 << 31) - 1)

    def test_saturate_low(self):
        self.assertEqual(model.estimate(-(1 << 31), 0), -(1 << 31))
        self.assertEqual(model.estimate(-(1 << 31) - 1, 0), -(1 << 31))
        self.assertEqual(model.estimate(-1024 * (196 << 28), 0), -(1 << 31))

    def test_largest_sum_at_shift_16(self):
        self.assertEqual(model.estimate(1024 * (196 << 28), 16), 822083584)
        self.assertEqual(model.estimate(-1024 * (196 << 28), 16), -822083584)

    def test_arithmetic_shift_floors(self):
        self.assertEqual(model.estimate(-1, 16), -1)
        self.assertEqual(model.estimate(1, 16), 0)
        self.assertEqual(model.estimate(-65536, 16), -1)
        self.assertEqual(model.estimate(-65537, 16), -2)
        self.assertEqual(model.estimate(65535, 16), 0)

    def test_shift_clamp(self):
        for out_shift in (17, 20, 31):
            self.assertEqual(model.estimate(-(5 << 20) - 3, out_shift), model.estimate(-(5 << 20) - 3, 16))
        self.assertEqual(model.estimate(1 << 20, 31), 16)


class ExponentTest(unittest.TestCase):

    def test_table_formula(self):
        for step, value in enumerate(model.EXP_TABLE):
            self.assertEqual(value, math.floor(2 ** 22 * 2 ** (-step / 16) + 0.5))

    def test_hand_worked(self):
        self.assertEqual(model.weight(0), 2097152)
        self.assertEqual(model.weight(1), 2091595)
        self.assertEqual(model.weight(16), 2008239)
        self.assertEqual(model.weight(255), 1051478)
        self.assertEqual(model.weight(256), 1048576)
        self.assertEqual(model.weight(3840), 64)
        self.assertEqual(model.weight((1 << 33) - 1), 0)

    def test_cutoff_at_16_binades(self):
        # Release 1.3 weighs nothing from x = 4096 (16 * 256) on; worked by hand:
        # x = 4095: n = 15, i = 15, r = 15; 2190001 - ((2190001 - 2097152) * 15 >> 4) = 2190001 - 87045
        # = 2102956, shifted right by 16 gives 32.
        self.assertEqual(model.EXP_LIMIT, 4096)
        self.assertEqual(model.weight(4095), 32)
        self.assertEqual(model.weight(4096), 0)
        self.assertEqual(model.weight(5631), 0)
        self.assertEqual(model.weight(5632), 0)
        for x in range(4096, 5632):
            self.assertEqual(model.weight(x), 0)
        self.assertEqual(min(model.weight(x) for x in range(4096)), 32)

    def test_monotonic_and_bounded(self):
        previous = model.weight(0)
        for x in range(1, model.EXP_LIMIT + 1):
            value = model.weight(x)
            self.assertLessEqual(value, previous)
            previous = value
        self.assertLess(model.weight(0), 1 << model.WEIGHT_BITS)

    def test_close_to_exact(self):
        # Linear interpolation over 1/16 of an octave errs by at most (ln 2 / 16)^2 / 8, about 2.4e-4
        for x in range(0, model.EXP_LIMIT, 7):
            exact = 2 ** 21 * 2 ** (-x / 256)
            self.assertLessEqual(abs(model.weight(x) - exact), 2 + exact * 2.4e-4)


class SelectTest(unittest.TestCase):

    def test_threshold_zero_emits_one(self):
        self.assertEqual(model.select([1 << 19, 1 << 21, 1 << 20], 0), [(1, 1 << 21, 1)])

    def test_threshold_one_emits_one(self):
        self.assertEqual(model.select([1 << 19, 1 << 21, 1 << 20], 1), [(1, 1 << 21, 1)])

    def test_threshold_half(self):
        self.assertEqual(model.select([1 << 19, 1 << 21, 1 << 20], 0x8000), [(1, 1 << 21, 1)])

    def test_threshold_all(self):
        emitted = model.select([1 << 19, 1 << 21, 1 << 20], 0xFFFF)
        self.assertEqual(emitted, [(1, 1 << 21, 0), (2, 1 << 20, 0), (0, 1 << 19, 1)])

    def test_exact_equality_stops(self):
        self.assertEqual(model.select([1 << 21, 1 << 21], 0x8000), [(0, 1 << 21, 1)])
        self.assertEqual(len(model.select([1 << 21, 1 << 21], 0x8001)), 2)

    def test_ties_to_lower_index(self):
        emitted = model.select([5, 7, 7, 5, 7], 0xFFFF)
        self.assertEqual([record[0] for record in emitted], [1, 2, 4, 0, 3])

    def test_zero_weights_never_emitted(self):
        self.assertEqual(model.select([0, 1 << 21, 0], 0xFFFF), [(1, 1 << 21, 1)])

    def test_small_tail_left_out(self):
        # The tail of 20 is below 1/65536 of the total, so 0xFFFF stops at the first record
        self.assertEqual(len(model.select([1 << 21] + [1] * 20, 0xFFFF)), 1)


class PackingTest(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(model.pack_index(0x7FFF, 1, 0x3FFFFF, 0x3FF), (1 << 48) - 1)
        self.assertEqual(model.pack_index(1, 0, 1 << 21, 5), (1 << 33) | (1 << 31) | 5)
        self.assertEqual(model.unpack_index(model.pack_index(77, 1, 12345, 1000)), (77, 1, 12345, 1000))

    def test_settings_word(self):
        self.assertEqual(model.Settings().word, 0x3999800)
        self.assertEqual(model.Settings(17, 0x8000, 20).word, 0x52000011)
        self.assertEqual(model.Settings.from_word(0x52000011), model.Settings(17, 0x8000, 20))
        self.assertEqual(model.Settings(0).blocks, 1024)
        self.assertEqual(model.Settings(1).blocks, 1)


class RingTest(unittest.TestCase):

    def test_reset_value(self):
        ring = model.SettingsRing()
        self.assertEqual(ring.shift_register, model.DEFAULT_SETTINGS)
        self.assertEqual(ring.latest, model.DEFAULT_SETTINGS)

    def test_shift_order(self):
        word = model.Settings(9, 0x1234, 3).word
        ring = model.SettingsRing()
        bits = model.ring_bits(word)
        ring.edge(1, 0, bits[0])
        self.assertEqual(ring.shift_register >> 30, bits[0])
        for bit in bits[1:]:
            ring.edge(1, 0, bit)
        self.assertEqual(ring.shift_register, word)
        self.assertEqual(ring.ring_out, word & 1)
        self.assertEqual(ring.latest, model.DEFAULT_SETTINGS)
        ring.edge(0, 1, 0)
        self.assertEqual(ring.latest, word)

    def test_update_with_shift_takes_old_value(self):
        ring = model.SettingsRing()
        ring.edge(1, 1, 1)
        self.assertEqual(ring.latest, model.DEFAULT_SETTINGS)
        self.assertEqual(ring.shift_register, (1 << 30) | (model.DEFAULT_SETTINGS >> 1))

    def test_ring_out_passes_word_on(self):
        ring = model.SettingsRing()
        first = model.Settings(5, 0xFFFF, 16).word
        second = model.Settings(8, 0, 2).word
        seen = []
        for bit in model.ring_bits(first) + model.ring_bits(second):
            seen.append(ring.ring_out)
            ring.edge(1, 0, bit)
        self.assertEqual(ring.shift_register, second)
        self.assertEqual(seen[31:], model.ring_bits(first))


class RowTest(unittest.TestCase):

    def test_hand_worked_row(self):
        query = summary_filled(0x01)
        keys = []
        for count in (16, 0, 32):
            key = np.zeros((8, 128), dtype=np.uint8)
            key.reshape(-1)[:count] = 0x01
            keys.append(key)
        selector = model.BlockSelector()
        result = selector.run_row(query, keys, model.Settings(3, 0xFFFF, 0))
        self.assertEqual(result.estimates, [16, 0, 32])
        self.assertEqual(result.weights, [2008239, 1923097, 2097152])
        self.assertEqual(result.total, 6028488)
        self.assertEqual(result.records, [(2, 2097152, 0), (0, 2008239, 0), (1, 1923097, 1)])
        self.assertEqual(result.beats[0], model.pack_index(0, 0, 2097152, 2))
        second = selector.run_row(query, keys[:1], model.Settings(1, 0, 4))
        self.assertEqual(second.estimates, [1])
        self.assertEqual(second.beats, [model.pack_index(1, 1, 2097152, 0)])

    def test_row_length_checked(self):
        with self.assertRaises(ValueError):
            model.BlockSelector().run_row(summary_filled(0), [summary_filled(0)], model.Settings(2, 0, 0))

    def test_row_seq_wraps(self):
        selector = model.BlockSelector()
        selector.row_seq = 0x7FFF
        selector.run_row(summary_filled(0x38), [summary_filled(0x38)], model.Settings(1, 0, 0))
        self.assertEqual(selector.row_seq, 0)

    def test_random_rows_obey_rules(self):
        rng = random.Random(3)
        generator = np.random.default_rng(3)
        for _ in range(5):
            blocks = rng.choice((1, 2, 3, 9, 17))
            query = generator.integers(0, 256, (8, 128), dtype=np.uint8)
            keys = [generator.integers(0, 256, (8, 128), dtype=np.uint8) for _ in range(blocks)]
            settings = model.Settings(blocks, rng.randrange(1 << 16), rng.randrange(32))
            result = model.BlockSelector().run_row(query, keys, settings)
            self.assertGreaterEqual(result.total, 1 << 21)
            self.assertEqual(result.records[-1][2], 1)
            self.assertTrue(all(record[1] > 0 for record in result.records))
            self.assertTrue(all(abs(value) < 1 << (model.ACCUMULATOR_BITS - 1) for value in result.accumulators))


if __name__ == "__main__":
    unittest.main()
