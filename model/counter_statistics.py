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

sys.path.insert(0, str(Path(__file__).resolve().parent))

import id_sets  # noqa: E402


def random_batch(seed):
    rng = random.Random(seed)
    return id_sets.counter_figures(id_sets.shuffled_pairs(id_sets.random_ids(rng), rng))


def fixed_batch(job):
    name, seed = job
    rng = random.Random(seed)
    if name == "heavy":
        return id_sets.counter_figures(id_sets.heavy_pairs(rng))
    if name == "crossed":
        return id_sets.counter_figures(id_sets.crossed_pairs(rng))
    return id_sets.counter_figures(id_sets.shuffled_pairs(structured_ids(name), rng))


def structured_ids(name):
    kind, _, size = name.partition(" ")
    if kind == "composite":
        high, low, order = size.split(",")
        return id_sets.composite_ids(int(high), int(low), order == "swapped")
    if kind == "stride":
        return id_sets.stride_ids(int(size))
    return id_sets.repeated_byte_ids()


def largest(figures, key):
    return max(figure[key] for figure in figures)


def print_set(name, figures):
    print(f"{name:28s} {largest(figures, 'entries'):7d} {largest(figures, 'lost_rows'):6d} "
          f"{largest(figures, 'lost_groups'):6d} {largest(figures, 'merge'):6d} "
          f"{largest(figures, 'buckets'):7d} {largest(figures, 'overflow'):8d} {largest(figures, 'plan'):5d}")


def main():
    parser = argparse.ArgumentParser(description="counter figures over ID sets")
    parser.add_argument("--batches", type=int, default=10000, help="random batches, seeds from 0")
    parser.add_argument("--seeds", type=int, default=3, help="row orders of each fixed set")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    with Pool(arguments.jobs) as pool:
        figures = pool.map(random_batch, range(arguments.batches), chunksize=50)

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
        names = []
        for high, low in ((16, 16), (8, 32), (32, 8), (4, 64), (64, 4)):
            for order in ("direct", "swapped"):
                names.append(f"composite {high},{low},{order}")
        names += [f"stride {stride}" for stride in range(1, 257)]
        names += ["repeated", "heavy", "crossed"]
        jobs = [(name, seed) for name in names for seed in range(arguments.seeds)]
        results = pool.map(fixed_batch, jobs, chunksize=4)

    by_name = {}
    for (name, _), figure in zip(jobs, results):
        by_name.setdefault(name, []).append(figure)
    print()
    print(f"fixed sets, largest over {arguments.seeds} row orders (seeds 0 to {arguments.seeds - 1})")
    print(f"{'set':28s} {'entries':>7s} {'lost':>6s} {'groups':>6s} {'merge':>6s} "
          f"{'buckets':>7s} {'overflow':>8s} {'plan':>5s}")
    for name in names:
        if not name.startswith("stride"):
            print_set(name, by_name[name])
    powers = [figure for shift in range(9) for figure in by_name[f"stride {1 << shift}"]]
    print_set("stride 1, 2, 4 to 256", powers)
    strides = [figure for name in names if name.startswith("stride") for figure in by_name[name]]
    print_set("stride 1 to 256", strides)
    losing = [int(name.split()[1]) for name in names
              if name.startswith("stride") and any(f["lost_rows"] for f in by_name[name])]
    print(f"strides losing rows: {len(losing)} of 256")
    print("  " + " ".join(str(stride) for stride in losing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
