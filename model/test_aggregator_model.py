# ==============================================================
# test_aggregator_model.py
# Unit tests of the reference model
# ==============================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aggregator_model as model  # noqa: E402
import id_sets  # noqa: E402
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


def group_in(bucket, tag):
    return model.group_of(bucket, tag)


def group_at(index):
    """Group alone in its bucket, list entry index when every bucket below holds one."""
    return group_in(index, 0)


def counted(rows_by_slot):
    """Counter after pass one of beats given as (slot-0 group, slot-1 group) pairs."""
    counter = model.HashCounter()
    for pair in rows_by_slot:
        counter.count_beat(model.Beat([Row(group, 0) if group is not None else None for group in pair]))
    return counter


def way_tags(counter, slot, bucket):
    return [[way.tag if way else None for way in counter.ways[slot][macro][bucket]]
            for macro in range(model.MACROS)]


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
# Counter placement
# --------------------------------------------------------------

def test_hash_fields():
    assert model.group_hash(0x1234) == 0x1209
    assert (model.bucket_of(0x1234), model.tag_of(0x1234)) == (0x09, 0x048)
    assert group_in(0x09, 0x048) == 0x1234
    assert model.group_hash(0x0105) == 0x0103
    assert (model.bucket_of(0x0105), model.tag_of(0x0105)) == (0x03, 0x004)


def test_hash_inverts_every_id():
    hashes = {model.group_hash(group) for group in range(1 << 16)}
    assert len(hashes) == 1 << 16
    for group in range(1 << 16):
        assert model.tag_of(group) == group >> 6
        assert group_in(model.bucket_of(group), model.tag_of(group)) == group


def test_bucket_depends_on_every_id_bit():
    for bit in range(16):
        assert any(model.bucket_of(group) != model.bucket_of(group ^ (1 << bit))
                   for group in range(1 << 16)), bit


def test_tag_fills_every_bucket():
    for tag in range(1 << 10):
        assert {model.bucket_of((tag << 6) | low) for low in range(64)} == set(range(64))


def excess_of(ids):
    loads = [0] * model.BUCKETS
    for group in set(ids):
        loads[model.bucket_of(group)] += 1
    return sum(max(load - 2 * model.WAYS, 0) for load in loads)


def test_hash_sets_never_lose_rows():
    # At most 24 groups beyond six a bucket keeps any row order within 48 entries
    rng = random.Random(0)
    for name, ids in id_sets.HASH_GOAL_SETS + id_sets.HASH_WORST_SETS:
        assert len(set(ids)) == id_sets.GROUPS, name
        assert excess_of(ids) <= model.OVERFLOW_ENTRIES // 2, name
        figures = id_sets.counter_figures(id_sets.shuffled_pairs(ids, rng))
        assert figures["lost_rows"] == 0 and figures["plan"] <= 160, name


def test_worst_set_entries():
    worst = id_sets.HASH_WORST_SETS[0][1]
    entries = [id_sets.counter_figures(id_sets.shuffled_pairs(worst, random.Random(seed)))["entries"]
               for seed in range(3)]
    assert max(entries) == 44


def test_stride_and_composite_excess():
    for stride in range(1, 1024):
        assert excess_of(id_sets.stride_ids(stride)) <= model.OVERFLOW_ENTRIES // 2, stride
        from_one = [(index * stride) & 0xFFFF for index in range(1, id_sets.GROUPS + 1)]
        assert excess_of(from_one) <= model.OVERFLOW_ENTRIES // 2, stride
    for high, low in id_sets.composite_shapes():
        for swapped in (False, True):
            ids = id_sets.composite_ids(high, low, swapped)
            assert excess_of(ids) <= model.OVERFLOW_ENTRIES // 2, (high, low, swapped)
    assert excess_of(id_sets.repeated_byte_ids()) <= model.OVERFLOW_ENTRIES // 2


def test_consecutive_ids_at_every_offset():
    buckets = [model.bucket_of(group) for group in range(1 << 16)]
    loads = [0] * model.BUCKETS
    for group in range(id_sets.GROUPS):
        loads[buckets[group]] += 1
    for offset in range(1 << 16):
        assert max(loads) <= 5, offset
        loads[buckets[offset]] -= 1
        loads[buckets[(offset + id_sets.GROUPS) & 0xFFFF]] += 1


