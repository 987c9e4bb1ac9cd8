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
SLOTS = 2
DIRECTORY_ENTRIES = 256

# Cycles from the read-out giving the entry of the last carry-table write
# to its seeing the table full
CARRY_FULL_SEEN = 4

PAD_KEY = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000
HALF = 0x3F000000
TWO = 0x40000000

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

def halved_order(low_bits, high_bits):
    """Finite keys of opposite sign with an exponent field of 254."""
    exponents = ((low_bits >> 23) & 0xFF, (high_bits >> 23) & 0xFF)
    opposite = (low_bits ^ high_bits) & 0x80000000 != 0
    return opposite and 254 in exponents and 255 not in exponents


def percentile_cont(keys, fraction):
    """keys sorted ascending as unsigned keys; returns FP32 bits."""
    count = len(keys)
    fraction = min(fraction, 32768)
    rank = fraction * (count - 1)
    low = rank >> 15
    high = min(low + 1, count - 1)
    weight = rank & 0x7FFF
    low_bits = decode_key(keys[low])
    high_bits = decode_key(keys[high])
    if weight == 0:
        return low_bits
    weight_bits = float_bits(np.float32(weight) / np.float32(32768))
    halved = halved_order(low_bits, high_bits)
    if halved:
        low_bits = fp32_mul(low_bits, HALF)
        high_bits = fp32_mul(high_bits, HALF)
    difference = fp32_sub(high_bits, low_bits)
    product = fp32_mul(weight_bits, difference)
    result = fp32_add(low_bits, product)
    if halved:
        result = fp32_mul(result, TWO)
    return result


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
# Pass-one counter
# --------------------------------------------------------------

@dataclass
class DirectoryEntry:
    group: int
    counts: list = field(default_factory=lambda: [0, 0])
    carry_on: bool = False
    settled: bool = False


@dataclass
class ListEntry:
    group: int
    count0: int
    count1: int
    carry_on: bool


def listed(entry):
    return ListEntry(entry.group, entry.counts[0], entry.counts[1], entry.carry_on)


class DirectoryCounter:
    def __init__(self, entries=DIRECTORY_ENTRIES):
        self.size = entries
        self.directory = []
        self.index = {}
        self.lost = set()

    def count(self, slot, group, carry_on):
        """Counts one row of a slot; returns False when the row is lost."""
        if group not in self.index:
            if len(self.directory) == self.size:
                self.lost.add(group)
                return False
            self.index[group] = len(self.directory)
            self.directory.append(DirectoryEntry(group))
        entry = self.directory[self.index[group]]
        entry.counts[slot] = min(entry.counts[slot] + 1, COUNT_LIMIT)
        entry.carry_on = entry.carry_on or carry_on
        return True

    def count_beat(self, beat):
        """Counts slot 0 before slot 1; returns the number of rows lost."""
        lost = 0
        for slot, row in enumerate(beat.slots):
            if row is not None and not self.count(slot, row.group, row.carry_on):
                lost += 1
        return lost

    def lookup(self, group, take=False):
        """Counts of a carried group. A taken entry is settled: it keeps
        its index in the list but is not offered."""
        if group not in self.index:
            return None
        entry = self.directory[self.index[group]]
        if take:
            entry.settled = True
        return listed(entry)

    def settled(self):
        return {entry.group for entry in self.directory if entry.settled}

    def entries(self):
        """The list in read-out order, which is entry order."""
        for entry in self.directory:
            yield listed(entry)

    def plan_cycles(self, written=(), open_writes=CARRY_ENTRIES, settled=None, later_offers=0):
        """Read-out cycles of the plan phase: the first round by quads of
        entries, passing settled entries by, then one a cycle for each offer
        of a later round.

        written lists the groups of the list whose decisions write the carry
        table, in plan order, open_writes is the number of writes left after
        the carried groups, and settled holds the carried groups, those of
        the taken entries when not given."""
        settled = self.settled() if settled is None else settled
        written = list(written)
        closing = written[open_writes - 1] if 0 < open_writes <= len(written) else None
        full_from = 0 if open_writes <= 0 else None
        entries = list(self.entries())
        cycle = 0
        for first in range(0, len(entries), LANES):
            quad = entries[first:first + LANES]
            pending = [entry for entry in quad if entry.group not in settled]
            if not pending:
                cycle += 1
            while pending:
                table_open = full_from is None or cycle < full_from
                size = cycle_size(pending, table_open)
                given, pending = pending[:size], pending[size:]
                if closing is not None and any(entry.group == closing for entry in given):
                    full_from = cycle + CARRY_FULL_SEEN
                cycle += 1
        return cycle + later_offers


def cycle_size(pending, table_open):
    """Entries that the read-out gives in one cycle: up to four, and while
    the carry table is open, none after a second continuing entry."""
    size = 0
    continuing = 0
    for entry in pending[:LANES]:
        if table_open and entry.carry_on:
            if continuing:
                break
            continuing += 1
        size += 1
    return size


def list_carry_writes(order, carried):
    """Groups of the list that write the carry table, in plan order, and the
    writes left to them after the first carried planned groups."""
    written = [planned.group for planned in order[carried:] if planned.continues]
    open_writes = CARRY_ENTRIES - sum(1 for planned in order[:carried] if planned.continues)
    return written, open_writes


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
        self.later_offers = 0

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
        counter = DirectoryCounter()
        for beat in beats:
            lost = counter.count_beat(beat)
            if lost:
                self.drop(lost)
                self.status |= STICKY_COUNTER_FULL
        return counter

    # Plan
    def plan(self, counter):
        carried_words = [0] * LANES
        for carried in self.carry:
            carried_words[carried.lane] += words_of(carried.rows)
        loads = [LaneLoad(words) for words in carried_words]
        order = []
        unplaced = []

        # Carried groups first, each into its own lane
        for carried in self.carry:
            entry = counter.lookup(carried.group, take=True)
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

        # Counter entries, round robin with refusals to the next lane. A
        # carried group keeps its list index but is not offered.
        offers = list(counter.entries())
        settled = counter.settled()
        pending = [(index, index % LANES) for index, entry in enumerate(offers)
                   if entry.group not in settled]
        self.later_offers = 0
        for round_number in range(LANES):
            if round_number:
                self.later_offers += len(pending)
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
