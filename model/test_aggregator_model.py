# ==============================================================
# test_aggregator_model.py
# Unit tests of the reference model
# ==============================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aggregator_model as model  # noqa: E402
from aggregator_model import Aggregator, Row, float_bits, encode_key, pack_rows  # noqa: E402


def keys_of(values):
    return sorted(encode_key(float_bits(value)) for value in values)


def run_one_batch(rows, control=4, fraction01=0x4000_2000, fraction23=0x8000_6000, slots=None,
                  block=None):
    block = block or Aggregator()
    block.control = control
    block.fraction01 = fraction01
    block.fraction23 = fraction23
    results = None
    for beat in pack_rows(rows, False, slots) + pack_rows(rows, True, slots):
        results = block.accept(beat)
    return block, results


def statuses_of(results):
    return {beats[0].group: beats[0].status for beats in results}


def beats_by_group(results):
    return {beats[0].group: beats for beats in results}


def counted(pairs):
    """Counter after pass one of beats given as (slot-0 group, slot-1 group) pairs."""
    counter = model.DirectoryCounter()
    for pair in pairs:
        counter.count_beat(model.Beat([Row(group, 0) if group is not None else None for group in pair]))
    return counter


# --------------------------------------------------------------
# Key coding
# --------------------------------------------------------------

def test_key_order():
    values = [float("-inf"), -2.5, -1e-40, -0.0, 0.0, 1e-40, 1.0, 3.0e38, float("inf")]
    keys = [encode_key(float_bits(value)) for value in values]
    assert keys == sorted(keys)
    for value in values:
        assert model.decode_key(encode_key(float_bits(value))) == float_bits(value)


def test_pad_key_value():
    assert encode_key(0x7FFFFFFF) == model.PAD_KEY


# --------------------------------------------------------------
# Hand-worked rank selection
# --------------------------------------------------------------

def test_median_of_one_to_fifteen():
    keys = keys_of(range(1, 16))
    assert model.percentile_cont(keys, 16384) == float_bits(8.0)
    assert model.percentile_disc(keys, 16384) == float_bits(8.0)


def test_two_keys():
    keys = keys_of([2.0, 1.0])
    assert model.percentile_cont(keys, 16384) == float_bits(1.5)
    assert model.percentile_disc(keys, 16384) == float_bits(1.0)
    assert model.percentile_cont(keys, 32768) == float_bits(2.0)
    assert model.percentile_disc(keys, 32768) == float_bits(2.0)
    assert model.percentile_cont(keys, 0) == float_bits(1.0)
    assert model.percentile_disc(keys, 0) == float_bits(1.0)


def test_quarter_of_four():
    keys = keys_of([1.0, 2.0, 3.0, 4.0])
    assert model.percentile_cont(keys, 8192) == float_bits(1.75)
    # ceil(8192 * 4 / 32768) - 1 = 0
    assert model.percentile_disc(keys, 8192) == float_bits(1.0)
    # ceil(8193 * 4 / 32768) - 1 = 1
    assert model.percentile_disc(keys, 8193) == float_bits(2.0)


def test_fraction_clamped():
    keys = keys_of([1.0, 2.0, 3.0])
    assert model.percentile_cont(keys, 0xFFFF) == float_bits(3.0)
    assert model.percentile_disc(keys, 0xFFFF) == float_bits(3.0)


def test_cont_rounding():
    # 0.1 between 1 and 2 at f = 0.5: 1 + 0.5 * (1.1 - 1) in FP32 steps
    keys = keys_of([1.0, 1.1])
    one = float_bits(1.0)
    difference = model.fp32_sub(float_bits(1.1), one)
    expected = model.fp32_add(one, model.fp32_mul(float_bits(0.5), difference))
    assert model.percentile_cont(keys, 16384) == expected


# --------------------------------------------------------------
# Special values
# --------------------------------------------------------------