def test_way_choice():
    # Odd tags start in macro 1; tag 6 finds macro 0 full and goes on to macro 1
    tags = [1, 0, 2, 4, 6, 3, 5, 7]
    counter = counted([(group_in(9, tag), None) for tag in tags])
    assert way_tags(counter, 0, 9) == [[0, 2, 4], [1, 6, 3]]
    assert way_tags(counter, 1, 9) == [[None] * 3, [None] * 3]
    assert [entry.group for entry in counter.overflow] == [group_in(9, 5), group_in(9, 7)]


def test_entry_before_new_way():
    full = [group_in(3, tag) for tag in range(6)]
    late = group_in(3, 6)
    counter = counted([(group, None) for group in full] + [(late, late), (None, late)])
    # The slot-0 row took an entry, so both slot-1 rows count in it
    [entry] = counter.overflow
    assert entry.group == late and entry.counts == [1, 2]
    assert way_tags(counter, 1, 3) == [[None] * 3, [None] * 3]


def test_beat_order_for_entries():
    full = [group_in(5, tag) for tag in range(6)]
    first, second = group_in(5, 7), group_in(5, 9)
    counter = counted([(group, group) for group in full] + [(second, first)])
    assert [entry.group for entry in counter.overflow] == [second, first]
    assert counter.overflow[0].counts == [1, 0] and counter.overflow[1].counts == [0, 1]


def test_same_beat_entry_and_slot1_way():
    # Slot 1 already holds a way of the group when slot 0 takes an entry for it
    late = group_in(38, 40)
    full = [group_in(38, tag) for tag in range(6)]
    for order in ("way first", "entry first"):
        beats = [(None, late)] + [(group, None) for group in full] + [(late, late)]
        if order == "entry first":
            beats = [(group, None) for group in full] + [(None, late), (late, late)]
        counter = counted(beats)
        [entry] = counter.overflow
        assert entry.counts == [1, 0], order
        assert counter.find_way(1, late).count == 2, order
        counter.migrate()
        listed = [(item.group, item.count0, item.count1) for item in counter.entries()]
        assert listed.count((late, 1, 2)) == 1 and [item[0] for item in listed].count(late) == 1


def test_loss_needs_a_new_entry_when_full():
    # 54 groups arrive as seventh or later of bucket 12 in a slot, none is lost
    early = [group_in(12, tag) for tag in range(6)]
    middle = [group_in(12, tag) for tag in range(6, 54)]
    late = [group_in(12, tag) for tag in range(54, 60)]
    beats = [(group, None) for group in early] + [(group, group) for group in middle]
    beats += [(None, group) for group in late]
    counter = counted(beats)
    assert counter.lost == [set(), set()]
    assert len(counter.overflow) == model.OVERFLOW_ENTRIES
    assert all(entry.counts == [1, 1] for entry in counter.overflow)
    assert all(counter.find_way(1, group) for group in late)


def test_merge_visits_entries_with_a_zero_count():
    # One entry is split with a slot-1 way, the other counted in both slots
    split, whole = group_in(7, 40), group_in(7, 41)
    full = [group_in(7, tag) for tag in range(6)]
    counter = counted([(None, split)] + [(group, group) for group in full[:5]]
                      + [(full[5], None), (split, None), (whole, whole)])
    assert [entry.counts for entry in counter.overflow] == [[1, 0], [1, 1]]
    counter.migrate()
    assert counter.merge_visits == 1
    assert counter.plan_cycles() == {"merge": 1, "buckets": 2, "overflow": 1}


def test_plan_cycles_of_crowded_sets():
    rng = __import__("random").Random(0)
    heavy = id_sets.counter_figures(id_sets.heavy_pairs(rng))
    assert heavy == {"entries": 48, "lost_rows": 0, "lost_groups": 0, "merge": 0,
                     "buckets": 98, "overflow": 12, "plan": 110}
    crossed = id_sets.counter_figures(id_sets.crossed_pairs(rng))
    assert crossed == {"entries": 48, "lost_rows": 0, "lost_groups": 0, "merge": 48,
                       "buckets": 100, "overflow": 12, "plan": 160}


def continuing_counter(buckets):
    """Counter with one row in each slot of every group, buckets given as
    (bucket, continue bits) with one group a bit."""
    counter = model.HashCounter()
    groups = []
    for bucket, marks in buckets:
        for tag, carry_on in enumerate(marks):
            group = group_in(bucket, tag)
            groups.append(group)
            for slot in range(model.SLOTS):
                counter.count(slot, group, carry_on)
    counter.migrate()
    return counter, groups


