# ==============================================================
# aggregator_model.py
# Bit-exact reference model of the percentile aggregator
# ==============================================================

import math
from dataclasses import dataclass, field

import numpy as np

# --------------------------------------------------------------
# Constants
# --------------------------------------------------------------

LANES = 4
SORTER_WIDTH = 8
LANE_GROUPS = 64
SIDE_WORDS = 512
LANE_WORDS = 1024
CARRY_ENTRIES = 64
CARRY_ROWS = 1024
COUNT_LIMIT = 2047
BANKS = 4
BANK_WORDS = 64
WAYS = 2
OVERFLOW_ENTRIES = 32

PAD_KEY = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000

STATUS_OK = 0
STATUS_UNPLACED = 1
STATUS_CARRY_FULL = 2
STATUS_MISMATCH = 3

STICKY_COUNTER_FULL = 1 << 0
STICKY_UNPLACED = 1 << 1
STICKY_CARRY_FULL = 1 << 2
STICKY_MISMATCH = 1 << 3
STICKY_PROTOCOL = 1 << 4

STICKY_OF_STATUS = {
    STATUS_UNPLACED: STICKY_UNPLACED,
    STATUS_CARRY_FULL: STICKY_CARRY_FULL,
    STATUS_MISMATCH: STICKY_MISMATCH,
}

CONTROL_RESET = 0x00000001
FRACTION01_RESET = 0x00004000
FRACTION23_RESET = 0x00000000


# --------------------------------------------------------------
# Key coding
# --------------------------------------------------------------

def encode_key(bits):
    """Order-preserving key of an FP32 bit pattern."""
    bits &= 0xFFFFFFFF
    if bits & 0x80000000:
        return bits ^ 0xFFFFFFFF
    return bits | 0x80000000


def decode_key(key):
    key &= 0xFFFFFFFF
    if key & 0x80000000:
        return key ^ 0x80000000
    return key ^ 0xFFFFFFFF


def float_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def bits_float(bits):
    return np.array(bits & 0xFFFFFFFF, dtype=np.uint32).view(np.float32)[()]


# --------------------------------------------------------------
# FP32 arithmetic with flush to zero
# --------------------------------------------------------------