def test_infinities_and_nan():
    inf = float_bits(float("inf"))
    minus_inf = float_bits(float("-inf"))
    assert model.percentile_cont(sorted([encode_key(minus_inf), encode_key(inf)]), 16384) == model.QUIET_NAN
    assert model.percentile_cont(keys_of([1.0, float("inf")]), 16384) == inf
    assert model.percentile_cont(sorted([encode_key(inf), encode_key(inf)]), 16384) == model.QUIET_NAN
    nan = 0x7FC12345
    keys = sorted([encode_key(float_bits(1.0)), encode_key(nan)])
    assert model.percentile_cont(keys, 16384) == model.QUIET_NAN
    assert model.percentile_disc(keys, 32768) == nan
    assert model.percentile_cont(keys, 32768) == nan


def test_flush_to_zero():
    tiny = 0x00000010
    keys = sorted([encode_key(tiny), encode_key(float_bits(1.0))])
    # x[lo] flushed: 0 + 0.5 * 1 = 0.5
    assert model.percentile_cont(keys, 16384) == float_bits(0.5)
    # f = 0 returns the key bit for bit
    assert model.percentile_cont(keys, 0) == tiny
    # A subnormal product is flushed to zero of its sign
    keys = sorted([encode_key(0x00800000), encode_key(0x00800001)])
    assert model.percentile_cont(keys, 16384) == 0x00800000
    negative = sorted([encode_key(0x80800001), encode_key(0x80800000)])
    assert model.percentile_cont(negative, 16384) == 0x80800001


def test_opposite_keys_stay_finite():
    keys = keys_of([-3.0e38, 3.0e38])
    half = float(model.bits_float(float_bits(3.0e38))) / 2
    assert model.percentile_cont(keys, 16384) == 0x00000000
    assert model.percentile_cont(keys, 8192) == float_bits(-half)
    assert abs(float(model.bits_float(model.percentile_cont(keys, 24576))) - half) <= 2.0 ** 104
    assert model.percentile_cont(keys, 0) == float_bits(-3.0e38)
    largest = 0x7F7FFFFF
    keys = sorted([encode_key(largest), encode_key(largest | 0x80000000)])
    assert model.percentile_cont(keys, 16384) == 0x00000000
    assert model.percentile_cont(keys, 32767) == 0x7F7FFBFF


# --------------------------------------------------------------
# Interpolation order: finite, bounded, unchanged where it was finite
# --------------------------------------------------------------

EDGE_VALUES = [
    0x00000000, 0x00000001, 0x007FFFFF, 0x00800000, 0x01000000, 0x3F800000,
    0x72800000, 0x73000000, 0x73800000, 0x7EFFFFFF, 0x7F000000, 0x7F000001,
    0x7F61B1E6, 0x7F7FFFFE, 0x7F7FFFFF, 0x7F800000, 0x7FC00000, 0x7F800001,
]
EDGE_VALUES += [value | 0x80000000 for value in EDGE_VALUES]
EDGE_FRACTIONS = (0, 1, 8192, 16384, 24576, 32767, 32768)


def finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def plain_order(keys, fraction):
    """x[lo] + f (x[hi] - x[lo]) without halving, for n = 2 and F below 32768."""
    low_bits, high_bits = (model.decode_key(key) for key in keys)
    weight_bits = float_bits(fraction / 32768)
    difference = model.fp32_sub(high_bits, low_bits)
    return model.fp32_add(low_bits, model.fp32_mul(weight_bits, difference))


def order_faults(low_bits, high_bits, fraction):
    keys = sorted([encode_key(low_bits), encode_key(high_bits)])
    low_bits, high_bits = (model.decode_key(key) for key in keys)
    result = model.percentile_cont(keys, fraction)
    if fraction == 0:
        return [] if result == low_bits else ["f = 0 is not x[lo]"]
    if fraction == 32768:
        return [] if result == high_bits else ["f = 1 is not x[hi]"]
    faults = []
    plain = plain_order(keys, fraction)
    keys_finite = finite(low_bits) and finite(high_bits)
    if keys_finite:
        value = float(model.bits_float(result))
        low = float(model.bits_float(model.flush(low_bits)))
        high = float(model.bits_float(model.flush(high_bits)))
        if not finite(result):
            faults.append("not finite")
        elif not low <= value <= high:
            faults.append("outside the keys")
    if (finite(plain) or not keys_finite) and result != plain:
        faults.append(f"order without halving gives {plain:08x}")
    return [f"{low_bits:08x} {high_bits:08x} F={fraction}: {fault}, gives {result:08x}"
            for fault in faults]