def test_plan_cycles_of_continuing_buckets():
    # Bucket 5 lists tags 0, 2, 1 and 3, so its second continuing entry,
    # tag 1, starts a second cycle; one continuing entry ends no cycle
    counter, groups = continuing_counter([(5, [1, 1, 0, 0]), (6, [1, 0, 0, 0]), (7, [0, 0, 0, 0])])
    written = [groups[0], groups[1], groups[4]]
    assert counter.plan_cycles(written) == {"merge": 0, "buckets": 2 + 1 + 1, "overflow": 0}
    assert counter.plan_cycles(written, open_writes=0) == {"merge": 0, "buckets": 3, "overflow": 0}


def test_cycle_size():
    entry = lambda carry_on: model.ListEntry(0, 1, 1, carry_on)
    assert model.cycle_size([entry(0)] * 6, True) == 4
    assert model.cycle_size([entry(0), entry(1), entry(0), entry(1), entry(0)], True) == 3
    assert model.cycle_size([entry(1), entry(1)], True) == 1
    assert model.cycle_size([entry(1), entry(1), entry(1)], False) == 3


def test_plan_cycles_once_carry_table_full():
    # Bucket 5 lists tags 0, 2, 1 and 3, since odd tags start in macro 1.
    # The last write is given in cycle 0 or 2 and the table seen full four
    # cycles later, in bucket 6 or part way through it.
    # Bucket 7 lists tags 0, 2, 4, 1 and 3, all continuing.
    counter, groups = continuing_counter([(5, [1, 1, 0, 0]), (6, [1, 1, 0, 0]), (7, [1, 1, 1, 1, 1])])
    # Last write in cycle 0, seen in cycle 4, where bucket 7 starts
    assert counter.plan_cycles([groups[0]], open_writes=1) == {"merge": 0, "buckets": 2 + 2 + 2, "overflow": 0}
    # Last write in cycle 1, seen in cycle 5, after one entry of bucket 7
    assert counter.plan_cycles([groups[1]], open_writes=1) == {"merge": 0, "buckets": 2 + 2 + 2, "overflow": 0}
    # Last write in cycle 3, seen in cycle 7, after three entries of bucket 7
    assert counter.plan_cycles([groups[5]], open_writes=1) == {"merge": 0, "buckets": 2 + 2 + 4, "overflow": 0}
    assert counter.plan_cycles(groups) == {"merge": 0, "buckets": 2 + 2 + 5, "overflow": 0}


def test_plan_cycles_of_all_continuing_batch():
    rng = __import__("random").Random(0)
    pairs = id_sets.shuffled_pairs(id_sets.random_ids(rng), rng)
    quick = id_sets.counter_figures(pairs)
    every = id_sets.counter_figures(pairs, continuing=True)
    assert every["merge"] == quick["merge"] and every["overflow"] == quick["overflow"]
    # 67 entries one a cycle, then the bound of the four-entry pace on the rest
    assert quick["buckets"] + 40 <= every["buckets"]
    assert every["buckets"] + every["overflow"] <= 163


def test_merge_of_split_group():
    # The group has a slot-1 way first, then finds slot 0 full and takes an entry
    split = group_in(7, 40)
    full = [group_in(7, tag) for tag in range(6)]
    counter = counted([(None, split), (None, split)] + [(group, None) for group in full]
                      + [(split, None), (split, split)])
    [entry] = counter.overflow
    # The way keeps counting slot 1 after the entry is made
    assert entry.counts == [2, 0]
    assert counter.find_way(1, split).count == 3
    counter.migrate()
    assert entry.counts == [2, 3]
    assert counter.find_way(1, split) is None
    listed = [(item.group, item.count0, item.count1) for item in counter.entries()]
    assert listed.count((split, 2, 3)) == 1
    assert listed[-1] == (split, 2, 3)


def test_merge_keeps_either_continue_bit():
    # Slot 1's way does not continue and the entry that slot 0 made does,
    # so the merged group continues
    split = group_in(7, 40)
    counter = model.HashCounter()
    counter.count(1, split, False)
    for tag in range(6):
        counter.count(0, group_in(7, tag), False)
    counter.count(0, split, True)
    [entry] = counter.overflow
    assert entry.carry_on and entry.counts == [1, 0]
    counter.migrate()
    assert entry.carry_on and entry.counts == [1, 1]


