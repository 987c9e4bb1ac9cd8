#!/usr/bin/env python3
# ==============================================================
# hash_search.py
# Search for the counter hash's tag function
# ==============================================================

import argparse
import os
import random
import sys
from multiprocessing import Pool
from pathlib import Path

# One thread a worker, so that --jobs bounds the threads in use
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aggregator_model as model  # noqa: E402
import counter_statistics  # noqa: E402
import id_sets  # noqa: E402

TAGS = 1 << 10
WAY_LIMIT = 6

# A bucket holds at most six groups in ways, and each slot sends at most
# k - 6 of a bucket's k groups to the store, so a set whose groups beyond
# six add up to 24 or fewer needs at most 48 entries in any row order
SAFE_EXCESS = model.OVERFLOW_ENTRIES // 2

QUADRATIC_STEPS = 1500
TABLE_STEPS = 3000


# --------------------------------------------------------------
# Goal sets
# --------------------------------------------------------------

def goal_sets():
    sets = [(f"stride {stride}", id_sets.stride_ids(stride)) for stride in range(1, 1024)]
    sets.append(("repeated", id_sets.repeated_byte_ids()))
    for high, low in id_sets.composite_shapes():
        for order in ("direct", "swapped"):
            sets.append((f"composite {high},{low},{order}",
                         id_sets.composite_ids(high, low, order == "swapped")))
    return sets


GOAL_SETS = goal_sets()
GOAL_IDS = np.zeros((len(GOAL_SETS), id_sets.GROUPS), dtype=np.int64)
GOAL_USED = np.zeros((len(GOAL_SETS), id_sets.GROUPS), dtype=bool)
for row, (_, ids) in enumerate(GOAL_SETS):
    distinct = sorted(set(ids))
    GOAL_IDS[row, :len(distinct)] = distinct
    GOAL_USED[row, :len(distinct)] = True


# --------------------------------------------------------------
# Bucket loads
# --------------------------------------------------------------

def excess_of(table):
    """Groups beyond six a bucket, summed over buckets, for every goal set."""
    buckets = (GOAL_IDS & 0x3F) ^ table[GOAL_IDS >> 6]
    index = (np.arange(len(GOAL_SETS))[:, None] * model.BUCKETS + buckets)[GOAL_USED]
    loads = np.bincount(index, minlength=len(GOAL_SETS) * model.BUCKETS)
    return np.maximum(loads.reshape(len(GOAL_SETS), model.BUCKETS) - WAY_LIMIT, 0).sum(axis=1)


# --------------------------------------------------------------
# Quadratic family
# --------------------------------------------------------------

# Bit i of F is the parity of t & linear[i], XOR the AND of the parities
# of t & left[i] and t & right[i]
PARITY = np.array([[bin(tag & mask).count("1") & 1 for tag in range(TAGS)] for mask in range(TAGS)],
                  dtype=np.int64)
WEIGHT = [bin(mask).count("1") for mask in range(TAGS)]


def quadratic_table(linear, left, right):
    table = np.zeros(TAGS, dtype=np.int64)
    for bit in range(6):
        value = PARITY[linear[bit]]
        if left[bit] and right[bit]:
            value = value ^ (PARITY[left[bit]] & PARITY[right[bit]])
        table |= value << bit
    return table


def quadratic_gates(linear, left, right):
    """XOR2 and AND2 gates of the bucket, counting a shared parity once."""
    gates = 0
    shared = set()
    for bit in range(6):
        gates += WEIGHT[linear[bit]]
        if left[bit] and right[bit]:
            gates += 2
            for mask in (left[bit], right[bit]):
                if mask not in shared:
                    shared.add(mask)
                    gates += WEIGHT[mask] - 1
    return gates


def reaches_every_bit(linear, left, right):
    used = 0
    for bit in range(6):
        used |= linear[bit]
        if left[bit] and right[bit]:
            used |= left[bit] | right[bit]
    return used == TAGS - 1


def quadratic_score(masks):
    excess = int(excess_of(quadratic_table(*masks)).max())
    missing = 0 if reaches_every_bit(*masks) else 100
    return (max(excess, SAFE_EXCESS) + missing, quadratic_gates(*masks), excess)


def anneal_quadratic(seed):
    """Single-bit masks to start, then bit flips under a falling temperature."""
    rng = random.Random(seed)
    masks = [[1 << rng.randrange(10) for _ in range(6)] for _ in range(3)]
    score = quadratic_score(masks)
    best = (score, [list(mask) for mask in masks])
    temperature = 2.0
    for _ in range(QUADRATIC_STEPS):
        trial = [list(mask) for mask in masks]
        trial[rng.randrange(3)][rng.randrange(6)] ^= 1 << rng.randrange(10)
        trial_score = quadratic_score(trial)
        delta = 3 * (trial_score[0] - score[0]) + (trial_score[1] - score[1]) + 0.2 * (trial_score[2] - score[2])
        if delta <= 0 or rng.random() < np.exp(-delta / temperature):
            masks, score = trial, trial_score
        temperature = max(0.05, temperature * 0.997)
        best = min(best, (score, [list(mask) for mask in masks]))
    return best


