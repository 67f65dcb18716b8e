# Reference model of the block selector

from dataclasses import dataclass

import numpy as np

RESIDUES = 8
ELEMENTS = 128
KEY_BEATS = 16
QUERY_BEATS = 64
QUERY_WORDS = 16
BEAT_LANES = 64
ROW_BLOCKS_MAX = 1024

SETTINGS_BITS = 31
DEFAULT_THRESHOLD = 0xE666
DEFAULT_SETTINGS = DEFAULT_THRESHOLD << 10
OUT_SHIFT_MAX = 16

ESTIMATE_MAX = (1 << 31) - 1
ESTIMATE_MIN = -(1 << 31)
ACCUMULATOR_BITS = 48

# Exponent table: floor(2^22 * 2^(-i/16) + 0.5) for i = 0..16
EXP_TABLE = (
    4194304, 4016479, 3846194, 3683128, 3526975, 3377443, 3234251, 3097129, 2965821,
    2840080, 2719670, 2604365, 2493948, 2388213, 2286960, 2190001, 2097152,
)
# Weight 0 from 16 binades below the row maximum (release 1.3; release 1.2 and earlier: 22 * 256)
EXP_LIMIT = 16 * 256
WEIGHT_BITS = 22

ROW_SEQ_BITS = 15


# FP8 E4M3 decode

def fp8_decode(byte):
    """Return (sign, significand, exponent) of an E4M3 byte, or None for NaN."""
    sign = (byte >> 7) & 1
    field = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if field == 15 and mantissa == 7:
        return None
    if field == 0:
        return sign, mantissa, 1
    return sign, 8 + mantissa, field


def product(query_byte, key_byte):
    """Exact product of two E4M3 bytes as an integer with LSB 2^-18 (0 for NaN)."""
    query = fp8_decode(query_byte)
    key = fp8_decode(key_byte)
    if query is None or key is None:
        return 0
    magnitude = (query[1] * key[1]) << (query[2] + key[2] - 2)
    return -magnitude if query[0] ^ key[0] else magnitude


def _product_table():
    table = np.zeros((256, 256), dtype=np.int64)
    for query_byte in range(256):
        for key_byte in range(256):
            table[query_byte, key_byte] = product(query_byte, key_byte)
    return table


PRODUCT_TABLE = _product_table()


# Beat and word layouts

def bytes_of(value, count):
    """Split an integer into count bytes, byte e at bits [8e+7:8e]."""
    return np.frombuffer(value.to_bytes(count, "little"), dtype=np.uint8)


def value_of(byte_array):
    return int.from_bytes(bytes(np.asarray(byte_array, dtype=np.uint8)), "little")