def test_interpolation_order_edges():
    faults = []
    for low_bits in EDGE_VALUES:
        for high_bits in EDGE_VALUES:
            for fraction in EDGE_FRACTIONS:
                faults += order_faults(low_bits, high_bits, fraction)
    assert not faults, f"{len(faults)} faults, first {faults[:3]}"


def test_interpolation_order_random():
    rng = random.Random(7)
    faults = []
    for index in range(20000):
        if index % 2:
            low_bits = rng.getrandbits(32)
            high_bits = rng.getrandbits(32)
        else:
            # Opposite signs near the top of the range
            low_bits = 0x80000000 | rng.randint(230, 254) << 23 | rng.getrandbits(23)
            high_bits = rng.randint(230, 254) << 23 | rng.getrandbits(23)
        faults += order_faults(low_bits, high_bits, rng.randint(1, 32767))
    assert not faults, f"{len(faults)} faults, first {faults[:3]}"


def test_signed_zero():
    keys = sorted([encode_key(0x80000000), encode_key(0x00000000)])
    assert model.percentile_cont(keys, 16384) == 0x00000000
    assert model.percentile_disc(keys, 16384) == 0x80000000


# --------------------------------------------------------------
# Pass-one counter
# --------------------------------------------------------------

def test_entries_in_arrival_order():
    # Slot 0 before slot 1 within a beat, a group's later rows in its entry
    counter = counted([(0x0500, 0x0007), (0x0007, 0xFFFF), (None, 0x0500), (0x1234, None)])
    assert [entry.group for entry in counter.entries()] == [0x0500, 0x0007, 0xFFFF, 0x1234]
    listed = [(entry.count0, entry.count1) for entry in counter.entries()]
    assert listed == [(1, 1), (1, 1), (0, 1), (1, 0)]
    assert [counter.index[group] for group in (0x0500, 0x0007, 0xFFFF, 0x1234)] == [0, 1, 2, 3]


def test_pair_rule():
    # The slot-0 row makes the entry and the slot-1 row counts in it
    counter = counted([(0x4242, 0x4242)])
    [entry] = counter.entries()
    assert (entry.group, entry.count0, entry.count1) == (0x4242, 1, 1)

    # With one entry left, the slot-0 row takes it and the slot-1 row of
    # another new group is lost
    counter = counted([(group, None) for group in range(255)] + [(0x8000, 0x8001), (0x8001, 0x8000)])
    assert len(counter.directory) == model.DIRECTORY_ENTRIES
    assert counter.lost == {0x8001}
    assert counter.lookup(0x8000) == model.ListEntry(0x8000, 1, 1, False)

    # With none left, both rows of a new group are lost
    counter = counted([(group, None) for group in range(256)])
    lost = counter.count_beat(model.Beat([Row(0x9000, 0), Row(0x9000, 0)]))
    assert lost == 2 and counter.lost == {0x9000}


def test_no_loss_within_256_groups():
    # Any IDs and any row order, here the IDs that crowded one bucket of an
    # old hash (equal low bits) and random sets, against a plain count
    rng = random.Random(27)
    sets = [[tag << 6 | 13 for tag in range(256)], [group * 0x0101 for group in range(256)],
            list(range(256))]
    sets += [rng.sample(range(1 << 16), rng.randint(1, 256)) for _ in range(20)]
    for ids in sets:
        rows = [group for group in ids for _ in range(rng.randint(1, 16))]
        rng.shuffle(rows)
        pairs = [(rows[index], rows[index + 1] if index + 1 < len(rows) else None)
                 for index in range(0, len(rows), 2)]
        counter = model.DirectoryCounter()
        lost = sum(counter.count_beat(model.Beat([Row(group, 0) if group is not None else None
                                                 for group in pair])) for pair in pairs)
        assert lost == 0 and not counter.lost
        expected = {}
        for pair in pairs:
            for slot, group in enumerate(pair):
                if group is not None:
                    expected.setdefault(group, [0, 0])[slot] += 1
        assert {entry.group: [entry.count0, entry.count1] for entry in counter.entries()} == expected
        first = list(dict.fromkeys(group for pair in pairs for group in pair if group is not None))
        assert [entry.group for entry in counter.entries()] == first