def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def flush(bits):
    if (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0:
        return bits & 0x80000000
    return bits


def fp32_operation(a_bits, b_bits, operation):
    a_bits = flush(a_bits)
    b_bits = flush(b_bits)
    if is_nan(a_bits) or is_nan(b_bits):
        return QUIET_NAN
    with np.errstate(all="ignore"):
        result = operation(bits_float(a_bits), bits_float(b_bits))
    result_bits = int(np.array(result, dtype=np.float32).view(np.uint32))
    if is_nan(result_bits):
        return QUIET_NAN
    return flush(result_bits)


def fp32_sub(a_bits, b_bits):
    return fp32_operation(a_bits, b_bits, lambda a, b: np.float32(a - b))


def fp32_mul(a_bits, b_bits):
    return fp32_operation(a_bits, b_bits, lambda a, b: np.float32(a * b))


def fp32_add(a_bits, b_bits):
    return fp32_operation(a_bits, b_bits, lambda a, b: np.float32(a + b))


# --------------------------------------------------------------
# Rank selection
# --------------------------------------------------------------

def percentile_cont(keys, fraction):
    """keys sorted ascending as unsigned keys; returns FP32 bits."""
    count = len(keys)
    fraction = min(fraction, 32768)
    rank = fraction * (count - 1)
    low = rank >> 15
    high = min(low + 1, count - 1)
    weight = rank & 0x7FFF
    if weight == 0:
        return decode_key(keys[low])
    weight_bits = float_bits(np.float32(weight) / np.float32(32768))
    difference = fp32_sub(decode_key(keys[high]), decode_key(keys[low]))
    product = fp32_mul(weight_bits, difference)
    return fp32_add(decode_key(keys[low]), product)


def percentile_disc(keys, fraction):
    count = len(keys)
    fraction = min(fraction, 32768)
    index = max(-(-(fraction * count) // 32768) - 1, 0)
    return decode_key(keys[index])


def fraction_count(control):
    value = control & 0x7
    if value == 0:
        return 1
    return min(value, 4)


def fraction_list(control, fraction01, fraction23):
    fractions = [fraction01 & 0xFFFF, fraction01 >> 16 & 0xFFFF,
                 fraction23 & 0xFFFF, fraction23 >> 16 & 0xFFFF]
    return fractions[:fraction_count(control)]


# --------------------------------------------------------------
# Rows, beats and result beats
# --------------------------------------------------------------

@dataclass
class Row:
    group: int
    key: int
    carry_on: bool = False

    def word(self):
        return (int(self.carry_on) << 48) | (self.group << 32) | self.key


@dataclass
class Beat:
    slots: list            # two entries, Row or None
    last: bool = False
    pass_two: bool = False

    def encode(self):
        value = 0
        for slot, row in enumerate(self.slots):
            if row is not None:
                value |= row.word() << (64 * slot)
                value |= 1 << (128 + slot)
        value |= int(self.last) << 130
        value |= int(self.pass_two) << 131
        return value


@dataclass
class ResultBeat:
    group: int
    fraction_index: int
    status: int
    lane: int
    cont: int
    disc: int
    last: bool

    def tdata(self):
        return (self.disc << 32) | self.cont

    def tuser(self):
        return (self.lane << 22) | (self.status << 18) | (self.fraction_index << 16) | self.group

    def encode(self):
        return (int(self.last) << 88) | (self.tuser() << 64) | self.tdata()


def result_beats(group, status, lane, keys, fractions):
    beats = []
    for index, fraction in enumerate(fractions):
        if keys and status in (STATUS_OK, STATUS_CARRY_FULL):
            cont = percentile_cont(keys, fraction)
            disc = percentile_disc(keys, fraction)
        else:
            cont = 0
            disc = 0
        beats.append(ResultBeat(group, index, status, lane, cont, disc,
                                index == len(fractions) - 1))
    return beats


# --------------------------------------------------------------
# Hash counter
# --------------------------------------------------------------

def group_hash(group):
    return (group & 0xFF00) | ((group & 0xFF) ^ (group >> 8))


def primary_set(group):
    value = group_hash(group)
    return value & 3, value >> 2 & 63


def second_set(group):
    value = group_hash(group)
    return (value & 3) ^ 2, (value >> 2 & 63) ^ (value >> 8 & 63)


@dataclass
class CounterEntry:
    group: int
    count0: int = 0
    count1: int = 0
    carry_on: bool = False
    second: bool = False


class HashCounter:
    def __init__(self):
        self.ways = [[[None] * WAYS for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.overflow = []
        self.where = {}

    def find_place(self, group):
        for second, (bank, word) in ((False, primary_set(group)), (True, second_set(group))):
            for way in range(WAYS):
                if self.ways[bank][word][way] is None:
                    entry = CounterEntry(group, second=second)
                    self.ways[bank][word][way] = entry
                    return entry
        if len(self.overflow) < OVERFLOW_ENTRIES:
            entry = CounterEntry(group)
            self.overflow.append(entry)
            return entry
        return None

    def count(self, group, add0, add1, carry_on):
        """Returns False when the group is lost."""
        entry = self.where.get(group)
        if entry is None:
            entry = self.find_place(group)
            if entry is None:
                return False
            self.where[group] = entry
        entry.count0 = min(entry.count0 + add0, COUNT_LIMIT)
        entry.count1 = min(entry.count1 + add1, COUNT_LIMIT)
        entry.carry_on = entry.carry_on or carry_on
        return True

    def entries(self):
        for bank in range(BANKS):
            for word in range(BANK_WORDS):
                for way in range(WAYS):
                    entry = self.ways[bank][word][way]
                    if entry is not None:
                        yield entry
        yield from self.overflow


# --------------------------------------------------------------
# Planner
# --------------------------------------------------------------

def words_of(rows):
    return (rows + 1) // 2


def merge_words(count0, count1):
    rows = count0 + count1
    return words_of(rows) if rows > 2 * SORTER_WIDTH else 0


class LaneLoad:
    def __init__(self, carried_words):
        self.groups = 0
        self.carried_words = carried_words
        self.side = [carried_words, 0]
        self.total = carried_words
        self.merge = 0

    def fits(self, count0, count1):
        side0 = self.side[0] + words_of(count0)
        side1 = self.side[1] + words_of(count1)
        total = self.total + words_of(count0) + words_of(count1)
        merge = max(self.merge, merge_words(count0, count1))
        return (self.groups + 1 <= LANE_GROUPS and side0 <= SIDE_WORDS
                and side1 <= SIDE_WORDS and total + merge <= LANE_WORDS)

    def add(self, count0, count1):
        self.groups += 1
        self.side[0] += words_of(count0)
        self.side[1] += words_of(count1)
        self.total += words_of(count0) + words_of(count1)
        self.merge = max(self.merge, merge_words(count0, count1))


@dataclass
class PlannedGroup:
    group: int
    lane: int
    count0: int
    count1: int
    carry_on: bool
    carried_keys: list = field(default_factory=list)
    carried_rows: int = 0
    marked: bool = False
    status: int = STATUS_OK
    continues: bool = False
    received: list = field(default_factory=lambda: [[], []])


@dataclass
class CarryEntry:
    group: int
    lane: int
    rows: int
    keys: list
    marked: bool = False


# --------------------------------------------------------------
# Block model
# --------------------------------------------------------------

class Aggregator:
    def __init__(self):
        self.reset_core()
        self.reset_lite()

    def reset_core(self):
        self.carry = []
        self.status = 0
        self.batch_count = 0
        self.dropped_rows = 0
        self.group_count = 0
        self.expect_pass_two = False
        self.pass_one = []
        self.pass_two = []
        self.fractions = None

    def reset_lite(self):
        self.control = CONTROL_RESET
        self.fraction01 = FRACTION01_RESET
        self.fraction23 = FRACTION23_RESET

    def registers(self):
        return {
            "DROPPED_ROWS": self.dropped_rows,
            "STATUS": self.status,
            "BATCH_COUNT": self.batch_count,
            "GROUP_COUNT": self.group_count,
            "CARRY_COUNT": len(self.carry),
        }

    def drop(self, rows):
        self.dropped_rows = min(self.dropped_rows + rows, 0xFFFFFFFF)

    # Stream input: returns the result beats of a batch that closes
    def accept(self, beat):
        if beat.pass_two != self.expect_pass_two:
            self.status |= STICKY_PROTOCOL
            return None
        if not self.expect_pass_two:
            if not self.pass_one:
                self.fractions = fraction_list(self.control, self.fraction01, self.fraction23)
            self.pass_one.append(beat)
            if beat.last:
                self.expect_pass_two = True
            return None
        self.pass_two.append(beat)
        if not beat.last:
            return None
        self.expect_pass_two = False
        results = self.run_batch(self.pass_one, self.pass_two, self.fractions)
        self.pass_one = []
        self.pass_two = []
        return results

    # Pass one
    def count_rows(self, beats):
        counter = HashCounter()
        for beat in beats:
            rows = [(slot, row) for slot, row in enumerate(beat.slots) if row is not None]
            if len(rows) == 2 and rows[0][1].group == rows[1][1].group:
                requests = [(rows[0][1].group, 1, 1, rows[0][1].carry_on or rows[1][1].carry_on, 2)]
            else:
                requests = [(row.group, int(slot == 0), int(slot == 1), row.carry_on, 1)
                            for slot, row in rows]
            for group, add0, add1, carry_on, rows_in_request in requests:
                if not counter.count(group, add0, add1, carry_on):
                    self.drop(rows_in_request)
                    self.status |= STICKY_COUNTER_FULL
        return counter

    # Plan
    def plan(self, counter):
        entries = {entry.group: entry for entry in counter.entries()}
        carried_words = [0] * LANES
        for carried in self.carry:
            carried_words[carried.lane] += words_of(carried.rows)
        loads = [LaneLoad(words) for words in carried_words]
        order = []
        unplaced = []

        # Carried groups first, each into its own lane
        carried_groups = set()
        for carried in self.carry:
            carried_groups.add(carried.group)
            entry = entries.get(carried.group)
            count0 = entry.count0 if entry else 0
            count1 = entry.count1 if entry else 0
            carry_on = entry.carry_on if entry else False
            planned = PlannedGroup(carried.group, carried.lane, count0, count1, carry_on,
                                   list(carried.keys), carried.rows, carried.marked)
            load = loads[carried.lane]
            if load.fits(count0, count1):
                load.add(count0, count1)
            else:
                load.groups += 1
                planned.status = STATUS_UNPLACED
            order.append(planned)

        # Counter entries, round robin with refusals to the next lane
        offers = [entry for entry in counter.entries() if entry.group not in carried_groups]
        pending = [(index, index % LANES) for index in range(len(offers))]
        for _ in range(LANES):
            refused = []
            for index, lane in pending:
                entry = offers[index]
                if loads[lane].fits(entry.count0, entry.count1):
                    loads[lane].add(entry.count0, entry.count1)
                    order.append(PlannedGroup(entry.group, lane, entry.count0, entry.count1,
                                              entry.carry_on))
                else:
                    refused.append((index, (lane + 1) % LANES))
            pending = refused
        for index, _ in sorted(pending):
            unplaced.append(offers[index].group)

        self.group_count = len(order) + len(unplaced)

        # Carry table rebuild in plan order
        carry_entries = 0
        carry_area = [0] * LANES
        for planned in order:
            if planned.status != STATUS_OK or not planned.carry_on:
                continue
            total = planned.carried_rows + planned.count0 + planned.count1
            if (carry_entries == CARRY_ENTRIES or total > CARRY_ROWS
                    or carry_area[planned.lane] + words_of(total) > SIDE_WORDS):
                planned.status = STATUS_CARRY_FULL
                continue
            planned.continues = True
            carry_entries += 1
            carry_area[planned.lane] += words_of(total)
        return order, unplaced

    # Pass two and final pass
    def run_batch(self, pass_one, pass_two, fractions):
        counter = self.count_rows(pass_one)
        order, unplaced = self.plan(counter)
        held = {planned.group: planned for planned in order}
        results = []

        for group in unplaced:
            self.status |= STICKY_UNPLACED
            results.append(result_beats(group, STATUS_UNPLACED, 0, [], fractions))

        for beat in pass_two:
            for slot, row in enumerate(beat.slots):
                if row is None:
                    continue
                planned = held.get(row.group)
                if planned is None:
                    self.drop(1)
                    self.status |= STICKY_MISMATCH
                    continue
                planned.received[slot].append(row.key)

        new_carry = []
        for lane in range(LANES):
            for planned in (p for p in order if p.lane == lane):
                counts = (planned.count0, planned.count1)
                matched = all(len(planned.received[side]) == counts[side] for side in range(2))
                status = planned.status
                if planned.marked and not planned.continues:
                    status = STATUS_MISMATCH
                elif status != STATUS_UNPLACED and not matched:
                    status = STATUS_MISMATCH

                # A continuing group with a mismatch stays carried and
                # marked, with its rows but no keys, until it ends
                if planned.continues:
                    marked = planned.marked or status == STATUS_MISMATCH
                    keys = []
                    if not marked:
                        keys = sorted(planned.carried_keys + planned.received[0] + planned.received[1])
                    new_carry.append((planned, keys, marked))
                    continue
                if status in STICKY_OF_STATUS:
                    self.status |= STICKY_OF_STATUS[status]
                keys = []
                if status in (STATUS_OK, STATUS_CARRY_FULL):
                    keys = sorted(planned.carried_keys + planned.received[0] + planned.received[1])
                results.append(result_beats(planned.group, status, lane, keys, fractions))

        # Carry table in plan order of the whole batch
        position = {id(planned): index for index, planned in enumerate(order)}
        new_carry.sort(key=lambda item: position[id(item[0])])
        self.carry = [CarryEntry(planned.group, planned.lane,
                                 planned.carried_rows + planned.count0 + planned.count1, keys, marked)
                      for planned, keys, marked in new_carry]
        if not results:
            raise NotImplementedError("batch without result beats")
        self.batch_count = (self.batch_count + 1) & 0xFFFFFFFF
        return results


# --------------------------------------------------------------
# Beat builders
# --------------------------------------------------------------

def pack_rows(rows, pass_two, slots=None):
    """Two rows a beat in order; slots gives a fixed slot per row when set."""
    beats = []
    if slots is None:
        for index in range(0, len(rows), 2):
            pair = rows[index:index + 2]
            beats.append(Beat([pair[0], pair[1] if len(pair) > 1 else None], False, pass_two))
    else:
        queues = [[row for row, slot in zip(rows, slots) if slot == side] for side in range(2)]
        for index in range(max(len(queues[0]), len(queues[1]))):
            beats.append(Beat([queues[side][index] if index < len(queues[side]) else None
                               for side in range(2)], False, pass_two))
    if not beats:
        beats.append(Beat([None, None], False, pass_two))
    beats[-1].last = True
    return beats