def key_beats(summary):
    """Key summary [residue][element] to 16 beats of 512 bits."""
    summary = np.asarray(summary, dtype=np.uint8)
    beats = []
    for beat in range(KEY_BEATS):
        half = beat % 2
        beats.append(value_of(summary[beat // 2, 64 * half:64 * half + 64]))
    return beats


def query_words(summary):
    """Query summary [residue][element] to 16 words of 512 bits."""
    return key_beats(summary)


def query_beats(summary):
    """Query summary to 64 beats of 128 bits: beat j is bits [128*(j%4)+127 : 128*(j%4)] of word j/4."""
    beats = []
    for word in query_words(summary):
        for quarter in range(4):
            beats.append((word >> (128 * quarter)) & ((1 << 128) - 1))
    return beats


def words_from_query_beats(beats):
    if len(beats) != QUERY_BEATS:
        raise ValueError("a query summary has %d beats" % QUERY_BEATS)
    words = []
    for word in range(QUERY_WORDS):
        value = 0
        for quarter in range(4):
            value |= beats[4 * word + quarter] << (128 * quarter)
        words.append(value)
    return words


def paired_query_word(beat):
    """Query word that key beat b meets: residue r pairs with 7 - r, same half."""
    return 2 * (7 - beat // 2) + beat % 2


# Scoring

def accumulate_beats(words, beats):
    """48-bit sum of the 1,024 products of one key block, from query words and key beats."""
    total = 0
    for beat in range(KEY_BEATS):
        query = bytes_of(words[paired_query_word(beat)], BEAT_LANES)
        key = bytes_of(beats[beat], BEAT_LANES)
        total += int(PRODUCT_TABLE[query, key].sum())
    return total


def accumulate_summaries(query_summary, key_summary):
    """Same sum from the summaries: q[r][e] * k[7-r][e] over r and e."""
    query = np.asarray(query_summary, dtype=np.uint8)
    key = np.asarray(key_summary, dtype=np.uint8)[::-1]
    return int(PRODUCT_TABLE[query, key].sum())


def sat32(value):
    return max(ESTIMATE_MIN, min(ESTIMATE_MAX, value))


def estimate(accumulator, out_shift):
    """Arithmetic shift by min(out_shift, 16), then saturate to 32 bits signed."""
    return sat32(accumulator >> min(out_shift, OUT_SHIFT_MAX))


# Exponent unit

def weight(x):
    """22-bit weight of an estimate that lies x below the row maximum."""
    if x < 0:
        raise ValueError("estimate above the row maximum")
    if x >= EXP_LIMIT:
        return 0
    octave = x >> 8
    step = (x >> 4) & 0xF
    fraction = x & 0xF
    upper = EXP_TABLE[step]
    lower = EXP_TABLE[step + 1]
    interpolated = upper - (((upper - lower) * fraction) >> 4)
    return interpolated >> (octave + 1)


# Selection

def select(weights, threshold):
    """Records in emission order as (index, weight, last), with the stop rule applied."""
    total = sum(weights)
    order = sorted(range(len(weights)), key=lambda index: (-weights[index], index))
    goal = threshold * total
    emitted = []
    running = 0
    for index in order:
        running += weights[index]
        if (running << 16) >= goal:
            emitted.append((index, weights[index], 1))
            return emitted
        emitted.append((index, weights[index], 0))
    raise AssertionError("stop rule never met")


def pack_index(row_seq, last, weight_value, key_index):
    return (
        ((row_seq & 0x7FFF) << 33)
        | ((last & 1) << 32)
        | ((weight_value & 0x3FFFFF) << 10)
        | (key_index & 0x3FF)
    )


def unpack_index(beat):
    return (beat >> 33) & 0x7FFF, (beat >> 32) & 1, (beat >> 10) & 0x3FFFFF, beat & 0x3FF


# Settings word

@dataclass(frozen=True)
class Settings:
    row_len: int = 0
    threshold: int = DEFAULT_THRESHOLD
    out_shift: int = 0

    @property
    def word(self):
        return (self.out_shift << 26) | (self.threshold << 10) | self.row_len

    @property
    def blocks(self):
        return self.row_len if self.row_len else ROW_BLOCKS_MAX

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x3FF, (word >> 10) & 0xFFFF, (word >> 26) & 0x1F)


# Settings ring

def ring_bits(word):
    """Bits of a settings word in the order they go on ring_in (LSB first)."""
    return [(word >> bit) & 1 for bit in range(SETTINGS_BITS)]


class SettingsRing:
    """Shift register and latest register of the ring, one ring_clk edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shift_register = DEFAULT_SETTINGS
        self.latest = DEFAULT_SETTINGS

    @property
    def ring_out(self):
        return self.shift_register & 1

    def edge(self, ring_shift, ring_update, ring_in):
        # Update takes the value from before this edge's shift
        if ring_update:
            self.latest = self.shift_register
        if ring_shift:
            self.shift_register = (ring_in << 30) | (self.shift_register >> 1)


# Whole block

@dataclass
class RowResult:
    accumulators: list
    estimates: list
    row_max: int
    weights: list
    total: int
    records: list
    beats: list


class BlockSelector:
    """Rows in port order; row_seq counts from 0 after a core reset."""

    def __init__(self):
        self.row_seq = 0

    def run_row(self, query_summary, key_summaries, settings):
        if len(key_summaries) != settings.blocks:
            raise ValueError("row has %d key blocks, settings say %d" % (len(key_summaries), settings.blocks))
        words = query_words(query_summary)

        # Score every key block
        accumulators = [accumulate_beats(words, key_beats(key)) for key in key_summaries]
        estimates = [estimate(value, settings.out_shift) for value in accumulators]

        # Weights and total
        row_max = max(estimates)
        weights = [weight(row_max - value) for value in estimates]
        total = sum(weights)

        # Sort and stop
        records = select(weights, settings.threshold)
        beats = [pack_index(self.row_seq, last, value, index) for index, value, last in records]
        result = RowResult(accumulators, estimates, row_max, weights, total, records, beats)
        self.row_seq = (self.row_seq + 1) % (1 << ROW_SEQ_BITS)
        return result