def test_loss_only_beyond_256_groups():
    # 300 groups in random order: the first 256 to arrive keep every row,
    # the other 44 lose every row in both slots
    rng = random.Random(3)
    ids = rng.sample(range(1 << 16), 300)
    rows = [group for group in ids for _ in range(6)]
    rng.shuffle(rows)
    counter = counted([(rows[index], rows[index + 1]) for index in range(0, len(rows), 2)])
    first = list(dict.fromkeys(rows))
    assert [entry.group for entry in counter.entries()] == first[:256]
    assert counter.lost == set(first[256:])
    assert all(entry.count0 + entry.count1 == 6 for entry in counter.entries())


def test_count_saturates():
    counter = model.DirectoryCounter()
    for _ in range(2048):
        assert counter.count(0, 0x0042, False)
    for _ in range(3):
        assert counter.count(1, 0x0042, False)
    assert counter.lookup(0x0042) == model.ListEntry(0x0042, model.COUNT_LIMIT, 3, False)


def test_continue_bit_of_either_slot():
    counter = model.DirectoryCounter()
    counter.count(0, 7, False)
    counter.count(1, 7, True)
    counter.count(0, 7, False)
    counter.count(0, 8, False)
    assert counter.lookup(7).carry_on and not counter.lookup(8).carry_on


def test_lookup_take():
    counter = counted([(group, None) for group in (5, 6, 7)])
    assert counter.lookup(6) == model.ListEntry(6, 1, 0, False)
    assert not counter.settled()
    assert counter.lookup(6, take=True) == model.ListEntry(6, 1, 0, False)
    assert counter.settled() == {6}
    assert counter.lookup(9, take=True) is None
    # A settled entry keeps its place in the list
    assert [entry.group for entry in counter.entries()] == [5, 6, 7]


def test_lost_group():
    # 300 groups in slot 0: the last 44 keep no count, give no beats, and
    # their rows are dropped in both passes
    groups = [0x0100 + index for index in range(300)]
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    block, results = run_one_batch(rows, control=1, slots=[0] * len(rows))
    lost = len(groups) - model.DIRECTORY_ENTRIES
    assert block.status == model.STICKY_COUNTER_FULL | model.STICKY_MISMATCH
    assert block.dropped_rows == 2 * lost
    assert sorted(statuses_of(results)) == groups[:model.DIRECTORY_ENTRIES]
    assert set(statuses_of(results).values()) == {model.STATUS_OK}


# --------------------------------------------------------------
# Read-out cycles
# --------------------------------------------------------------

def continuing_counter(marks):
    """Counter with one row in each slot of group i for each continue bit."""
    counter = model.DirectoryCounter()
    for group, carry_on in enumerate(marks):
        for slot in range(model.SLOTS):
            counter.count(slot, group, carry_on)
    return counter


def test_plan_cycles_by_quads():
    counter = continuing_counter([0] * 256)
    assert counter.plan_cycles() == 64
    assert continuing_counter([0] * 9).plan_cycles() == 3
    # Settled entries are passed by, so a quad with one still leaves in
    # one cycle, and a quad of settled entries also takes one cycle
    counter = continuing_counter([0] * 12)
    counter.lookup(5, take=True)
    assert counter.plan_cycles() == 1 + 1 + 1
    for group in (8, 9, 10, 11):
        counter.lookup(group, take=True)
    assert counter.plan_cycles() == 1 + 1 + 1
    assert counter.plan_cycles(later_offers=7) == 1 + 1 + 1 + 7
    # A carried group in every quad of 256 entries
    counter = continuing_counter([0] * 256)
    for quad in range(64):
        counter.lookup(4 * quad + quad % 4, take=True)
    assert counter.plan_cycles() == 64


