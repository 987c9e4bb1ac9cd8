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

# 0, 0.5, 1.0 and 1/3, in cfg_fraction order
FRACTIONS = (0x0000, 0x4000, 0x8000, 0x2AAB)

GROUPS = (
    (-3.0e38,),
    (-3.0e38, -2.9e38),
    (-3.0e38, -2.95e38, -2.9e38),
    (3.0e38,),
    (2.9e38, 3.0e38),
    (2.9e38, 2.95e38, 3.0e38),
    (-3.0e38, 3.0e38),
)


def main():
    lines = []
    for group, values in enumerate(GROUPS, start=1):
        keys = sorted(encode_key(float_bits(np.float32(value))) for value in values)
        lines.append("    keys[%d] = '{%s};" % (group, ", ".join("32'h%08x" % key for key in keys)))
        for index, fraction in enumerate(FRACTIONS):
            lines.append("    want_cont[%d][%d] = 32'h%08x;  want_disc[%d][%d] = 32'h%08x;"
                         % (group, index, percentile_cont(keys, fraction),
                            group, index, percentile_disc(keys, fraction)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
