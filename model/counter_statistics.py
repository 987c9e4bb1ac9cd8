#!/usr/bin/env python3
# ==============================================================
# counter_statistics.py
# Counter capacity and plan-phase figures by ID set
# ==============================================================

import argparse
import random
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aggregator_model as model  # noqa: E402
import id_sets  # noqa: E402

STRIDES = range(1, 1024)

# Offsets 257 apart start at every position within a tag's 64 IDs, and
# the last one wraps past 0xFFFF
CONSECUTIVE_OFFSETS = range(0, 1 << 16, 257)


def random_batch(job):
    seed, continuing = job
    rng = random.Random(seed)
    return id_sets.counter_figures(id_sets.shuffled_pairs(id_sets.random_ids(rng), rng), continuing)


def fixed_batch(job):
    name, seed, continuing = job
    rng = random.Random(seed)
    if name == "heavy":
        return id_sets.counter_figures(id_sets.heavy_pairs(rng), continuing)
    if name == "crossed":
        return id_sets.counter_figures(id_sets.crossed_pairs(rng), continuing)
    return id_sets.counter_figures(id_sets.shuffled_pairs(structured_ids(name), rng), continuing)


def structured_ids(name):
    kind, _, size = name.partition(" ")
    if kind == "composite":
        high, low, order = size.split(",")
        return id_sets.composite_ids(int(high), int(low), order == "swapped")
    if kind == "stride":
        return id_sets.stride_ids(int(size))
    if kind == "consecutive":
        return id_sets.consecutive_ids(int(size, 16))
    return id_sets.repeated_byte_ids()


def fixed_names():
    names = []
    for high, low in id_sets.composite_shapes():
        for order in ("direct", "swapped"):
            names.append(f"composite {high},{low},{order}")
    names += [f"stride {stride}" for stride in STRIDES]
    names += [f"consecutive 0x{offset:04X}" for offset in CONSECUTIVE_OFFSETS]
    names += ["repeated", "heavy", "crossed"]
    return names


def consecutive_load():
    """Most groups in one bucket over the 256 consecutive IDs at every offset."""
    buckets = np.array([model.bucket_of(group) for group in range(1 << 16)])
    wrapped = np.concatenate([buckets, buckets[:id_sets.GROUPS]])
    counts = np.zeros((len(wrapped) + 1, model.BUCKETS), dtype=np.int32)
    counts[1:] = np.cumsum(np.eye(model.BUCKETS, dtype=np.int32)[wrapped], axis=0)
    return int((counts[id_sets.GROUPS:id_sets.GROUPS + (1 << 16)] - counts[:1 << 16]).max())


def largest(figures, key):
    return max(figure[key] for figure in figures)


def print_set(name, figures):
    print(f"{name:28s} {largest(figures, 'entries'):7d} {largest(figures, 'lost_rows'):6d} "
          f"{largest(figures, 'lost_groups'):6d} {largest(figures, 'merge'):6d} "
          f"{largest(figures, 'buckets'):7d} {largest(figures, 'overflow'):8d} {largest(figures, 'plan'):5d}")


def report(jobs, batches, seeds, initializer=None, initargs=(), continuing=False):
    """Prints the random and fixed-set figures; initializer sets up each worker."""
    with Pool(jobs, initializer, initargs) as pool:
        figures = pool.map(random_batch, [(seed, continuing) for seed in range(batches)], chunksize=50)

        # Random IDs
        count = len(figures)
        print(f"random IDs, {count} batches of 256 groups of 16 rows, seeds 0 to {count - 1}")
        print(f"  entries needed, mean      {sum(f['entries'] for f in figures) / count:.2f}")
        for threshold in (32, 40, 48):
            above = sum(1 for f in figures if f["entries"] > threshold)
            print(f"  batches above {threshold} entries   {above}")
        print(f"  entries needed, largest   {largest(figures, 'entries')}")
        print(f"  batches losing rows       {sum(1 for f in figures if f['lost_rows'])}")
        for key in ("merge", "buckets", "overflow", "plan"):
            mean = sum(f[key] for f in figures) / count
            print(f"  {key:9s} cycles, mean {mean:6.1f}, largest {largest(figures, key)}")

        # Fixed sets, the largest figure over their row orders
        names = fixed_names()
        jobs = [(name, seed, continuing) for name in names for seed in range(seeds)]
        results = pool.map(fixed_batch, jobs, chunksize=4)

    by_name = {}
    for (name, _, _), figure in zip(jobs, results):
        by_name.setdefault(name, []).append(figure)
    print()
    print(f"fixed sets, largest over {seeds} row orders (seeds 0 to {seeds - 1})")
    print(f"{'set':28s} {'entries':>7s} {'lost':>6s} {'groups':>6s} {'merge':>6s} "
          f"{'buckets':>7s} {'overflow':>8s} {'plan':>5s}")
    for name in names:
        if name.split()[0] in ("composite", "repeated", "heavy", "crossed"):
            print_set(name, by_name[name])

    def kind_of(kind):
        return [name for name in names if name.startswith(kind)]

    def pooled(chosen):
        return [figure for name in chosen for figure in by_name[name]]

    print_set("composite, all", pooled(kind_of("composite")))
    print_set(f"consecutive, {len(CONSECUTIVE_OFFSETS)} offsets", pooled(kind_of("consecutive")))
    print_set("stride 1 to 256", pooled(kind_of("stride")[:256]))
    print_set(f"stride 1 to {STRIDES[-1]}", pooled(kind_of("stride")))

    # Worst strides
    ranked = sorted(kind_of("stride"), key=lambda name: -largest(by_name[name], "entries"))
    print()
    print("strides needing most entries")
    for name in ranked[:10]:
        print_set(name, by_name[name])
    losing = [name.split()[1] for name in kind_of("stride") if largest(by_name[name], "lost_rows")]
    print(f"strides losing rows: {len(losing)} of {len(STRIDES)}")
    print("  " + " ".join(losing))
    others = [name for name in names if not name.startswith("stride") and largest(by_name[name], "lost_rows")]
    others = [name for name in others if name not in ("heavy", "crossed")]
    print(f"other sets losing rows: {len(others)}")
    for name in others:
        print(f"  {name}")

    # Every offset of 256 consecutive IDs, by bucket load
    print()
    print(f"consecutive IDs, most groups a bucket over all 65,536 offsets: {consecutive_load()}")


def main():
    parser = argparse.ArgumentParser(description="counter figures over ID sets")
    parser.add_argument("--batches", type=int, default=10000, help="random batches, seeds from 0")
    parser.add_argument("--seeds", type=int, default=3, help="row orders of each fixed set")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--continuing", action="store_true", help="every row has the continue bit")
    arguments = parser.parse_args()
    report(arguments.jobs, arguments.batches, arguments.seeds, continuing=arguments.continuing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