def test_list_order():
    # Bucket 2: slot 0 holds tags 1, 4 and 6, slot 1 holds tags 4, 3 and 8
    beats = [(group_in(2, 1), group_in(2, 4)), (group_in(2, 4), group_in(2, 3)),
             (group_in(2, 6), group_in(2, 8)), (group_in(1, 5), None), (None, group_in(63, 0))]
    counter = counted(beats)
    assert way_tags(counter, 0, 2) == [[4, 6, None], [1, None, None]]
    assert way_tags(counter, 1, 2) == [[4, 8, None], [3, None, None]]
    listed = [(item.group, item.count0, item.count1) for item in counter.entries()]
    assert listed == [(group_in(1, 5), 1, 0),
                      (group_in(2, 4), 1, 1), (group_in(2, 6), 1, 0), (group_in(2, 1), 1, 0),
                      (group_in(2, 8), 0, 1), (group_in(2, 3), 0, 1),
                      (group_in(63, 0), 0, 1)]


def test_count_saturates():
    counter = model.HashCounter()
    for _ in range(2048):
        assert counter.count(0, 0x0042, False)
    assert counter.find_way(0, 0x0042).count == model.COUNT_LIMIT


def test_lost_group():
    # 256 groups of bucket 0 in slot 0: six ways and 48 entries keep a count
    groups = [group_in(0, tag) for tag in range(256)]
    assert {model.bucket_of(group) for group in groups} == {0}
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    block, results = run_one_batch(rows, control=1, slots=[0] * len(rows))
    lost = len(groups) - 6 - 48
    assert block.status & model.STICKY_COUNTER_FULL
    assert block.status & model.STICKY_MISMATCH
    # Counted once in pass one and once as unclaimed in pass two
    assert block.dropped_rows == 2 * lost
    assert len(results) == len(groups) - lost


def test_group_lost_in_one_slot():
    # Bucket 0 of slot 1 and the overflow store fill, then the last group loses
    # its slot-1 rows and keeps its slot-0 count
    filling = [group_in(0, tag) for tag in range(6 + model.OVERFLOW_ENTRIES)]
    victim = group_in(0, 200)
    rows = [Row(group, encode_key(float_bits(1.0))) for group in filling]
    rows += [Row(victim, encode_key(float_bits(float(value)))) for value in range(4)]
    slots = [1] * len(filling) + [0, 0, 1, 1]
    block, results = run_one_batch(rows, control=1, slots=slots)
    by_group = beats_by_group(results)
    assert by_group[victim][0].status == model.STATUS_MISMATCH
    assert by_group[victim][0].cont == 0
    assert all(by_group[group][0].status == model.STATUS_OK for group in filling)
    # The two lost rows count once: the lane claims them in pass two
    assert block.dropped_rows == 2
    assert block.status == model.STICKY_COUNTER_FULL | model.STICKY_MISMATCH


# --------------------------------------------------------------
# Planner
# --------------------------------------------------------------

def test_side_words_refusal():
    rows = []
    slots = []
    sizes = [511, 3, 3, 3, 513]
    for index, size in enumerate(sizes):
        rows += [Row(group_at(index), encode_key(float_bits(float(value)))) for value in range(size)]
        slots += [0] * size
    block, results = run_one_batch(rows, control=1, slots=slots)
    lanes = {beats[0].group: beats[0].lane for beats in results}
    statuses = {beats[0].group: beats[0].status for beats in results}
    assert statuses == {group_at(index): model.STATUS_OK for index in range(5)}
    assert lanes[group_at(0)] == 0
    # 256 + 257 words pass 512 on side 0 of lane 0, so the group moves on
    assert lanes[group_at(4)] == 1