def test_cycle_size():
    entry = lambda carry_on: model.ListEntry(0, 1, 1, carry_on)
    assert model.cycle_size([entry(0)] * 6, True) == 4
    assert model.cycle_size([entry(0), entry(1), entry(0), entry(1), entry(0)], True) == 3
    assert model.cycle_size([entry(1), entry(1)], True) == 1
    assert model.cycle_size([entry(1), entry(1), entry(1)], False) == 3


def test_plan_cycles_of_continuing_quads():
    # Quad 0 holds two continuing entries, so entry 1 starts a second
    # cycle; one continuing entry ends no cycle
    counter = continuing_counter([1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0])
    assert counter.plan_cycles([0, 1, 4]) == 2 + 1 + 1
    assert counter.plan_cycles([0, 1, 4], open_writes=0) == 3


def test_plan_cycles_once_carry_table_full():
    # Quads 0 and 1 take two cycles each while the table is open. The
    # last write is given in cycle 0, 1 or 3 and the table is seen full
    # four cycles later, before, within or after quad 2.
    counter = continuing_counter([1, 1, 0, 0] * 2 + [1, 1, 1, 1])
    assert counter.plan_cycles([0], open_writes=1) == 2 + 2 + 1
    assert counter.plan_cycles([1], open_writes=1) == 2 + 2 + 2
    assert counter.plan_cycles([5], open_writes=1) == 2 + 2 + 4
    assert counter.plan_cycles(list(range(12))) == 2 + 2 + 4


def test_plan_cycles_of_all_continuing_batch():
    # The 64th write is entry 63, given in cycle 63 and seen four cycles
    # later, so entries 0 to 67 take a cycle each and the other 47 quads
    # one cycle each
    counter = continuing_counter([1] * 256)
    order, _ = model.Aggregator().plan(counter)
    written, open_writes = model.list_carry_writes(order, 0)
    assert counter.plan_cycles(written, open_writes) == 68 + 47


# --------------------------------------------------------------
# Planner
# --------------------------------------------------------------

def test_side_words_refusal():
    # Groups arrive in ID order, so group i is list entry i
    groups = [0x0100 + index for index in range(5)]
    rows = []
    sizes = [511, 3, 3, 3, 513]
    for group, size in zip(groups, sizes):
        rows += [Row(group, encode_key(float_bits(float(value)))) for value in range(size)]
    block, results = run_one_batch(rows, control=1, slots=[0] * len(rows))
    lanes = {beats[0].group: beats[0].lane for beats in results}
    assert statuses_of(results) == {group: model.STATUS_OK for group in groups}
    assert lanes[groups[0]] == 0
    # 256 + 257 words pass 512 on side 0 of lane 0, so the group moves on
    assert lanes[groups[4]] == 1


def test_sixty_five_groups_a_lane():
    # One carried group in each lane, then 256 new groups: the 64th offer
    # of each lane is its 65th group and is refused by every lane
    block = Aggregator()
    carried = [0x7000 + index for index in range(4)]
    rows = [Row(group, encode_key(float_bits(1.0)), True) for group in carried]
    rows.append(Row(0x7100, encode_key(float_bits(1.0))))
    run_one_batch(rows, control=1, slots=[0] * len(rows), block=block)
    assert [(entry.group, entry.lane) for entry in block.carry] == list(zip(carried, range(4)))

    groups = [0x0100 + index for index in range(256)]
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    _, results = run_one_batch(rows, control=1, slots=[0] * len(rows), block=block)
    statuses = statuses_of(results)
    unplaced = [group for group, status in statuses.items() if status == model.STATUS_UNPLACED]
    assert sorted(unplaced) == groups[252:]
    assert block.later_offers == 3 * 4
    assert block.group_count == 260
    assert block.status == model.STICKY_UNPLACED | model.STICKY_MISMATCH
    assert block.dropped_rows == 4


def test_batch_of_small_groups_always_placed():
    rows = [Row(group, encode_key(float_bits(float(value)))) for group in range(256) for value in range(16)]
    block, results = run_one_batch(rows)
    assert len(results) == 256
    assert all(beat.status == model.STATUS_OK for beats in results for beat in beats)
    assert block.status == 0
    assert block.dropped_rows == 0


