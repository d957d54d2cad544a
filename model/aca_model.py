#!/usr/bin/env python3
"""Sunflower-ACA reference model."""

import argparse
import collections
import random
import sys

BUCKETS_PER_WORD = 8
MANTISSA_BITS = 14
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1
EXPONENT_BITS = 5
EXPONENT_MAX = (1 << EXPONENT_BITS) - 1
ESTIMATE_MASK = (1 << (EXPONENT_BITS + MANTISSA_BITS)) - 1

DATA_BITS = MANTISSA_BITS * BUCKETS_PER_WORD + EXPONENT_BITS
CHECK_BITS = 7
PARITY_BIT = DATA_BITS + CHECK_BITS
CODE_BITS = PARITY_BIT + 1
WORD_BITS = 128
DATA_MASK = (1 << DATA_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1

ROWS = 4
WORDS = 256
FORWARD_SLOTS = 4
KEY_BITS = 104
KEY_MASK = (1 << KEY_BITS) - 1
LENGTH_MASK = (1 << 14) - 1
CLASS_MASK = 0xF
MASK32 = 0xFFFFFFFF

ROW_POLYNOMIALS = (0x805, 0x82B, 0x925, 0x8E1)
INDEX_BITS = 11
CRC32_POLYNOMIAL = 0x04C11DB7
CRC32_SEED = 0xFFFFFFFF

FLAG_WORDS = 128
FLAG_WORD_BITS = 64
REPORT_DEPTH = 64
REFUSED_MAX = 0xFFFF
COUNTER_MAX = MASK32
THRESH_RESET = ESTIMATE_MASK

# The flag lookup of a descriptor updated in slot s is modelled in slot
# s + DEFAULT_FLAG_LAG, which is the cycle after the edge-10 heavy flag.
DEFAULT_FLAG_LAG = 8

CLEAN, CORRECTED, UNCORRECTABLE = "clean", "corrected", "uncorrectable"


def parity(value):
    return value.bit_count() & 1


def rotl(value, shift):
    value &= MASK32
    return ((value << shift) | (value >> (32 - shift))) & MASK32


def crc(message, length, seed, polynomial, width):
    """Bit-serial CRC, MSB first, no reflection or inversion."""
    top = width - 1
    mask = (1 << width) - 1
    reg = seed & mask
    for position in range(length - 1, -1, -1):
        feedback = ((reg >> top) ^ (message >> position)) & 1
        reg = (reg << 1) & mask
        if feedback:
            reg ^= polynomial & mask
    return reg


def row_index(key, seed, row):
    return crc(key, KEY_BITS, seed, ROW_POLYNOMIALS[row], INDEX_BITS)


def key_crc32(key):
    return crc(key, KEY_BITS, CRC32_SEED, CRC32_POLYNOMIAL, 32)


def mix(key_hash, row_key, sequence):
    """Random word of one row from the key CRC-32, row key and n."""
    x0 = (key_hash ^ row_key ^ sequence) & MASK32
    x1 = x0 ^ rotl(x0, 5) ^ (rotl(x0, 1) & rotl(x0, 2))
    return x1 ^ rotl(x1, 11) ^ (rotl(x1, 3) & rotl(x1, 7))


def split_random(word):
    """Compare values and rounding bits (rb, qb, rp, qp) of both banks."""
    byte_compare = word & 0x7FFFFFFF
    packet_compare = rotl(word, 16) & 0x7FFFFFFF
    byte_round = 0
    packet_round = 0
    for k in range(BUCKETS_PER_WORD):
        byte_round |= (((word >> (k + 8)) ^ (word >> (31 - k))) & 1) << k
        packet_round |= (((word >> k) ^ (word >> (23 - k))) & 1) << k
    return byte_compare, byte_round, packet_compare, packet_round


# SEC-DED code

def _data_positions():
    positions = []
    candidate = 1
    while len(positions) < DATA_BITS:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return tuple(positions)


DATA_POSITIONS = _data_positions()
DATA_AT_POSITION = {position: bit for bit, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = tuple(
    sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> i & 1)
    for i in range(CHECK_BITS))


def check_bits(data):
    return sum(parity(data & mask) << i for i, mask in enumerate(CHECK_MASKS))


def encode(data):
    word = (data & DATA_MASK) | check_bits(data) << DATA_BITS
    return word | parity(word) << PARITY_BIT


def decode(word):
    """Return (data, outcome) of a stored 128-bit word."""
    data = word & DATA_MASK
    stored = (word >> DATA_BITS) & ((1 << CHECK_BITS) - 1)
    syndrome = check_bits(data) ^ stored

    # correct a data bit, or keep the data when the error is in a check bit
    if parity(word & CODE_MASK):
        bit = DATA_AT_POSITION.get(syndrome)
        if bit is not None:
            data ^= 1 << bit
        return data, CORRECTED
    if syndrome:
        return data, UNCORRECTABLE
    return data, CLEAN


# Counter word

def unpack(data):
    mantissas = [(data >> (MANTISSA_BITS * k)) & MANTISSA_MAX
                 for k in range(BUCKETS_PER_WORD)]
    return mantissas, (data >> (MANTISSA_BITS * BUCKETS_PER_WORD)) & EXPONENT_MAX


def pack(mantissas, exponent):
    data = exponent << (MANTISSA_BITS * BUCKETS_PER_WORD)
    for k, mantissa in enumerate(mantissas):
        data |= mantissa << (MANTISSA_BITS * k)
    return data


def increment(amount, exponent, compare):
    """inc(e): amount scaled by 2**-e with random rounding."""
    low_mask = (1 << exponent) - 1
    return (amount >> exponent) + ((compare & low_mask) < (amount & low_mask))


def halve(value, round_bit):
    return (value >> 1) + (value & round_bit & 1)


def normalize(mantissa, exponent):
    while exponent > 0 and not mantissa >> (MANTISSA_BITS - 1) & 1:
        mantissa <<= 1
        exponent -= 1
    return exponent << MANTISSA_BITS | mantissa


def estimate_value(estimate):
    return (estimate & MANTISSA_MAX) << (estimate >> MANTISSA_BITS)


def update_word(data, bucket, amount, compare, rounding):
    """Add amount to one bucket; return (new data, normalized estimate)."""
    mantissas, exponent = unpack(data)
    total = mantissas[bucket] + increment(amount, exponent, compare)

    # rescale on overflow, or saturate the target at exponent 31
    if total <= MANTISSA_MAX:
        mantissas[bucket] = total
    elif exponent < EXPONENT_MAX:
        mantissas[bucket] = total
        mantissas = [halve(m, rounding >> k) for k, m in enumerate(mantissas)]
        exponent += 1
    else:
        mantissas[bucket] = MANTISSA_MAX

    return pack(mantissas, exponent), normalize(mantissas[bucket], exponent)


def export_beats(data):
    return [(data >> (16 * j)) & 0xFFFF for j in range(WORD_BITS // 16)]


# Revision B0 weighting

WEIGHT_CLASSES = CLASS_MASK + 1
WEIGHT_FULL = 128
WEIGHT_RESET = WEIGHT_FULL << 8 | WEIGHT_FULL
FRACTION_BITS = 7
FRACTION_MASK = (1 << FRACTION_BITS) - 1
THRESH_B0_DROPPED = 9
THRESH_B0_MASK = ESTIMATE_MASK & ~((1 << THRESH_B0_DROPPED) - 1)
THRESH_B0_RESET = 0


def stored_weight(field):
    """Weight of an 8-bit field: any value with bit 7 set counts as 128."""
    return WEIGHT_FULL if field & 0x80 else field & 0x7F


def split_fraction(word):
    """Fraction bits (fb, fp) of the byte and packet banks."""
    return ((word >> 25) ^ word) & FRACTION_MASK, (word >> 9) & FRACTION_MASK


def weighted_amount(amount, weight, fraction):
    """a x w / 128, rounded up when the fraction bits are below the remainder."""
    product = amount * stored_weight(weight)
    return (product >> FRACTION_BITS) + ((fraction & FRACTION_MASK) < (product & FRACTION_MASK))


def weighted_increment(amount, weight, exponent, compare, fraction):
    """inc(e) of the weighted amount as one compare of {r[e-1:0], f} with the product."""
    product = amount * stored_weight(weight)
    width = exponent + FRACTION_BITS
    random_value = (compare & ((1 << exponent) - 1)) << FRACTION_BITS | (fraction & FRACTION_MASK)
    return (product >> width) + (random_value < (product & ((1 << width) - 1)))


# Row tile

class Bank:
    """One bank: SRAM content and the forwarded copy of the last write."""

    def __init__(self):
        self.stored = [0] * WORDS
        self.newest = [0] * WORDS
        self.written = [None] * WORDS

    def read(self, word, slot):
        """Return (data, outcome); outcome is None for a forwarded copy."""
        last = self.written[word]
        if last is not None and slot - last <= FORWARD_SLOTS:
            return self.newest[word], None
        return decode(self.stored[word])

    def write(self, word, slot, data, flips=0):
        self.newest[word] = data
        self.stored[word] = encode(data) ^ flips
        self.written[word] = slot


class Tile:
    """One row: byte and packet banks in lockstep."""

    def __init__(self):
        self.bytes = Bank()
        self.packets = Bank()

    def _read(self, word, slot):
        byte_data, byte_outcome = self.bytes.read(word, slot)
        packet_data, packet_outcome = self.packets.read(word, slot)
        outcomes = (byte_outcome, packet_outcome)
        event = (CORRECTED in outcomes, UNCORRECTABLE in outcomes)
        return byte_data, packet_data, event

    def update(self, slot, index, length, random_bits):
        """Return (ret_bytes, ret_packets, (corrected, uncorrectable))."""
        return self._add(slot, index, length, 1, random_bits)

    def _add(self, slot, index, byte_amount, packet_amount, random_bits):
        word, bucket = index >> 3, (index & 7) % BUCKETS_PER_WORD
        byte_compare, byte_round, packet_compare, packet_round = split_random(random_bits)
        byte_data, packet_data, event = self._read(word, slot)

        byte_data, ret_bytes = update_word(byte_data, bucket, byte_amount, byte_compare, byte_round)
        packet_data, ret_packets = update_word(packet_data, bucket, packet_amount, packet_compare,
                                               packet_round)

        self.bytes.write(word, slot, byte_data)
        self.packets.write(word, slot, packet_data)
        return ret_bytes, ret_packets, event

    def sweep(self, slot, word):
        """Return (16 sweep beats, event) and clear the word."""
        byte_data, packet_data, event = self._read(word, slot)
        self.bytes.write(word, slot, 0)
        self.packets.write(word, slot, 0)
        return export_beats(byte_data) + export_beats(packet_data), event

    def inject(self, slot, word, bit_a, bit_b):
        byte_data, packet_data, event = self._read(word, slot)
        flips = (1 << bit_a) | (1 << bit_b)
        self.bytes.write(word, slot, byte_data, flips)
        self.packets.write(word, slot, packet_data, flips)
        return event


class TileB0(Tile):
    """One row of revision B0, with its own copy of the weight table."""

    def __init__(self):
        super().__init__()
        self.byte_weights = [WEIGHT_FULL] * WEIGHT_CLASSES
        self.packet_weights = [WEIGHT_FULL] * WEIGHT_CLASSES

    def write_weights(self, cls, byte_weight, packet_weight):
        self.byte_weights[cls] = byte_weight & 0xFF
        self.packet_weights[cls] = packet_weight & 0xFF

    def update(self, slot, index, length, random_bits, cls=0):
        byte_fraction, packet_fraction = split_fraction(random_bits)
        byte_amount = weighted_amount(length, self.byte_weights[cls], byte_fraction)
        packet_amount = weighted_amount(1, self.packet_weights[cls], packet_fraction)
        return self._add(slot, index, byte_amount, packet_amount, random_bits)


# Whole block

Lookup = collections.namedtuple(
    "Lookup", "due flag_index key cls bytes_heavy packets_heavy")


class AcaModel:
    """Sunflower-ACA at operation level, one call per slot."""

    tile_class = Tile

    def __init__(self, flag_lag=DEFAULT_FLAG_LAG, **config):
        self.flag_lag = flag_lag
        self.reset()
        self.configure(**config)

    def reset(self):
        """Core reset, including the post-reset clear."""
        self.seeds = [0] * ROWS
        self.keys = [0] * ROWS
        self.thresh_bytes = THRESH_RESET
        self.thresh_packets = THRESH_RESET

        self.tiles = [self.tile_class() for _ in range(ROWS)]
        self.slot = 0
        self.sequence = 0
        self.last_ecc = [(False, False)] * ROWS
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0

        self.epoch_count = 0
        self.sweep_busy = False
        self.ticks_missed = 0

        self.flag_words = [0] * FLAG_WORDS
        self.flag_valid = [False] * FLAG_WORDS
        self.reporting_epoch = 0
        self.lookups = collections.deque()
        self.reports = collections.deque()
        self.report_beat = 0
        self.refused = 0

    def configure(self, seeds=None, keys=None, thresh_bytes=None, thresh_packets=None):
        if seeds is not None:
            self.seeds = [seed & 0x7FF for seed in seeds]
        if keys is not None:
            self.keys = [key & MASK32 for key in keys]
        if thresh_bytes is not None:
            self.thresh_bytes = thresh_bytes & ESTIMATE_MASK
        if thresh_packets is not None:
            self.thresh_packets = thresh_packets & ESTIMATE_MASK

    # front-end functions

    def row_indexes(self, key):
        return [row_index(key, self.seeds[row], row) for row in range(ROWS)]

    def random_words(self, key, sequence):
        key_hash = key_crc32(key)
        return [mix(key_hash, self.keys[row], sequence) for row in range(ROWS)]

    @staticmethod
    def flag_index(indexes):
        return (indexes[1] & 3) << 11 | indexes[0]

    # slot operations

    def descriptor(self, key, length, cls=0):
        """Accept a descriptor; return (est_bytes, est_packets, est_heavy)."""
        if not (0 <= key <= KEY_MASK and 0 <= length <= LENGTH_MASK and 0 <= cls <= CLASS_MASK):
            raise ValueError("descriptor field out of range")
        indexes = self.row_indexes(key)
        words = self.random_words(key, self.sequence)
        self.sequence = (self.sequence + 1) & MASK32

        returns = []
        events = []
        for tile, index, word in zip(self.tiles, indexes, words):
            ret_bytes, ret_packets, event = self._row_update(tile, index, length, word, cls)
            returns.append((ret_bytes, ret_packets))
            events.append(event)
        self._count_ecc(events)

        # take minimum and heavy conditions
        est_bytes = min(ret[0] for ret in returns)
        est_packets = min(ret[1] for ret in returns)
        bytes_heavy, packets_heavy = self._heavy(est_bytes, est_packets, cls)
        if bytes_heavy or packets_heavy:
            self.lookups.append(Lookup(self.slot + self.flag_lag, self.flag_index(indexes),
                                       key, cls, bytes_heavy, packets_heavy))

        self._finish_slot()
        return est_bytes, est_packets, int(bytes_heavy or packets_heavy)

    def idle(self, slots=1):
        for _ in range(slots):
            self.last_ecc = [(False, False)] * ROWS
            self._finish_slot()

    def sweep(self, word):
        """Sweep one word in all rows; return the 17-beat sweep packet."""
        self._check_word(word)
        tile_beats = []
        events = []
        for tile in self.tiles:
            beats, event = tile.sweep(self.slot, word)
            tile_beats.append(beats)
            events.append(event)
        self._count_ecc(events)

        header = ((self.epoch_count - 1) & MASK32) << 32 | word
        packet = [header]
        for j in range(16):
            packet.append(sum(tile_beats[t][j] << (16 * t) for t in range(ROWS)))

        self._finish_slot(clear_flags=word == WORDS - 1)
        return packet

    def inject(self, word, bit_a, bit_b):
        """Error injection in all rows; bits count from 0 in the 128-bit word."""
        self._check_word(word)
        if not (0 <= bit_a < WORD_BITS and 0 <= bit_b < WORD_BITS):
            raise ValueError("injection bit out of range")
        self._count_ecc([tile.inject(self.slot, word, bit_a, bit_b) for tile in self.tiles])
        self._finish_slot()

    # epochs, reports and counters

    def end_epoch(self):
        """Epoch tick or EPOCH_NOW; return False if ignored."""
        if self.sweep_busy:
            self.ticks_missed = (self.ticks_missed + 1) & MASK32
            return False
        self.epoch_count = (self.epoch_count + 1) & MASK32
        self.sweep_busy = True
        return True

    def take_report_beat(self):
        """Host takes one report beat; return (data, last) or None."""
        if not self.reports:
            return None
        beats = self.reports[0]
        data = beats[self.report_beat]
        last = self.report_beat == 1
        if last:
            self.reports.popleft()
            self.report_beat = 0
        else:
            self.report_beat = 1
        return data, last

    @property
    def rpt_status(self):
        return self.refused << 16 | len(self.reports)

    def clear_ecc_counters(self):
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0

    def flag_set(self, flag_index):
        word, bit = divmod(flag_index, FLAG_WORD_BITS)
        return self.flag_valid[word] and bool(self.flag_words[word] >> bit & 1)

    # internals

    def _row_update(self, tile, index, length, word, cls):
        return tile.update(self.slot, index, length, word)

    def _heavy(self, est_bytes, est_packets, cls):
        return est_bytes >= self.thresh_bytes, est_packets >= self.thresh_packets

    @staticmethod
    def _check_word(word):
        if not 0 <= word < WORDS:
            raise ValueError("word address out of range")

    def _count_ecc(self, events):
        self.last_ecc = list(events)
        corrected = sum(event[0] for event in events)
        uncorrectable = sum(event[1] for event in events)
        self.ecc_corrected = min(self.ecc_corrected + corrected, COUNTER_MAX)
        self.ecc_uncorrectable = min(self.ecc_uncorrectable + uncorrectable, COUNTER_MAX)

    def _finish_slot(self, clear_flags=False):
        while self.lookups and self.lookups[0].due <= self.slot:
            self._lookup(self.lookups.popleft())

        # Lookups of this slot still see the old table, because the clear
        # takes effect at the end of the sweep slot for word 255.
        if clear_flags:
            self.flag_valid = [False] * FLAG_WORDS
            self.reporting_epoch = (self.reporting_epoch + 1) & 0xFFFF
            self.sweep_busy = False
        self.slot += 1

    def _lookup(self, lookup):
        word, bit = divmod(lookup.flag_index, FLAG_WORD_BITS)
        flags = self.flag_words[word] if self.flag_valid[word] else 0
        if flags >> bit & 1:
            return
        if len(self.reports) >= REPORT_DEPTH:
            self.refused = min(self.refused + 1, REFUSED_MAX)
            return

        beat0 = lookup.key & ((1 << 64) - 1)
        beat1 = (lookup.key >> 64 | lookup.cls << 40 | int(lookup.bytes_heavy) << 44
                 | int(lookup.packets_heavy) << 45 | self.reporting_epoch << 48)
        self.reports.append((beat0, beat1))

        # set the flag, writing the whole word when it was not valid
        self.flag_words[word] = flags | 1 << bit
        self.flag_valid[word] = True


class AcaModelB0(AcaModel):
    """Revision B0: a weight and a threshold per class and counter kind."""

    tile_class = TileB0

    def reset(self):
        super().reset()
        self.weights = [WEIGHT_RESET] * WEIGHT_CLASSES
        self.weight_queue = collections.deque()
        self.class_thresh_bytes = [THRESH_B0_RESET] * WEIGHT_CLASSES
        self.class_thresh_packets = [THRESH_B0_RESET] * WEIGHT_CLASSES

    def configure(self, seeds=None, keys=None, thresh_bytes=None, thresh_packets=None,
                  class_thresh_bytes=None, class_thresh_packets=None):
        """THRESH_BYTES and THRESH_PACKETS as in A0; a class threshold is one value for every class or a list of 16."""
        super().configure(seeds=seeds, keys=keys, thresh_bytes=thresh_bytes, thresh_packets=thresh_packets)
        if class_thresh_bytes is not None:
            self.class_thresh_bytes = self._per_class(class_thresh_bytes)
        if class_thresh_packets is not None:
            self.class_thresh_packets = self._per_class(class_thresh_packets)

    def write_threshold(self, cls, thresh_bytes=None, thresh_packets=None):
        """THRESH_BYTES_C and THRESH_PACKETS_C of one class."""
        if not 0 <= cls <= CLASS_MASK:
            raise ValueError("class out of range")
        if thresh_bytes is not None:
            self.class_thresh_bytes[cls] = thresh_bytes & THRESH_B0_MASK
        if thresh_packets is not None:
            self.class_thresh_packets[cls] = thresh_packets & THRESH_B0_MASK

    @staticmethod
    def _per_class(value):
        values = [value] * WEIGHT_CLASSES if isinstance(value, int) else list(value)
        if len(values) != WEIGHT_CLASSES:
            raise ValueError("a threshold list needs one value per class")
        return [v & THRESH_B0_MASK for v in values]

    # weight registers and operation 4

    def write_weight(self, cls, value):
        """Write WEIGHT_C; the tiles take it in a later weight_slot()."""
        if not 0 <= cls <= CLASS_MASK:
            raise ValueError("class out of range")
        byte_field = stored_weight(value & 0xFF)
        packet_field = stored_weight(value >> 8 & 0xFF)
        self.weights[cls] = packet_field << 8 | byte_field
        self.weight_queue.append((cls, byte_field, packet_field))

    def read_weight(self, cls):
        return self.weights[cls]

    @property
    def weight_pending(self):
        return bool(self.weight_queue)

    def weight_slot(self):
        """Send the oldest weight write to every tile; return (class, byte, packet)."""
        if not self.weight_queue:
            raise ValueError("no weight write pending")
        sent = self.weight_queue.popleft()
        for tile in self.tiles:
            tile.write_weights(*sent)
        self.last_ecc = [(False, False)] * ROWS
        self._finish_slot()
        return sent

    def free_slot(self, injection=None, sweep_word=None):
        """Fill a slot without a descriptor: a pending injection, else a held sweep, else a pending weight write.

        injection is (word, bit_a, bit_b) or None, and sweep_word the held sweep operation or None.
        Return ("inject",), ("sweep", packet), ("weight", (class, byte, packet)) or ("idle",).
        """
        if injection is not None:
            self.inject(*injection)
            return ("inject",)
        if sweep_word is not None:
            return ("sweep", self.sweep(sweep_word))
        if self.weight_queue:
            return ("weight", self.weight_slot())
        self.idle()
        return ("idle",)

    # internals

    def _row_update(self, tile, index, length, word, cls):
        return tile.update(self.slot, index, length, word, cls)

    def _heavy(self, est_bytes, est_packets, cls):
        """The A0 compare on all 19 bits, and the class compare on bits 18:9."""
        bytes_heavy, packets_heavy = super()._heavy(est_bytes, est_packets, cls)
        class_bytes = (est_bytes >> THRESH_B0_DROPPED) >= (self.class_thresh_bytes[cls] >> THRESH_B0_DROPPED)
        class_packets = (est_packets >> THRESH_B0_DROPPED) >= (self.class_thresh_packets[cls] >> THRESH_B0_DROPPED)
        return bytes_heavy and class_bytes, packets_heavy and class_packets


# Known-answer self-test

KNOWN_CASES = (
    ("zero", 0, (0, 0, 0, 0), (0, 0, 0, 0), 0),
    ("sample", 0x0123456789ABCDEF0123456789, (0x123, 0x456, 0x789, 0x7FF),
     (0xDEADBEEF, 0x01234567, 0x89ABCDEF, 0xFFFFFFFF), 5),
)


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.rng = random.Random(0xACA)

    def check(self, name, condition, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"  {status}  {name}{'  ' + detail if detail else ''}")
        if not condition:
            self.failures += 1

    @staticmethod
    def poly_mod(value, polynomial):
        """Remainder of GF(2) long division."""
        degree = polynomial.bit_length() - 1
        while value.bit_length() - 1 >= degree:
            value ^= polynomial << (value.bit_length() - 1 - degree)
        return value

    def crc_by_division(self, key, seed, polynomial, width):
        full = polynomial | 1 << width
        return self.poly_mod(seed << KEY_BITS ^ key << width, full)

    @staticmethod
    def mix_by_bits(x0):
        def bit(value, i):
            return value >> (i % 32) & 1
        x1 = sum((bit(x0, i) ^ bit(x0, i - 5) ^ (bit(x0, i - 1) & bit(x0, i - 2))) << i
                 for i in range(32))
        return sum((bit(x1, i) ^ bit(x1, i - 11) ^ (bit(x1, i - 3) & bit(x1, i - 7))) << i
                   for i in range(32))

    def test_known_values(self):
        print("known values")
        for name, key, seeds, keys, sequence in KNOWN_CASES:
            model = AcaModel(seeds=seeds, keys=keys)
            indexes = model.row_indexes(key)
            words = model.random_words(key, sequence)
            print(f"  case {name}: key 0x{key:026x} n {sequence}")
            print(f"    seeds {' '.join(f'0x{s:03x}' for s in seeds)}"
                  f"  keys {' '.join(f'0x{k:08x}' for k in keys)}")
            print(f"    crc32 0x{key_crc32(key):08x}")
            for row in range(ROWS):
                print(f"    row {row}: index 0x{indexes[row]:03x} (word {indexes[row] >> 3:3d},"
                      f" bucket {indexes[row] & 7})  random 0x{words[row]:08x}")

    def test_crc(self):
        print("crc")
        mismatches = 0
        for trial in range(2000):
            key = self.rng.getrandbits(KEY_BITS)
            if trial < 4:
                key = (0, KEY_MASK, 1, 1 << 103)[trial]
            for row in range(ROWS):
                seed = self.rng.getrandbits(INDEX_BITS)
                if row_index(key, seed, row) != self.crc_by_division(key, seed, ROW_POLYNOMIALS[row], 11):
                    mismatches += 1
            if key_crc32(key) != self.crc_by_division(key, CRC32_SEED, CRC32_POLYNOMIAL, 32):
                mismatches += 1
        self.check("bit-serial CRC-11 and CRC-32 equal polynomial division, 2000 keys",
                   mismatches == 0, f"{mismatches} mismatches")

        table = []
        for byte in range(256):
            reg = byte << 24
            for _ in range(8):
                reg = ((reg << 1) ^ (CRC32_POLYNOMIAL if reg >> 31 else 0)) & MASK32
            table.append(reg)
        table_mismatches = 0
        for _ in range(500):
            key = self.rng.getrandbits(KEY_BITS)
            reg = CRC32_SEED
            for byte in key.to_bytes(KEY_BITS // 8, "big"):
                reg = ((reg << 8) & MASK32) ^ table[(reg >> 24) ^ byte]
            table_mismatches += reg != key_crc32(key)
        self.check("CRC-32 equals a byte-table CRC-32/MPEG-2 of the 13 key bytes, 500 keys",
                   table_mismatches == 0)

        message = int.from_bytes(b"123456789", "big")
        check_value = crc(message, 72, CRC32_SEED, CRC32_POLYNOMIAL, 32)
        self.check("CRC-32/MPEG-2 check value of '123456789'", check_value == 0x0376E6E7,
                   f"0x{check_value:08x}")

        for row, polynomial in enumerate(ROW_POLYNOMIALS):
            reg, period = 1, 0
            while True:
                reg = (reg << 1) ^ (polynomial if reg >> 10 & 1 else 0)
                reg &= 0x7FF
                period += 1
                if reg == 1:
                    break
            self.check(f"row {row} polynomial 0x{polynomial:03x} has period 2047", period == 2047)

    def test_random(self):
        print("random bits")
        words = [self.rng.getrandbits(32) for _ in range(500)]
        self.check("mix equals bitwise definition, 500 words",
                   all(mix(w, 0, 0) == self.mix_by_bits(w) for w in words))
        good = True
        for w in words:
            rb, qb, rp, qp = split_random(w)
            good &= rb == sum((w >> i & 1) << i for i in range(31))
            good &= rp == sum((w >> ((i + 16) % 32) & 1) << i for i in range(31))
            good &= qb == sum(((w >> (k + 8) & 1) ^ (w >> (31 - k) & 1)) << k for k in range(8))
            good &= qp == sum(((w >> k & 1) ^ (w >> (23 - k) & 1)) << k for k in range(8))
        self.check("compare values and rounding bits equal their bitwise definition", good)

    def test_secded(self):
        print("sec-ded")
        self.check("data positions start 3 5 6 7 9 and end at 124",
                   DATA_POSITIONS[:5] == (3, 5, 6, 7, 9) and DATA_POSITIONS[-1] == 124)
        self.check("zero word is a code word", encode(0) == 0 and decode(0) == (0, CLEAN))

        words = [self.rng.getrandbits(DATA_BITS) for _ in range(200)]
        good = True
        for data in words:
            syndrome_check = 0
            for bit in range(DATA_BITS):
                if data >> bit & 1:
                    syndrome_check ^= DATA_POSITIONS[bit]
            code = encode(data)
            good &= (code >> DATA_BITS) & 0x7F == syndrome_check
            good &= parity(code) == 0 and code >> CODE_BITS == 0
        self.check("check bits equal XOR of data positions, 200 words", good)

        singles = 0
        single_bad = 0
        for data in words:
            code = encode(data)
            for bit in range(WORD_BITS):
                result = decode(code ^ 1 << bit)
                expected = (data, CORRECTED) if bit < CODE_BITS else (data, CLEAN)
                singles += 1
                single_bad += result != expected
        self.check(f"every single-bit error of 200 words ({singles} cases)", single_bad == 0,
                   f"{single_bad} wrong")

        doubles = 0
        double_bad = 0
        for data in words:
            code = encode(data)
            for _ in range(200):
                bit_a, bit_b = self.rng.sample(range(CODE_BITS), 2)
                corrupted = code ^ 1 << bit_a ^ 1 << bit_b
                doubles += 1
                double_bad += decode(corrupted) != (corrupted & DATA_MASK, UNCORRECTABLE)
        self.check(f"sampled double-bit errors ({doubles} cases) flagged, data as read",
                   double_bad == 0, f"{double_bad} wrong")

    def test_increment(self):
        print("increment")
        good = True
        for exponent in range(0, 8):
            for amount in list(range(0, 300)) + [16383, 16382, 8191, 8192, 1500]:
                high = self.rng.getrandbits(31 - exponent) << exponent
                total = sum(increment(amount, exponent, high | r) for r in range(1 << exponent))
                good &= total == amount
        self.check("sum of inc(e) over all r[e-1:0] equals a, e = 0 to 7", good)
        self.check("inc(0) is a", all(increment(a, 0, self.rng.getrandbits(31)) == a
                                      for a in range(0, 16384, 97)))
        self.check("inc(31) of 16383 is 0 or 1",
                   {increment(16383, 31, r) for r in (0, 16382, 16383, 0x7FFFFFFF)} == {0, 1})

    def test_word(self):
        print("counter word")
        mantissas = [16000, 3, 5, 0, 1, 16383, 7, 2]
        data, estimate = update_word(pack(mantissas, 0), 0, 1000, 0, 0b01010110)
        expected = [8500, 2, 3, 0, 1, 8191, 4, 1]
        self.check("rescale halves every bucket with its rounding bit",
                   unpack(data) == (expected, 1), str(unpack(data)))
        self.check("estimate of rescaled target", estimate == 1 << 14 | 8500)

        data, _ = update_word(pack([16383] * 8, 0), 3, 16383, 0, 0xFF)
        self.check("largest sum 32766 halves to 16383", unpack(data) == ([8192, 8192, 8192, 16383,
                                                                           8192, 8192, 8192, 8192], 1))

        saturated = [16383, 9, 0, 0, 0, 0, 0, 1]
        data, estimate = update_word(pack(saturated, 31), 0, 16383, 0, 0xFF)
        self.check("saturation at exponent 31 keeps the others",
                   unpack(data) == ([16383, 9, 0, 0, 0, 0, 0, 1], 31) and estimate == 31 << 14 | 16383)

        self.check("normalize 0 at exponent 5 is 0", normalize(0, 5) == 0)
        self.check("normalize 1 at exponent 3", normalize(1, 3) == 8)
        self.check("normalize 3 at exponent 20", normalize(3, 20) == (8 << 14 | 12288))
        pairs_good = True
        for _ in range(5000):
            a = normalize(self.rng.getrandbits(14) >> self.rng.randrange(14), self.rng.randrange(32))
            b = normalize(self.rng.getrandbits(14) >> self.rng.randrange(14), self.rng.randrange(32))
            pairs_good &= (a < b) == (estimate_value(a) < estimate_value(b))
        self.check("normalized estimates compare as their values, 5000 pairs", pairs_good)

    def test_bank_wiring(self):
        print("bank random bits")
        good = True
        for _ in range(300):
            w = self.rng.getrandbits(32)
            bucket = self.rng.randrange(8)
            length = self.rng.randrange(16384)
            byte_exponent = self.rng.randrange(1, 6)
            byte_old = [self.rng.getrandbits(14) for _ in range(8)]
            byte_old[bucket] = 16383 - self.rng.randrange(4)
            packet_old = [self.rng.getrandbits(14) for _ in range(8)]
            packet_old[bucket] = 16383
            tile = Tile()
            tile.bytes.write(5, -10, pack(byte_old, byte_exponent))
            tile.packets.write(5, -10, pack(packet_old, 0))
            tile.update(0, 5 << 3 | bucket, length, w)

            # build the expected words straight from the bit definitions
            rb = w & ((1 << byte_exponent) - 1)
            inc = (length >> byte_exponent) + (rb < length % (1 << byte_exponent))
            byte_sum = byte_old[bucket] + inc
            byte_new = list(byte_old)
            byte_new[bucket] = byte_sum
            if byte_sum >= 16384:
                qb = [(w >> (k + 8) & 1) ^ (w >> (31 - k) & 1) for k in range(8)]
                byte_new = [(v >> 1) + (v & qb[k]) for k, v in enumerate(byte_new)]
            qp = [(w >> k & 1) ^ (w >> (23 - k) & 1) for k in range(8)]
            packet_new = list(packet_old)
            packet_new[bucket] = 16384
            packet_new = [(v >> 1) + (v & qp[k] & 1) for k, v in enumerate(packet_new)]
            good &= unpack(tile.bytes.newest[5]) == (byte_new, byte_exponent + (byte_sum >= 16384))
            good &= unpack(tile.packets.newest[5]) == (packet_new, 1)
        self.check("byte bank uses rb and qb, packet bank uses rp and qp, 300 words", good)

    def test_exact_counts(self):
        print("exact counts below overflow")
        seeds = [self.rng.getrandbits(11) for _ in range(ROWS)]
        model = AcaModel(seeds=seeds, keys=[self.rng.getrandbits(32) for _ in range(ROWS)])
        flows = [self.rng.getrandbits(KEY_BITS) for _ in range(300)]
        sums = [collections.Counter() for _ in range(ROWS)]
        packets = [collections.Counter() for _ in range(ROWS)]
        good = True
        for _ in range(3000):
            key = self.rng.choice(flows)
            length = self.rng.randrange(0, 40)
            indexes = [self.crc_by_division(key, seeds[row], ROW_POLYNOMIALS[row], 11)
                       for row in range(ROWS)]
            for row in range(ROWS):
                sums[row][indexes[row]] += length
                packets[row][indexes[row]] += 1
            est = model.descriptor(key, length)
            good &= est[0] == min(sums[row][indexes[row]] for row in range(ROWS))
            good &= est[1] == min(packets[row][indexes[row]] for row in range(ROWS))
            if self.rng.random() < 0.1:
                model.idle()
        self.check("estimates equal count-min of exact sums, 3000 descriptors", good)

    def test_forwarding(self):
        print("forwarding and error injection")
        for distance, outcome in ((1, None), (4, None), (5, CORRECTED)):
            bank = Bank()
            bank.write(9, 0, 0x1234, flips=1 << 3)
            self.check(f"read {distance} slots after a single-bit injection",
                       bank.read(9, distance) == (0x1234, outcome))

        tile = Tile()
        tile.inject(0, 9, 3, 90)
        beats, event = tile.sweep(5, 9)
        swept = sum(beat << (16 * j) for j, beat in enumerate(beats[:8]))
        self.check("double error is reported and used as read",
                   event == (False, True) and swept == (1 << 3 | 1 << 90))
        beats, event = tile.sweep(10, 9)
        self.check("word is clean after the next write", event == (False, False) and not any(beats))

        for bits, event in (((125, 127), (False, False)), ((124, 124), (True, False)),
                            ((117, 117), (True, False)), ((126, 50), (True, False))):
            tile = Tile()
            tile.inject(0, 3, *bits)
            self.check(f"injection of bits {bits[0]} and {bits[1]} reads as {event}",
                       tile.sweep(5, 3)[1] == event)

        model = AcaModel(seeds=(1, 2, 3, 4), keys=(5, 6, 7, 8))
        key = 0x55
        word = model.row_indexes(key)[0] >> 3
        model.inject(word, 7, 7)
        model.idle(3)
        model.descriptor(key, 100)
        self.check("update four slots after an injection reports nothing",
                   (model.ecc_corrected, model.ecc_uncorrectable) == (0, 0))
        model.inject(word, 7, 7)
        model.idle(4)
        model.descriptor(key, 100)
        self.check("update five slots after an injection corrects row 0",
                   model.ecc_corrected >= 1 and model.last_ecc[0] == (True, False))
        model = AcaModel()
        model.inject(200, 1, 2)
        model.idle(4)
        packet = model.sweep(200)
        self.check("sweep counts one uncorrectable event per row",
                   model.ecc_uncorrectable == 4 and model.last_ecc == [(False, True)] * 4)
        lanes = 0b0110 * 0x0001000100010001
        self.check("swept double error exported as read",
                   packet[1] == packet[9] == lanes and not any(packet[2:9] + packet[10:]))

    def test_sweep(self):
        print("sweep packet")
        model = AcaModel(seeds=(0x11, 0x22, 0x33, 0x44), keys=(1, 2, 3, 4))
        key = 0xABCDEF
        indexes = model.row_indexes(key)
        for _ in range(3):
            model.descriptor(key, 1000)
        model.end_epoch()
        packet = model.sweep(indexes[2] >> 3)
        self.check("header holds epoch 0 and the word address",
                   packet[0] == indexes[2] >> 3 and len(packet) == 17)
        byte_word = sum(((packet[1 + j] >> 32) & 0xFFFF) << (16 * j) for j in range(8))
        packet_word = sum(((packet[9 + j] >> 32) & 0xFFFF) << (16 * j) for j in range(8))
        bucket = indexes[2] & 7
        self.check("tile 2 byte word holds 3000 in its bucket",
                   unpack(byte_word)[0][bucket] == 3000 and byte_word >> DATA_BITS == 0)
        self.check("tile 2 packet word holds 3", unpack(packet_word)[0][bucket] == 3)
        est = model.descriptor(key, 10)
        self.check("update after the sweep counts on a zero word in row 2",
                   model.tiles[2].bytes.newest[indexes[2] >> 3] == pack(
                       [10 if k == bucket else 0 for k in range(8)], 0) and est[:2] == (10, 1))

    def test_reports(self):
        print("reports")
        model = AcaModel(thresh_bytes=0, thresh_packets=THRESH_RESET, seeds=(3, 5, 7, 9))
        flows = []
        seen = set()
        while len(flows) < 70:
            key = self.rng.getrandbits(KEY_BITS)
            index = model.flag_index(model.row_indexes(key))
            if index not in seen:
                seen.add(index)
                flows.append(key)
        for key in flows:
            model.descriptor(key, 64, 0xA)
            model.descriptor(key, 64, 0xA)
        model.idle(model.flag_lag)
        self.check("queue fills to 64 and refuses both packets of 6 flows",
                   model.rpt_status == 12 << 16 | 64,
                   f"RPT_STATUS 0x{model.rpt_status:08x}")

        first = flows[0]
        beat0, last0 = model.take_report_beat()
        beat1, last1 = model.take_report_beat()
        expected1 = first >> 64 | 0xA << 40 | 1 << 44
        self.check("report beats", (beat0, last0, beat1, last1)
                   == (first & (1 << 64) - 1, False, expected1, True))

        model.descriptor(flows[64], 64, 0xA)
        model.descriptor(flows[65], 64, 0xA)
        model.idle(model.flag_lag)
        self.check("freed entry takes the next heavy flow, the one after is refused",
                   model.rpt_status == 13 << 16 | 64 and model.flag_set(model.flag_index(
                       model.row_indexes(flows[64]))))

        for _ in range(64 * 2):
            model.take_report_beat()
        model.end_epoch()
        model.descriptor(flows[66], 64, 0xA)
        model.idle(model.flag_lag - 1)
        model.sweep(255)
        beats = model.take_report_beat(), model.take_report_beat()
        self.check("lookup in the clear slot reports in the old epoch, flag wiped",
                   beats[1][0] >> 48 == 0 and not model.reports and not model.flag_set(
                       model.flag_index(model.row_indexes(flows[66]))))
        model.descriptor(flows[66], 64, 0xA)
        model.idle(model.flag_lag)
        beats = model.take_report_beat(), model.take_report_beat()
        self.check("same flow reported again with reporting epoch 1",
                   beats[1][0] >> 48 == 1 and model.reporting_epoch == 1)

        model = AcaModel(thresh_bytes=0)
        for _ in range(model.flag_lag - 1):
            model.descriptor(0x77, 64)
        model.sweep(255)
        model.idle(model.flag_lag)
        epochs = []
        while model.reports:
            model.take_report_beat()
            epochs.append(model.take_report_beat()[0] >> 48)
        self.check("descriptors looking up after the clear report in the new epoch",
                   epochs == [1], str(epochs))


    # revision B0

    def test_b0_arithmetic(self):
        print("revision B0 weighting")
        good = True
        for exponent in range(0, 6):
            for _ in range(30):
                amount = self.rng.choice((0, 1, 64, 1500, 16383, self.rng.randrange(16384)))
                weight = self.rng.randrange(129)
                high = self.rng.getrandbits(31 - exponent) << exponent
                total = sum(weighted_increment(amount, weight, exponent, high | r, f)
                            for r in range(1 << exponent) for f in range(1 << FRACTION_BITS))
                good &= total == amount * weight
        self.check("sum of weighted inc(e) over all r[e-1:0] and f equals a x w, e = 0 to 5", good)

        good = True
        for _ in range(20000):
            amount = self.rng.randrange(16384)
            weight = self.rng.getrandbits(8)
            exponent = self.rng.randrange(32)
            compare = self.rng.getrandbits(31)
            fraction = self.rng.getrandbits(7)
            good &= (weighted_increment(amount, weight, exponent, compare, fraction)
                     == increment(weighted_amount(amount, weight, fraction), exponent, compare))
        self.check("one compare of {r, f} equals A0's inc(e) of the rounded amount, 20000 cases", good)

        largest = max(weighted_amount(a, w, f) - a for a in (0, 1, 2, 63, 64, 1500, 9216, 16382, 16383)
                      for w in range(256) for f in (0, 1, 126, 127))
        self.check("weighted amount never exceeds the amount, so stays below 2**14", largest <= 0)
        self.check("weight 128 gives the amount itself",
                   all(weighted_amount(a, 128, f) == a for a in range(0, 16384, 7) for f in (0, 127)))
        self.check("weight 0 gives 0",
                   all(weighted_amount(a, 0, f) == 0 for a in range(0, 16384, 7) for f in (0, 127)))
        self.check("fields with bit 7 set count as 128",
                   [stored_weight(v) for v in (0, 1, 127, 128, 129, 200, 255)]
                   == [0, 1, 127, 128, 128, 128, 128])
        self.check("fraction bits are w[31:25] xor w[6:0], and w[15:9]",
                   split_fraction(0xFE00_FE00) == (0x7F, 0x7F) and split_fraction(0x01FF_0180) == (0, 0)
                   and split_fraction(0x0000_007F) == (0x7F, 0))

        # Count over every value of the random-word bits that the byte bank reads at
        # exponents up to 7, with the other bits fixed.
        good = True
        for exponent in (0, 3, 7):
            for amount, weight in ((1501, 64), (64, 1), (16383, 127), (1000, 128), (700, 0)):
                rest = self.rng.getrandbits(32) & 0x01FF_FF80
                total = 0
                for low in range(1 << 7):
                    for high in range(1 << 7):
                        word = rest | high << 25 | low
                        byte_fraction = split_fraction(word)[0]
                        total += weighted_increment(amount, weight, exponent, word & 0x7FFFFFFF,
                                                    byte_fraction)
                good &= total == amount * weight << (7 - exponent)
        self.check("byte bank: mean of inc(e) over the random word is a x w / (128 x 2**e), e = 0, 3, 7",
                   good)

        tile_a0 = Tile()
        tile_b0 = TileB0()
        tile_b0.write_weights(9, 0xC5, 0x80)
        good = True
        for slot in range(300):
            index = self.rng.randrange(1 << 11)
            length = self.rng.randrange(16384)
            word = self.rng.getrandbits(32)
            good &= tile_a0.update(slot, index, length, word) == tile_b0.update(slot, index, length, word, 9)
        self.check("tile given weight 0xC5 counts as A0, 300 updates", good)

    def random_operations(self, count, flows):
        """Descriptors of a few flows mixed with idle slots, sweeps, injections and report reads."""
        weights = [1.0 / (rank + 1) for rank in range(len(flows))]
        operations = []
        sweep_word = None
        for _ in range(count):
            roll = self.rng.random()
            if sweep_word is not None and roll < 0.25:
                operations.append(("sweep", sweep_word))
                sweep_word = sweep_word + 1 if sweep_word < WORDS - 1 else None
            elif roll < 0.30:
                operations.append(("idle",))
            elif roll < 0.31:
                operations.append(("inject", self.rng.randrange(WORDS), self.rng.randrange(WORD_BITS),
                                   self.rng.randrange(WORD_BITS)))
            elif roll < 0.312 and sweep_word is None:
                operations.append(("epoch",))
                sweep_word = 0
            elif roll < 0.33:
                operations.append(("report",))
            else:
                key = self.rng.choices(flows, weights)[0]
                length = self.rng.choice((64, 1518, 9216, 16383, self.rng.randrange(16384)))
                operations.append(("descriptor", key, length, self.rng.randrange(16)))
        return operations

    @staticmethod
    def play(model, operations):
        """Run operations in slot order and return everything seen at the ports."""
        seen = []
        for operation in operations:
            kind = operation[0]
            if kind == "descriptor":
                seen.append(model.descriptor(*operation[1:]))
            elif kind == "idle":
                model.idle()
            elif kind == "sweep":
                seen.append(tuple(model.sweep(operation[1])))
            elif kind == "inject":
                model.inject(*operation[1:])
            elif kind == "epoch":
                seen.append(model.end_epoch())
            else:
                seen.append(model.take_report_beat())
        words = [(bank.stored, bank.newest) for tile in model.tiles for bank in (tile.bytes, tile.packets)]
        return seen, (model.ecc_corrected, model.ecc_uncorrectable, model.rpt_status), words

    def test_b0_equals_a0(self):
        print("revision B0 at weight 128 against A0")
        seeds = [self.rng.getrandbits(11) for _ in range(ROWS)]
        keys = [self.rng.getrandbits(32) for _ in range(ROWS)]
        flows = [self.rng.getrandbits(KEY_BITS) for _ in range(24)]
        # Both thresholds have bits 8:0 set, which a compare on bits 18:9 alone would lose
        thresholds = dict(thresh_bytes=normalize(300_000 >> 5, 5), thresh_packets=300)
        operations = self.random_operations(4000, flows)
        a0 = self.play(AcaModel(seeds=seeds, keys=keys, **thresholds), operations)
        heavy = sum(1 for result in a0[0] if isinstance(result, tuple) and len(result) == 3 and result[2])
        sweeps = sum(1 for operation in operations if operation[0] == "sweep")
        print(f"  trace: {len(operations)} slots, {sweeps} sweeps, {heavy} heavy returns,"
              f" ECC and report status {a0[1]}")

        b0 = self.play(AcaModelB0(seeds=seeds, keys=keys, **thresholds), operations)
        self.check("reset weights and class thresholds: every return, sweep packet, report and word equals A0,"
                   " with A0 thresholds whose bits 8:0 are set",
                   b0 == a0 and heavy > 0 and sweeps > 0
                   and all(value & ~THRESH_B0_MASK for value in thresholds.values()))

        narrowed = {name: value & THRESH_B0_MASK for name, value in thresholds.items()}
        a0_narrowed = self.play(AcaModel(seeds=seeds, keys=keys, **narrowed), operations)
        self.check("the same trace with the A0 thresholds cut to bits 18:9 gives other returns",
                   a0_narrowed[0] != a0[0])

        model = AcaModelB0(seeds=seeds, keys=keys, **thresholds)
        for cls in range(WEIGHT_CLASSES):
            model.write_weight(cls, 0xFFFF)
        stored = {model.read_weight(cls) for cls in range(WEIGHT_CLASSES)}
        while model.weight_pending:
            model.weight_slot()
        b0_written = self.play(model, operations)
        self.check("weights written as 255 read 128 and count as A0 on the same trace",
                   stored == {0x8080} and b0_written == a0)

    def test_b0_weights(self):
        print("revision B0 weights")
        model = AcaModelB0(seeds=(0x101, 0x202, 0x303, 0x404), keys=(11, 22, 33, 44))
        self.check("weights reset to 128 and nothing is pending",
                   all(model.read_weight(c) == WEIGHT_RESET for c in range(16)) and not model.weight_pending)
        for value, expected in ((0xFFFF, 0x8080), (0x81FF, 0x8080), (0x7F80, 0x7F80), (0x0100, 0x0100),
                                (0xABCD_4021, 0x4021)):
            model.write_weight(3, value)
            self.check(f"write 0x{value:x} reads 0x{expected:04x}", model.read_weight(3) == expected)
        while model.weight_pending:
            model.weight_slot()
        self.check("tiles hold the last write", all(
            (tile.byte_weights[3], tile.packet_weights[3]) == (0x21, 0x40) for tile in model.tiles))

        model = AcaModelB0(seeds=(0x101, 0x202, 0x303, 0x404), keys=(11, 22, 33, 44))
        model.write_weight(5, 0x0000)
        model.weight_slot()
        flows = [self.rng.getrandbits(KEY_BITS) for _ in range(50)]
        unchanged = True
        zero = True
        for _ in range(2000):
            key = self.rng.choice(flows)
            words = model.row_indexes(key)
            before = [(tile.bytes.newest[i >> 3], tile.packets.newest[i >> 3])
                      for tile, i in zip(model.tiles, words)]
            cls = self.rng.choice((5, 5, 5, 2))
            est = model.descriptor(key, self.rng.choice((64, 16383, self.rng.randrange(16384))), cls)
            after = [(tile.bytes.newest[i >> 3], tile.packets.newest[i >> 3])
                     for tile, i in zip(model.tiles, words)]
            if cls == 5:
                unchanged &= before == after
            zero &= cls != 5 or before != [(0, 0)] * ROWS or est[:2] == (0, 0)
        self.check("weight 0 never counts: class-5 updates leave every word as it was, 2000 descriptors",
                   unchanged and zero)

        counts = {}
        samples = 10000
        for weight in (128, 64):
            model = AcaModelB0(seeds=(0x155, 0x2AA, 0x0F0, 0x70F),
                               keys=(0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35))
            model.write_weight(7, weight << 8 | weight)
            model.weight_slot()
            key = 0x1234_5678_9ABC
            for _ in range(samples):
                est = model.descriptor(key, 1501, 7)
            indexes = model.row_indexes(key)
            rows = []
            for tile, index in zip(model.tiles, indexes):
                bytes_word = unpack(tile.bytes.newest[index >> 3])
                packets_word = unpack(tile.packets.newest[index >> 3])
                bucket = (index & 7) % BUCKETS_PER_WORD
                rows.append((bytes_word[0][bucket] << bytes_word[1],
                             packets_word[0][bucket] << packets_word[1]))
            counts[weight] = rows
        packets = [row[1] for row in counts[64]]
        byte_ratios = [half[0] / full[0] for half, full in zip(counts[64], counts[128])]
        spread = 4 * (samples * 0.25) ** 0.5
        self.check(f"weight 64 counts about half: packets {packets} of {samples},"
                   f" within {spread:.0f} of {samples // 2}",
                   all(abs(p - samples / 2) <= spread for p in packets)
                   and all(row[1] == samples for row in counts[128]))
        self.check("weight 64 bytes against weight 128: ratios "
                   + " ".join(f"{r:.4f}" for r in byte_ratios),
                   all(abs(r - 750.5 / 1501) < 0.02 for r in byte_ratios))

        model = AcaModelB0(seeds=(9, 8, 7, 6), keys=(5, 4, 3, 2))
        key = 0xFEED
        first = model.descriptor(key, 1000, 4)
        model.write_weight(4, 0x0000)
        pending = model.weight_pending
        second = model.descriptor(key, 1000, 4)
        sent = model.weight_slot()
        third = model.descriptor(key, 1000, 4)
        self.check("updates before the weight slot use the old weight, later ones the new",
                   (first[0], second[0], third[0]) == (1000, 2000, 2000) and pending
                   and sent == (4, 0, 0) and not model.weight_pending)

    def test_b0_thresholds(self):
        print("revision B0 thresholds")
        model = AcaModelB0(seeds=(1, 2, 3, 4), keys=(9, 9, 9, 9))
        self.check("A0 thresholds reset to 0x7FFFF, class thresholds to 0 in every class",
                   (model.thresh_bytes, model.thresh_packets) == (THRESH_RESET, THRESH_RESET)
                   and set(model.class_thresh_bytes + model.class_thresh_packets) == {0})
        model.write_threshold(1, thresh_bytes=5000, thresh_packets=0x7FFFF)
        self.check("a class threshold keeps bits 18:9 only",
                   (model.class_thresh_bytes[1], model.class_thresh_packets[1]) == (4608, 0x7FE00))

        heavy = [model.descriptor(0xC1, 1000, 1)[2] for _ in range(6)]
        self.check("at the A0 reset threshold no class is heavy below saturation", heavy == [0] * 6, str(heavy))

        model.configure(thresh_bytes=0)
        heavy = [model.descriptor(0xC4, 1000, 1)[2] for _ in range(6)]
        other = [model.descriptor(0xC5, 1000, 2)[2] for _ in range(6)]
        self.check("A0 byte threshold 0: class 1 is heavy from 4,608 bytes on, class 2 (threshold 0) at once",
                   heavy == [0, 0, 0, 0, 1, 1] and other == [1] * 6, f"{heavy} {other}")

        model.configure(thresh_bytes=6000)
        heavy = [model.descriptor(0xC6, 1000, 1)[2] for _ in range(7)]
        other = [model.descriptor(0xC7, 1000, 2)[2] for _ in range(7)]
        self.check("A0 byte threshold 6,000 above the class threshold: both classes are heavy from 6,000 on",
                   heavy == [0, 0, 0, 0, 0, 1, 1] and other == heavy, f"{heavy} {other}")

        model.configure(thresh_packets=0)
        model.write_threshold(9, thresh_packets=0x1FF)
        flagged = model.descriptor(0xC8, 64, 9)[2]
        self.check("a class threshold of 0x1FF reads as 0, so class 9 packets are heavy at once",
                   model.class_thresh_packets[9] == 0 and flagged == 1)

        model = AcaModelB0(seeds=(1, 2, 3, 4), keys=(9, 9, 9, 9), thresh_bytes=0, thresh_packets=0,
                           class_thresh_packets=[0x7FE00] * 16)
        result = model.descriptor(0xC9, 64, 3)
        self.check("a descriptor is heavy for a kind only when both compares hold: bytes only",
                   result[2] == 1 and model.lookups[-1].bytes_heavy and not model.lookups[-1].packets_heavy)

    def test_b0_slots(self):
        print("revision B0 slot priority")
        model = AcaModelB0(seeds=(3, 1, 4, 1), keys=(5, 9, 2, 6))
        model.write_weight(2, 0x4040)
        order = [model.free_slot(injection=(7, 1, 2), sweep_word=7)[0], model.free_slot(sweep_word=7)[0],
                 model.free_slot()[0], model.free_slot()[0]]
        self.check("a free slot goes to the injection, then the held sweep, then the weight write",
                   order == ["inject", "sweep", "weight", "idle"], str(order))

        # One idle slot in every 21, and the next sweep operation held two slots after one is sent
        def run_sweep(weight_writes):
            model = AcaModelB0(seeds=(3, 1, 4, 1), keys=(5, 9, 2, 6))
            for cls in range(weight_writes):
                model.write_weight(cls % WEIGHT_CLASSES, 0x2020)
            model.end_epoch()
            word = 0
            held_from = 0
            sent_slots = []
            weight_slots = []
            while word < WORDS or model.weight_pending:
                if model.slot % 21 != 20:
                    model.descriptor(0x5EED, 64, 1)
                    continue
                held = word if word < WORDS and model.slot >= held_from else None
                slot = model.slot
                kind = model.free_slot(sweep_word=held)[0]
                if kind == "sweep":
                    sent_slots.append(slot)
                    word += 1
                    held_from = slot + 2
                elif kind == "weight":
                    weight_slots.append(slot)
            return sent_slots, weight_slots

        plain, _ = run_sweep(0)
        written, weight_slots = run_sweep(32)
        self.check(f"32 weight writes during a sweep at one idle slot in 21 leave its end at slot {plain[-1]}",
                   written == plain and len(plain) == WORDS)
        self.check("every weight write waits for the idle slots after the last sweep operation",
                   len(weight_slots) == 32 and weight_slots[0] > plain[-1]
                   and all(b - a == 21 for a, b in zip(weight_slots, weight_slots[1:]))
                   and weight_slots[0] - plain[-1] == 21)

    def run(self):
        for test in (self.test_known_values, self.test_crc, self.test_random, self.test_secded,
                     self.test_increment, self.test_word, self.test_bank_wiring, self.test_exact_counts,
                     self.test_forwarding, self.test_sweep, self.test_reports, self.test_b0_arithmetic,
                     self.test_b0_equals_a0, self.test_b0_weights, self.test_b0_thresholds,
                     self.test_b0_slots):
            test()
        print(f"self-test {'passed' if not self.failures else 'FAILED'}"
              f" ({self.failures} failures)")
        return self.failures == 0


def broken_weighted_amount(amount, weight, fraction):
    """The rejected scale (w + 1) / 256, for a self-test that must fail."""
    product = amount * (stored_weight(weight) + 1)
    return (product >> 8) + ((fraction << 1) < (product & 0xFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the known-answer self-test")
    parser.add_argument("--broken-scale", action="store_true",
                        help="run the self-test with the scale (w + 1) / 256, which must fail")
    args = parser.parse_args()
    if args.broken_scale:
        globals()["weighted_amount"] = broken_weighted_amount
    if args.self_test:
        return 0 if SelfTest().run() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
