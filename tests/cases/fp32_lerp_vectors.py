#!/usr/bin/env python3
# ==============================================================
# fp32_lerp_vectors.py
# Sorted-stream stimulus and expected results for rank_select
# ==============================================================

import argparse
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

CANONICAL_NAN = 0x7FC00000
PAD_KEY = 0xFFFFFFFF
FULL = 32768
HALF = 0x3F000000
TWO = 0x40000000

# Stimulus record types, bits [127:124]
RECORD_CONFIG = 0x1
RECORD_BEAT = 0x2
RECORD_END = 0xF

# Bench modes of a configuration record
MODE_RANDOM = 0
MODE_STREAM = 1
MODE_BACKPRESSURE = 2
MODE_MEASURE = 3
MODE_RESET = 4


# --------------------------------------------------------------
# FP32 reference arithmetic
# --------------------------------------------------------------

def bits_to_float(bits):
    return np.frombuffer(struct.pack("<I", bits), dtype=np.float32)[0]


def float_to_bits(value):
    return struct.unpack("<I", np.float32(value).tobytes())[0]


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def flush(bits):
    if (bits & 0x7F800000) == 0:
        return bits & 0x80000000
    return bits


def fp32_operation(operation, a_bits, b_bits):
    """One FP32 operation on flushed operands, result flushed, NaN canonical."""
    if is_nan(a_bits) or is_nan(b_bits):
        return CANONICAL_NAN
    a_value = bits_to_float(flush(a_bits))
    b_value = bits_to_float(flush(b_bits))
    with np.errstate(all="ignore"):
        result = operation(a_value, b_value)
    result_bits = float_to_bits(result)
    if is_nan(result_bits):
        return CANONICAL_NAN
    return flush(result_bits)


def fp32_sub(a_bits, b_bits):
    return fp32_operation(np.subtract, a_bits, b_bits)


def fp32_add(a_bits, b_bits):
    return fp32_operation(np.add, a_bits, b_bits)


def fp32_mul(a_bits, b_bits):
    return fp32_operation(np.multiply, a_bits, b_bits)


# --------------------------------------------------------------
# Keys and percentiles
# --------------------------------------------------------------

def encode_key(bits):
    if bits & 0x80000000:
        return bits ^ 0xFFFFFFFF
    return bits | 0x80000000


def decode_key(key):
    if key & 0x80000000:
        return key ^ 0x80000000
    return key ^ 0xFFFFFFFF


def halved_order(x_lo, x_hi):
    """Finite keys of opposite sign, one with the exponent field 254."""
    exponents = ((x_lo >> 23) & 0xFF, (x_hi >> 23) & 0xFF)
    opposite = (x_lo ^ x_hi) & 0x80000000 != 0
    return opposite and 254 in exponents and 255 not in exponents


def percentile_cont(keys, fraction):
    count = len(keys)
    fraction = min(fraction, FULL)
    rank = fraction * (count - 1)
    lo = rank >> 15
    hi = min(lo + 1, count - 1)
    part = rank & 0x7FFF
    x_lo = decode_key(keys[lo])
    if part == 0:
        return x_lo
    x_hi = decode_key(keys[hi])
    scale = float_to_bits(np.float32(part) / np.float32(FULL))
    # The difference of such keys can pass the FP32 range, their halves' cannot
    halved = halved_order(x_lo, x_hi)
    if halved:
        x_lo = fp32_mul(x_lo, HALF)
        x_hi = fp32_mul(x_hi, HALF)
    difference = fp32_sub(x_hi, x_lo)
    scaled = fp32_mul(scale, difference)
    result = fp32_add(x_lo, scaled)
    if halved:
        result = fp32_mul(result, TWO)
    return result