# --------------------------------------------------------------
# Batches through the stream
# --------------------------------------------------------------

def test_median_through_stream():
    rows = [Row(0x1234, encode_key(float_bits(float(value)))) for value in range(15, 0, -1)]
    block, results = run_one_batch(rows, control=1, fraction01=0x4000)
    [beats] = results
    assert len(beats) == 1
    assert beats[0].cont == float_bits(8.0)
    assert beats[0].disc == float_bits(8.0)
    assert beats[0].last
    assert block.batch_count == 1


def test_four_fractions():
    rows = [Row(7, encode_key(float_bits(value))) for value in (4.0, 2.0, 3.0, 1.0)]
    _, results = run_one_batch(rows, control=4, fraction01=0x4000_2000, fraction23=0x8000_6000)
    [beats] = results
    assert [beat.fraction_index for beat in beats] == [0, 1, 2, 3]
    assert [beat.last for beat in beats] == [False, False, False, True]
    assert beats[0].cont == float_bits(1.75)
    assert beats[1].cont == float_bits(2.5)
    assert beats[3].cont == float_bits(4.0)


def test_fraction_count_codes():
    assert model.fraction_count(0) == 1
    assert model.fraction_count(4) == 4
    assert model.fraction_count(7) == 4


def test_mismatch():
    rows = [Row(9, encode_key(float_bits(1.0))), Row(9, encode_key(float_bits(2.0)))]
    block = Aggregator()
    for beat in pack_rows(rows, False):
        block.accept(beat)
    results = None
    for beat in pack_rows(rows[:1], True):
        results = block.accept(beat)
    [beats] = results
    assert beats[0].status == model.STATUS_MISMATCH
    assert beats[0].cont == 0
    assert block.status == model.STICKY_MISMATCH


def test_protocol_beat_dropped():
    block = Aggregator()
    wrong = model.Beat([Row(1, 5), None], True, True)
    assert block.accept(wrong) is None
    assert block.status == model.STICKY_PROTOCOL
    assert not block.expect_pass_two


def test_carry_across_batches():
    block = Aggregator()
    first = [Row(3, encode_key(float_bits(float(value))), True) for value in (5, 1, 3)]
    _, results = run_one_batch(first + [Row(4, encode_key(float_bits(1.0)))], control=1, block=block)
    assert [beats[0].group for beats in results] == [4]
    assert block.registers()["CARRY_COUNT"] == 1
    second = [Row(3, encode_key(float_bits(float(value)))) for value in (2, 4)]
    _, results = run_one_batch(second, control=1, fraction01=0x4000, block=block)
    [beats] = results
    assert beats[0].cont == float_bits(3.0)
    assert block.registers()["CARRY_COUNT"] == 0


def test_continuing_mismatch():
    block = Aggregator()
    block.control = 1
    block.fraction01 = 0x4000
    continuing = [Row(3, encode_key(float_bits(float(value))), True) for value in (5, 1, 3)]
    other = [Row(4, encode_key(float_bits(1.0)))]
    results = None
    slots = [0, 1, 0, 1]
    for beat in (pack_rows(continuing + other, False, slots)
                 + pack_rows(continuing[1:] + other, True, slots[1:])):
        results = block.accept(beat)
    assert [beats[0].group for beats in results] == [4]
    [entry] = block.carry
    assert entry.marked and entry.rows == 3
    assert block.status == 0

    # Continues again with matching rows: still marked, no beats
    again = [Row(3, encode_key(float_bits(2.0)), True), Row(3, encode_key(float_bits(4.0)), True)]
    _, results = run_one_batch(again + [Row(5, encode_key(float_bits(1.0)))], control=1,
                               fraction01=0x4000, block=block)
    assert [beats[0].group for beats in results] == [5]
    [entry] = block.carry
    assert entry.marked and entry.rows == 5

    # Ends with matching rows: MISMATCH with zero data
    _, results = run_one_batch([Row(3, encode_key(float_bits(7.0)))], control=1, fraction01=0x4000,
                               block=block)
    [beats] = results
    assert beats[0].group == 3 and beats[0].status == model.STATUS_MISMATCH
    assert beats[0].cont == 0 and beats[0].disc == 0
    assert block.status == model.STICKY_MISMATCH
    assert block.registers()["CARRY_COUNT"] == 0