# --------------------------------------------------------------
# Two-table family
# --------------------------------------------------------------

def split_table(low, high):
    tags = np.arange(TAGS)
    return np.asarray(low)[tags & 0x1F] ^ np.asarray(high)[tags >> 5]


def climb_tables(seed):
    rng = random.Random(seed)
    tables = [[rng.randrange(64) for _ in range(32)] for _ in range(2)]
    score = int(excess_of(split_table(*tables)).max())
    for _ in range(TABLE_STEPS):
        trial = [list(table) for table in tables]
        trial[rng.randrange(2)][rng.randrange(32)] ^= 1 << rng.randrange(6)
        trial_score = int(excess_of(split_table(*trial)).max())
        if trial_score <= score:
            tables, score = trial, trial_score
    return score, tables


# --------------------------------------------------------------
# The model's counter with a candidate hash
# --------------------------------------------------------------

def install(table):
    table = [int(value) for value in table]
    model.group_hash = lambda group: (group & 0xFFC0) | ((group & 0x3F) ^ table[group >> 6])
    model.bucket_of = lambda group: (group & 0x3F) ^ table[group >> 6]
    model.tag_of = lambda group: group >> 6
    model.group_of = lambda bucket, tag: (tag << 6) | (bucket ^ table[tag])


def goal_batch(job):
    row, seed = job
    rng = random.Random(seed)
    return id_sets.counter_figures(id_sets.shuffled_pairs(GOAL_SETS[row][1], rng))


def counter_check(table, jobs, seeds):
    """Largest entries needed and the sets that lose rows, over the goal sets."""
    work = [(row, seed) for row in range(len(GOAL_SETS)) for seed in range(seeds)]
    with Pool(jobs, install, (table,)) as pool:
        figures = pool.map(goal_batch, work, chunksize=8)
    entries = max(figure["entries"] for figure in figures)
    losing = sorted({GOAL_SETS[row][0] for (row, _), figure in zip(work, figures) if figure["lost_rows"]})
    return entries, losing


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def print_family(name, excess, gates, entries, losing):
    print(f"{name:26s} excess {excess:3d}  gates {gates:>5s}  entries {entries:3d}  "
          f"sets losing rows {len(losing)}")


def print_quadratic(masks):
    linear, left, right = masks
    print("chosen tag function, bit i = ^(t & linear[i]) ^ (^(t & left[i]) & ^(t & right[i]))")
    print(f"{'bit':>3s} {'linear':>7s} {'left':>7s} {'right':>7s}")
    for bit in range(6):
        print(f"{bit:3d}   0x{linear[bit]:03X}   0x{left[bit]:03X}   0x{right[bit]:03X}")
    print(f"gates a bucket: {quadratic_gates(*masks)} (XOR2 and AND2)")


def main():
    parser = argparse.ArgumentParser(description="search the tag function of the counter hash")
    parser.add_argument("--restarts", type=int, default=48, help="quadratic starts, seeds from 0")
    parser.add_argument("--climbs", type=int, default=8, help="two-table starts, seeds from 0")
    parser.add_argument("--seeds", type=int, default=3, help="row orders of each goal set")
    parser.add_argument("--batches", type=int, default=10000, help="random batches of the chosen hash")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    with Pool(arguments.jobs) as pool:
        quadratic = min(pool.map(anneal_quadratic, range(arguments.restarts)))
        split = min(pool.map(climb_tables, range(arguments.climbs)))
    (_, gates, excess), masks = quadratic
    reference = np.random.default_rng(0).integers(0, 64, TAGS)

    # Families by the model's counter
    print(f"goal sets: {len(GOAL_SETS)}, {arguments.seeds} row orders each")
    quadratic_table_values = quadratic_table(*masks)
    quadratic_check = counter_check(quadratic_table_values, arguments.jobs, arguments.seeds)
    print_family("quadratic", excess, str(gates), *quadratic_check)
    split_check = counter_check(split_table(*split[1]), arguments.jobs, arguments.seeds)
    print_family("two 32-entry tables", split[0], "--", *split_check)
    reference_check = counter_check(reference, arguments.jobs, arguments.seeds)
    print_family("random table (reference)", int(excess_of(reference).max()), "--", *reference_check)
    print("two-table tables:", split[1])
    print()
    if quadratic_check[1]:
        print("the quadratic family leaves sets that lose rows:", " ".join(quadratic_check[1]))
    print_quadratic(masks)
    print()

    # Figures of the chosen hash
    install(quadratic_table_values)
    counter_statistics.report(arguments.jobs, arguments.batches, arguments.seeds,
                              install, (quadratic_table_values,))
    return 0


if __name__ == "__main__":
    sys.exit(main())
