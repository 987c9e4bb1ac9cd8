#!/usr/bin/env python3
# ==============================================================
# check_cells.py
# SLVT share and hold-buffer area of both levels
# ==============================================================
"""Holds the final layouts to the specification's cell-mix targets.

Usage: check_cells.py LANE_DEF TOP_DEF

SLVT cells may be at most 35% of the cells, and hold buffers must take
under 8% of the cell area, at each level and over the whole strip, where
the lane counts four times. Fill, decap and tap cells are left out, as
are macros and the lanes at the top. Hold buffers are the instances that
timing repair names hold<N>. The script exits 1 if a target is missed or
an input can't be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEFS = [FLOW_HOME / "platforms/asap7/lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

SLVT_SHARE = 0.35
HOLD_AREA_SHARE = 0.08
LANE_COPIES = 4
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
HOLD_NAME = re.compile(r"^hold\d+$")


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def count(def_path, sizes):
    """Cells, SLVT cells, cell area and hold-buffer area of one DEF."""
    text = Path(def_path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold": 0}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in sizes or master.startswith(PHYSICAL):
            continue
        figures["cells"] += 1
        figures["area"] += sizes[master]
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_NAME.match(name.replace("\\", "")):
            figures["hold"] += 1
            figures["hold_area"] += sizes[master]
    if figures["cells"] == 0:
        raise ValueError(f"{def_path} has no standard cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lane_def")
    parser.add_argument("top_def")
    args = parser.parse_args()

    try:
        sizes = cell_sizes(CELL_LEFS)
        lane = count(args.lane_def, sizes)
        top = count(args.top_def, sizes)
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs could not be read: {error}")
        return 1

    strip = {key: top[key] + LANE_COPIES * lane[key] for key in lane}
    failed = 0
    for level, figures in (("lane", lane), ("aggregator", top), ("strip", strip)):
        slvt = figures["slvt"] / figures["cells"]
        hold = figures["hold_area"] / figures["area"]
        passed = slvt <= SLVT_SHARE and hold < HOLD_AREA_SHARE
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {level:<11} {figures['cells']:>7} cells, SLVT {100 * slvt:.1f}% "
              f"(at most {100 * SLVT_SHARE:.0f}%), {figures['hold']} hold buffers in {figures['hold_area']:.1f} of "
              f"{figures['area']:.1f} um2, {100 * hold:.2f}% (under {100 * HOLD_AREA_SHARE:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
