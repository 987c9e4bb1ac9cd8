#!/usr/bin/env python3
# ==============================================================
# rank_select_limits_cases.py
# Expected results of rank_select_limits_tb from the model
# ==============================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from aggregator_model import (  # noqa: E402
    encode_key,
    float_bits,
    percentile_cont,
    percentile_disc,
)

LARGEST = 0x7F7FFFFF
INFINITY = 0x7F800000
SIGN = 0x80000000


def bits(value):
    return float_bits(np.float32(value))


# Fractions in cfg_fraction order, then groups of FP32 values
CASES = (
    # 0, 0.5, 1.0 and 1/3
    ("edge_keys", (0x0000, 0x4000, 0x8000, 0x2AAB), (
        (bits(-3.0e38),),
        (bits(-3.0e38), bits(-2.9e38)),
        (bits(-3.0e38), bits(-2.95e38), bits(-2.9e38)),
        (bits(3.0e38),),
        (bits(2.9e38), bits(3.0e38)),
        (bits(2.9e38), bits(2.95e38), bits(3.0e38)),
        (bits(-3.0e38), bits(3.0e38)),
        (LARGEST | SIGN, LARGEST),
    )),
    # 0.5, 0.25, 0.75 and 1 - 2^-15. The sums of 2^103 and 2^104 with the
    # largest value, and of 2^127 with 2^127 less one step, overflow; the
    # pairs beside them just do not.
    ("opposite_keys", (0x4000, 0x2000, 0x6000, 0x7FFF), (
        (bits(-3.0e38), bits(3.0e38)),
        (LARGEST | SIGN, LARGEST),
        (LARGEST | SIGN, 0x73800000),
        (LARGEST | SIGN, 0x73000000),
        (LARGEST | SIGN, 0x72800000),
        (0xF3000000, LARGEST),
        (0xF2800000, LARGEST),
        (0xFEFFFFFF, 0x7F000000),
        (0xFEFFFFFE, 0x7F000000),
        (0xFEFFFFFF, 0x7EFFFFFF),
        (0x80000000, 0x7F000000),
        (0x80800000, LARGEST),
        (bits(-3.0e38), bits(-3.0e38), bits(3.0e38), bits(3.0e38)),
        (INFINITY | SIGN, LARGEST),
        (0xFFC00001, LARGEST),
        (LARGEST | SIGN, INFINITY),
    )),
)


def main():
    lines = []
    group = 0
    for index, (name, fractions, groups) in enumerate(CASES):
        word = sum(fraction << (16 * slot) for slot, fraction in enumerate(fractions))
        for values in groups:
            group += 1
            keys = sorted(encode_key(value) for value in values)
            lines.append("    keys[%d] = '{%s};" % (group, ", ".join("32'h%08x" % key for key in keys)))
            for slot, fraction in enumerate(fractions):
                lines.append("    want_cont[%d][%d] = 32'h%08x;  want_disc[%d][%d] = 32'h%08x;"
                             % (group, slot, percentile_cont(keys, fraction),
                                group, slot, percentile_disc(keys, fraction)))
        lines.append('    case_name[%d] = "%s";  case_fraction[%d] = 64\'h%016x;  case_last[%d] = %d;'
                     % (index, name, index, word, index, group))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