def test_carry_table_full():
    # 66 continuing groups in arrival order: the last two find the table full
    block = Aggregator()
    groups = [0x0200 + index for index in range(66)]
    rows = [Row(group, encode_key(float_bits(1.0)), True) for group in groups]
    _, results = run_one_batch(rows, control=1, slots=[0] * len(rows), block=block)
    statuses = {beats[0].group: beats[0].status for beats in results}
    assert statuses == {groups[64]: model.STATUS_CARRY_FULL, groups[65]: model.STATUS_CARRY_FULL}
    assert block.registers()["CARRY_COUNT"] == 64
    assert block.status == model.STICKY_CARRY_FULL


def test_carried_group_keeps_list_index():
    # Batch 1 carries C in lane 3 as the fourth group to arrive
    block = Aggregator()
    ahead = [0x0300, 0x0301, 0x0302]
    carried = 0x0303
    rows = [Row(group, encode_key(float_bits(1.0))) for group in ahead]
    rows += [Row(carried, encode_key(float_bits(2.0)), True)]
    _, results = run_one_batch(rows, control=1, slots=[0, 0, 0, 0], block=block)
    [entry] = block.carry
    assert entry.group == carried and entry.lane == 3

    # In batch 2 C is list entry 0 and is not offered, so G1 to G4 go to lanes 1, 2, 3, 0
    later = [0x0400 + index for index in range(4)]
    rows = [Row(carried, encode_key(float_bits(3.0)))]
    rows += [Row(group, encode_key(float_bits(4.0))) for group in later]
    _, results = run_one_batch(rows, control=1, fraction01=0x4000, block=block)
    lanes = {beats[0].group: beats[0].lane for beats in results}
    assert lanes == {carried: 3, later[0]: 1, later[1]: 2, later[2]: 3, later[3]: 0}


def test_dropped_rows_in_both_passes():
    # 256 groups take the directory, among them one too large for any
    # lane. A 257th group then loses its rows in both slots.
    filling = [0x0500 + index for index in range(255)]
    large, late = 0x0800, 0x0900
    value = encode_key(float_bits(1.0))
    slot0 = filling + [large] * 1030 + [late] * 8
    slot1 = [filling[0]] * 300 + [late] * 8
    rows = [Row(group, value) for group in slot0 + slot1]
    slots = [0] * len(slot0) + [1] * len(slot1)
    block, results = run_one_batch(rows, control=1, slots=slots)
    found = statuses_of(results)
    assert late not in found and len(found) == 256
    assert found[large] == model.STATUS_UNPLACED
    # 16 in each pass, and 1,030 in pass two
    assert block.dropped_rows == 2 * 16 + 1030
    assert block.status == model.STICKY_COUNTER_FULL | model.STICKY_UNPLACED | model.STICKY_MISMATCH


def test_carried_group_in_both_slots():
    # A continuing group counted in both slots is carried with all its rows
    block = Aggregator()
    split = 0x0A00
    others = [0x0B00 + index for index in range(6)]
    rows = [Row(split, encode_key(float_bits(1.0)), True)]
    rows += [Row(group, encode_key(float_bits(2.0))) for group in others]
    rows += [Row(split, encode_key(float_bits(float(value))), True) for value in (3, 4)]
    slots = [1] + [0] * 6 + [0, 1]
    _, results = run_one_batch(rows, control=1, slots=slots, block=block)
    assert sorted(statuses_of(results)) == sorted(others)
    [entry] = block.carry
    assert entry.group == split and entry.rows == 3 and not entry.marked

    # The next batch finds it by lookup and ends it with all five keys
    rows = [Row(split, encode_key(float_bits(float(value)))) for value in (5, 6)]
    _, results = run_one_batch(rows, control=1, fraction01=0x4000, block=block)
    [beats] = results
    assert beats[0].group == split and beats[0].status == model.STATUS_OK
    assert beats[0].cont == float_bits(4.0)


# --------------------------------------------------------------
# Runner without pytest
# --------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