def test_sixty_five_groups_a_lane():
    # Four groups a bucket and a fifth in buckets 60 to 63, all in slot 0
    groups = [group_in(bucket, tag) for bucket in range(64) for tag in range(4)]
    groups += [group_in(bucket, 4) for bucket in range(60, 64)]
    groups.sort(key=lambda group: (model.bucket_of(group), model.tag_of(group)))
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    block, results = run_one_batch(rows, control=1, slots=[0] * len(rows))
    statuses = {beats[0].group: beats[0].status for beats in results}
    unplaced = [group for group, status in statuses.items() if status == model.STATUS_UNPLACED]
    # Bucket 63 lists tags 0, 2, 4 of macro 0, then 1, 3 of macro 1, at places
    # 255 to 259, and places 256 to 259 are the 65th offer of each lane
    assert sorted(unplaced) == sorted(group_in(63, tag) for tag in (2, 4, 1, 3))
    assert block.group_count == 260
    assert block.status & model.STICKY_UNPLACED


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
    # One group in each bucket, then tags 1 and 3 of bucket 63 on macro 1
    block = Aggregator()
    groups = [group_at(index) for index in range(64)] + [group_in(63, 1), group_in(63, 3)]
    rows = [Row(group, encode_key(float_bits(1.0)), True) for group in groups]
    _, results = run_one_batch(rows, control=1, slots=[0] * len(rows), block=block)
    statuses = {beats[0].group: beats[0].status for beats in results}
    assert statuses == {groups[64]: model.STATUS_CARRY_FULL, groups[65]: model.STATUS_CARRY_FULL}
    assert block.registers()["CARRY_COUNT"] == 64
    assert block.status == model.STICKY_CARRY_FULL


def test_carried_group_keeps_list_index():
    # Batch 1 carries C in lane 3: three slot-0 groups of bucket 0 list ahead of it
    block = Aggregator()
    ahead = [group_in(0, tag) for tag in (0, 2, 4)]
    carried = group_in(0, 6)
    rows = [Row(group, encode_key(float_bits(1.0))) for group in ahead]
    rows += [Row(carried, encode_key(float_bits(2.0)), True)]
    _, results = run_one_batch(rows, control=1, slots=[0, 0, 0, 1], block=block)
    [entry] = block.carry
    assert entry.group == carried and entry.lane == 3

    # In batch 2 C is list entry 0 and is not offered, so G1 to G4 go to lanes 1, 2, 3, 0
    later = [group_at(index) for index in range(1, 5)]
    rows = [Row(carried, encode_key(float_bits(3.0)))]
    rows += [Row(group, encode_key(float_bits(4.0))) for group in later]
    _, results = run_one_batch(rows, control=1, fraction01=0x4000, block=block)
    lanes = {beats[0].group: beats[0].lane for beats in results}
    assert lanes == {carried: 3, later[0]: 1, later[1]: 2, later[2]: 3, later[3]: 0}


def test_dropped_rows_in_both_passes():
    # Bucket 0 of slot 0 and the store fill. One group then loses its slot-0
    # rows, one loses both slots, and one is too large for any lane.
    filling = [group_in(0, tag) for tag in range(6 + model.OVERFLOW_ENTRIES)]
    one_slot, both_slots = group_in(0, 100), group_in(0, 101)
    slot1_ways = [group_in(0, tag) for tag in range(102, 107)]
    filler, large = group_in(5, 0), group_in(9, 0)
    value = encode_key(float_bits(1.0))
    slot0 = filling + [one_slot] * 8 + [both_slots] * 8 + [large] * 1030
    slot1 = [one_slot] * 8 + slot1_ways + [filler] * 60 + [both_slots] * 8
    rows = [Row(group, value) for group in slot0 + slot1]
    slots = [0] * len(slot0) + [1] * len(slot1)
    block, results = run_one_batch(rows, control=1, slots=slots)
    found = statuses_of(results)
    assert found[one_slot] == model.STATUS_MISMATCH
    assert both_slots not in found
    assert found[large] == model.STATUS_UNPLACED
    # 8 in pass one only, 16 in each pass, and 1,030 in pass two
    assert block.dropped_rows == 8 + 2 * 16 + 1030


def test_carried_group_split_by_merge():
    # A continuing group with a slot-1 way and a slot-0 entry is carried whole
    block = Aggregator()
    split = group_in(7, 40)
    full = [group_in(7, tag) for tag in range(6)]
    rows = [Row(split, encode_key(float_bits(1.0)), True)]
    rows += [Row(group, encode_key(float_bits(2.0))) for group in full]
    rows += [Row(split, encode_key(float_bits(float(value))), True) for value in (3, 4)]
    slots = [1] + [0] * 6 + [0, 1]
    _, results = run_one_batch(rows, control=1, slots=slots, block=block)
    assert sorted(statuses_of(results)) == sorted(full)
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
