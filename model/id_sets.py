# ==============================================================
# id_sets.py
# Group ID sets and pass-one row orders
# ==============================================================

import aggregator_model as model

GROUPS = 256
ROWS_EACH = 16


# --------------------------------------------------------------
# ID sets
# --------------------------------------------------------------

def random_ids(rng):
    return rng.sample(range(1 << 16), GROUPS)


def composite_ids(high_count, low_count, swapped=False):
    """IDs 0x0H0L, or 0x0L0H when swapped, for H below high_count and L below low_count."""
    ids = []
    for high in range(high_count):
        for low in range(low_count):
            ids.append((low << 8) | high if swapped else (high << 8) | low)
    return ids


def stride_ids(stride):
    return [(index * stride) & 0xFFFF for index in range(GROUPS)]


def repeated_byte_ids():
    return [index * 0x0101 for index in range(GROUPS)]


def consecutive_ids(offset):
    return [(offset + index) & 0xFFFF for index in range(GROUPS)]


def composite_shapes():
    """(H count, L count) of every composite with a + b = 8."""
    return [(1 << high_bits, 1 << (8 - high_bits)) for high_bits in range(9)]


# --------------------------------------------------------------
# Hash batches for the testbench
# --------------------------------------------------------------

HASH_GOAL_SETS = [
    ("stride 13", stride_ids(13)),
    ("stride 21", stride_ids(21)),
    ("stride 51", stride_ids(51)),
    ("stride 255", stride_ids(255)),
    ("stride 257", stride_ids(257)),
    ("stride 1023", stride_ids(1023)),
    ("repeated byte", repeated_byte_ids()),
    ("composite 16 x 16", composite_ids(16, 16)),
    ("composite 64 x 4 swapped", composite_ids(64, 4, swapped=True)),
    ("consecutive from 0x1235", consecutive_ids(0x1235)),
]

# Goal sets that need most entries under the quadratic hash. None loses rows.
HASH_WORST_SETS = [
    ("composite 2 x 128 swapped", composite_ids(2, 128, swapped=True)),
    ("composite 128 x 2", composite_ids(128, 2)),
    ("stride 430", stride_ids(430)),
    ("stride 163", stride_ids(163)),
    ("stride 259", stride_ids(259)),
    ("stride 514", stride_ids(514)),
]


# --------------------------------------------------------------
# Row orders, as (slot-0 group, slot-1 group) pairs a beat
# --------------------------------------------------------------

def shuffled_pairs(groups, rng, rows_each=ROWS_EACH, used=None):
    """Rows of every group shuffled and packed two a beat; used gives rows already sent."""
    used = used or {}
    rows = [group for group in groups for _ in range(rows_each - used.get(group, 0))]
    rng.shuffle(rows)
    return [(rows[index], rows[index + 1]) for index in range(0, len(rows), 2)]


def bucket_sets(rng, sizes):
    """Distinct groups for each bucket size: sizes is a list of (buckets, groups each)."""
    buckets = rng.sample(range(model.BUCKETS), sum(count for count, _ in sizes))
    sets = []
    for count, each in sizes:
        for _ in range(count):
            bucket = buckets.pop()
            tags = rng.sample(range(1 << 10), each)
            sets.append([model.group_of(bucket, tag) for tag in tags])
    return sets


def heavy_pairs(rng):
    """8 buckets of 12 groups, 26 of 5 and 30 of 1. The six way groups of each
    12-group bucket come first in both slots, so its other six take entries."""
    sets = bucket_sets(rng, [(8, 12), (26, 5), (30, 1)])
    head = [(group, group) for groups in sets[:8] for group in groups[:6]]
    used = {group: 2 for group, _ in head}
    groups = [group for groups in sets for group in groups]
    return head + shuffled_pairs(groups, rng, used=used)


def crossed_pairs(rng):
    """24 buckets of 7 groups whose split groups cross between the slots, 12 of 5
    and 28 of 1. Slot 0 holds A0 to A5 and slot 1 holds B, A0 to A4, so B and A5
    each take an entry with one count zero, and all 48 entries are merged."""
    sets = bucket_sets(rng, [(24, 7), (12, 5), (28, 1)])
    head = []
    for groups in sets[:24]:
        crossed, single = groups[:6], groups[6]
        head.append((crossed[0], single))
        head += [(crossed[index], crossed[index - 1]) for index in range(1, 6)]
        head.append((single, crossed[5]))
    used = {group: 2 for groups in sets[:24] for group in groups}
    groups = [group for groups in sets for group in groups]
    return head + shuffled_pairs(groups, rng, used=used)


def split_pairs(rng):
    """16 buckets of 12 groups, 16 of 2 and 32 of 1. In each 12-group bucket,
    S0 to S2 and T0 to T2 take the six slot-0 ways and U0 to U5 the six slot-1
    ways first, so the slot-1 rows of S0 to S2 take entries with a slot-0
    count of zero. T has all 16 rows in slot 0, U all 16 in slot 1 and S
    eight in each. With two rows in every beat, the 64 other groups take
    14 slot-0 rows and 2 slot-1 rows each."""
    sets = bucket_sets(rng, [(16, 12), (16, 2), (32, 1)])
    head = []
    slot0 = []
    slot1 = []
    for groups in sets[:16]:
        split, whole0, whole1 = groups[:3], groups[3:6], groups[6:]
        head += list(zip(split + whole0, whole1))
        slot0 += [group for group in split for _ in range(7)]
        slot0 += [group for group in whole0 for _ in range(15)]
        slot1 += [group for group in split for _ in range(8)]
        slot1 += [group for group in whole1 for _ in range(15)]
    for groups in sets[16:]:
        for group in groups:
            slot0 += [group] * 14
            slot1 += [group] * 2
    rng.shuffle(slot0)
    rng.shuffle(slot1)
    return head + list(zip(slot0, slot1))


# --------------------------------------------------------------
# Counter figures of one order
# --------------------------------------------------------------

def count_pairs(pairs, overflow_entries=model.OVERFLOW_ENTRIES, continuing=False):
    counter = model.HashCounter(overflow_entries)
    lost = 0
    for pair in pairs:
        beat = model.Beat([model.Row(group, 0, continuing) if group is not None else None for group in pair])
        lost += counter.count_beat(beat)
    return counter, lost


def counter_figures(pairs, continuing=False):
    """Entries needed with an unbounded store, rows and groups lost with 48
    entries, and the plan-phase cycles of the merge and the read-out, with
    every row continuing when asked."""
    counter, lost = count_pairs(pairs, continuing=continuing)
    needed = len(counter.overflow)
    if lost:
        needed = len(count_pairs(pairs, overflow_entries=1 << 16)[0].overflow)
    losers = counter.lost[0] | counter.lost[1]
    counter.migrate()
    order, _ = model.Aggregator().plan(counter)
    written, open_writes = model.list_carry_writes(order, 0)
    cycles = counter.plan_cycles(written, open_writes)
    return {
        "entries": needed,
        "lost_rows": lost,
        "lost_groups": len(losers),
        "merge": cycles["merge"],
        "buckets": cycles["buckets"],
        "overflow": cycles["overflow"],
        "plan": cycles["merge"] + cycles["buckets"] + cycles["overflow"],
    }