def percentile_disc(keys, fraction):
    fraction = min(fraction, FULL)
    index = max(-(-fraction * len(keys) // FULL) - 1, 0)
    return decode_key(keys[index])


def effective_count(count_field):
    if count_field == 0:
        return 1
    return min(count_field, 4)


# --------------------------------------------------------------
# Values
# --------------------------------------------------------------

def make_bits(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def random_value(rng, group_values):
    choice = rng.random()
    sign = rng.getrandbits(1)
    mantissa = rng.getrandbits(23)
    if choice < 0.35:
        return make_bits(sign, rng.randint(110, 145), mantissa)
    if choice < 0.50:
        return make_bits(sign, rng.randint(1, 254), mantissa)
    if choice < 0.60:
        return make_bits(sign, rng.randint(1, 24), mantissa)
    if choice < 0.66:
        return make_bits(sign, rng.randint(236, 254), mantissa)
    if choice < 0.71:
        return make_bits(sign, 0, mantissa | 1)
    if choice < 0.75:
        return make_bits(sign, 0, 0)
    if choice < 0.78:
        return make_bits(sign, 255, 0)
    if choice < 0.80:
        return make_bits(sign, 255, mantissa | 1)
    if group_values and choice < 0.90:
        base = rng.choice(group_values)
        if (base & 0x7F800000) in (0, 0x7F800000):
            return base
        offset = rng.randint(-3, 3)
        return (base & 0x80000000) | ((base & 0x7FFFFFFF) + offset) & 0x7FFFFFFF
    if group_values:
        return rng.choice(group_values)
    return make_bits(sign, rng.randint(100, 150), mantissa)


def random_fraction(rng):
    pool = [0, 1, 16384, 32767, 32768, 32769, 40000, 65535]
    if rng.random() < 0.4:
        return rng.choice(pool)
    if rng.random() < 0.8:
        return rng.randint(0, FULL)
    return rng.randint(0, 0xFFFF)


# --------------------------------------------------------------
# Records
# --------------------------------------------------------------

class Vectors:
    def __init__(self):
        self.stimulus = []
        self.expected = []
        self.fractions = [16384, 0, 0, 0]
        self.count_field = 1
        self.config_index = None
        self.batch_mode = MODE_RANDOM
        self.reset_ranges = []

    def config(self, fractions, count_field, mode):
        self.close_batch()
        self.config_index = len(self.stimulus)
        self.batch_start = len(self.expected)
        self.batch_mode = mode
        self.fractions = list(fractions)
        self.count_field = count_field
        word = 0
        for index, fraction in enumerate(fractions):
            word |= fraction << (16 * index)
        record = (RECORD_CONFIG << 124) | (mode << 120) | (count_field << 64) | word
        self.stimulus.append(record)

    def beat(self, keys64, group, count, status, nodata, first, last):
        record = (RECORD_BEAT << 124) | (last << 97) | (first << 96) | (nodata << 95)
        record |= (status << 91) | (count << 80) | (group << 64) | keys64
        self.stimulus.append(record)

    def group(self, group, keys, status=0):
        count = len(keys)
        beats = (count + 1) // 2
        for index in range(beats):
            even = keys[2 * index]
            odd = keys[2 * index + 1] if 2 * index + 1 < count else PAD_KEY
            self.beat((odd << 32) | even, group, count, status, 0,
                      int(index == 0), int(index == beats - 1))
        total = effective_count(self.count_field)
        for index in range(total):
            fraction = self.fractions[index]
            data = (percentile_disc(keys, fraction) << 32) | percentile_cont(keys, fraction)
            self.expect(data, group, index, status, index == total - 1)

    def nodata_group(self, group, count, status):
        self.beat(0, group, count, status, 1, 1, 1)
        total = effective_count(self.count_field)
        for index in range(total):
            self.expect(0, group, index, status, index == total - 1)

    def expect(self, data, group, index, status, last):
        user = (status << 18) | (index << 16) | group
        self.expected.append((int(last) << 86) | (user << 64) | data)

    def close_batch(self):
        # Bits [119:96] of a configuration record count its batch's beats
        if self.config_index is not None:
            beats = len(self.expected) - self.batch_start
            self.stimulus[self.config_index] |= beats << 96
            if self.batch_mode == MODE_RESET:
                self.reset_ranges.append(range(self.batch_start, len(self.expected)))

    def end(self):
        self.close_batch()
        self.stimulus.append(RECORD_END << 124)
        self.expected.append(1 << 95)


# --------------------------------------------------------------
# Test content
# --------------------------------------------------------------

def random_keys(rng, count, ordered):
    values = []
    for _ in range(count):
        values.append(random_value(rng, values))
    keys = [encode_key(value) for value in values]
    if ordered:
        keys.sort()
    return keys


def random_batch(vectors, rng, groups, mode):
    fractions = [random_fraction(rng) for _ in range(4)]
    vectors.config(fractions, rng.randint(0, 7), mode)
    for _ in range(groups):
        group = rng.getrandbits(16)
        status = rng.choice([0, 0, 0, 2, rng.getrandbits(4)])
        if rng.random() < 0.06:
            vectors.nodata_group(group, rng.randint(0, 64), rng.choice([1, 3]))
            continue
        choice = rng.random()
        if choice < 0.15:
            count = rng.randint(1, 2)
        elif choice < 0.97:
            count = rng.randint(1, 64)
        else:
            count = rng.choice([255, 256, 1023, 1024, 2047])
        # Unordered keys reach operand pairs that a sorted group never gives
        ordered = rng.random() < 0.75
        vectors.group(group, random_keys(rng, count, ordered), status)


def directed_batches(vectors, rng):
    # Products just below 2^-126: rounding on the subnormal grid reaches
    # 2^-126 (kept), one step lower it stays subnormal (flushed).
    limit = Fraction(1, 2 ** 126)
    step = Fraction(1, 2 ** 150)
    reaching = []
    flushed = []
    while len(reaching) < 8 or len(flushed) < 8:
        part = rng.randint(1, FULL - 1)
        scale = Fraction(part, FULL)
        centre = float_to_bits(np.float32(float(limit / scale)))
        for offset in range(-6, 7):
            bits = centre + offset
            if bits < 0x00800000:
                continue
            exact = Fraction(float(bits_to_float(bits))) * scale
            if limit - step <= exact < limit and len(reaching) < 8:
                reaching.append((part, bits))
            elif limit / 2 <= exact < limit - step and len(flushed) < 8:
                flushed.append((part, bits))
    for part, bits in reaching + flushed:
        for sign in (0, 1):
            # n = 2 puts the fraction itself between x[0] and x[1]
            vectors.config([part, FULL - part, part, 0], 3, MODE_RANDOM)
            low = make_bits(sign, 0, 0)
            high = bits | (sign << 31)
            keys = sorted([encode_key(low), encode_key(high)])
            vectors.group(rng.getrandbits(16), keys)

    # Overflow, infinities, NaN, signed zeros, equal keys
    largest = 0x7F7FFFFF
    cases = [
        [largest | 0x80000000, largest],
        [0xFF800000, 0x40A00000],
        [0xFF800000, 0x7F800000],
        [0x7F800000, 0x7F800000],
        [0xFF800000, 0xFF800000],
        [0x80000000, 0x00000000],
        [0x80000000, 0x80000000],
        [0x00000001, 0x80000001],
        [0x7FC00001, 0x3F800000],
        [0xFFC12345, 0x3F800000],
        [0x3F800000, 0x3F800000, 0x3F800000],
        [0x3F800000, 0x3F800001],
        [0xC0000000, 0x40000000],
    ]
    for fractions in ([1, 16384, 32767, 65535], [0, 32768, 32769, 12345]):
        vectors.config(fractions, 4, MODE_RANDOM)
        for values in cases:
            keys = sorted(encode_key(value) for value in values)
            vectors.group(rng.getrandbits(16), keys)

    # Keys of opposite sign at the top of the range, whose difference
    # overflows or nearly does (2^102 to 2^104 against the largest value,
    # 2^127 against 2^127 less one or two steps), with infinities and NaNs
    # that must not be halved
    largest_negative = largest | 0x80000000
    cases = [
        [float_to_bits(-3.0e38), float_to_bits(3.0e38)],
        [largest_negative, largest],
        [largest_negative, 0x73800000],
        [largest_negative, 0x73000000],
        [largest_negative, 0x72800000],
        [0xF3000000, largest],
        [0xF2800000, largest],
        [0xFEFFFFFF, 0x7F000000],
        [0xFEFFFFFE, 0x7F000000],
        [0xFEFFFFFF, 0x7EFFFFFF],
        [0xBF800000, 0x7F000000],
        [0x80000000, largest],
        [largest_negative, 0x00000000],
        [0x80800000, largest],
        [largest_negative, 0x00000001],
        [0xFF800000, largest],
        [largest_negative, 0x7F800000],
        [0xFFC00001, largest],
        [largest_negative, 0x7FC00001],
        [float_to_bits(-3.0e38), float_to_bits(-3.0e38), float_to_bits(3.0e38), float_to_bits(3.0e38)],
        [largest_negative, float_to_bits(-3.0e38), float_to_bits(3.0e38), largest],
    ]
    for fractions in ([16384, 8192, 24576, 32767], [0, 32768, 1, 16384]):
        vectors.config(fractions, 4, MODE_RANDOM)
        for index, values in enumerate(cases):
            keys = sorted(encode_key(value) for value in values)
            vectors.group(0x0E00 + index, keys)


def stream_batch(vectors, rng, groups):
    vectors.config([16384, 8192, 24576, 31130], 4, MODE_MEASURE)
    for _ in range(groups):
        keys = sorted(encode_key(make_bits(rng.getrandbits(1), rng.randint(100, 150),
                                           rng.getrandbits(23))) for _ in range(16))
        vectors.group(rng.getrandbits(16), keys)


def main():
    parser = argparse.ArgumentParser(description="Write rank_select stimulus and expected beats.")
    parser.add_argument("--out", type=Path, default=Path("."),
                        help="folder for rank_select_stimulus.hex and rank_select_expected.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--batches", type=int, default=40)
    parser.add_argument("--mutate", type=int, default=-1,
                        help="flip bit 0 of this expected beat, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = Vectors()
    directed_batches(vectors, rng)
    stream_batch(vectors, rng, 64)
    modes = [MODE_RANDOM, MODE_RANDOM, MODE_BACKPRESSURE, MODE_STREAM, MODE_RANDOM, MODE_RESET]
    for index in range(args.batches):
        random_batch(vectors, rng, rng.randint(1, 40), modes[index % len(modes)])
    stream_batch(vectors, rng, 32)
    vectors.end()

    if args.mutate >= 0:
        if args.mutate >= len(vectors.expected) - 1:
            sys.exit(f"--mutate {args.mutate}: only {len(vectors.expected) - 1} beats")
        if any(args.mutate in beats for beats in vectors.reset_ranges):
            sys.exit(f"--mutate {args.mutate}: the beat lies in a batch that a reset may cut")
        vectors.expected[args.mutate] ^= 1

    command = " ".join(["tests/cases/fp32_lerp_vectors.py"] + sys.argv[1:])
    args.out.mkdir(parents=True, exist_ok=True)
    for name, records, digits in (("rank_select_stimulus.hex", vectors.stimulus, 32),
                                  ("rank_select_expected.hex", vectors.expected, 24)):
        with open(args.out / name, "w") as handle:
            handle.write(f"// generated by {command}\n")
            for record in records:
                handle.write(f"{record:0{digits}x}\n")
    print(f"{len(vectors.stimulus)} stimulus records, {len(vectors.expected) - 1} expected beats")


if __name__ == "__main__":
    main()
