#!/usr/bin/env python3
# ==============================================================
# size_floorplan.py
# Lane core and strip outline from synthesis areas
# ==============================================================
"""Prints the lane's core and the top's strip for config.mk.

The lane core holds its cells and macros at the planned utilization.
The cells are either a synthesis report's, grown by the share that
repair, the clock tree and scan add, or a routed lane's, taken as they
are. Its height is either held or chosen so that four lanes side by
side under the top's band make a strip of about four to one, and is
never less than the two key-store macros of a column with a routing gap
between them. A strip just short of a whole number of bump pitches is
raised to it, so that its last row of bumps lies on the die. The lanes stand on the top's lane grid, where the site
grid and the M5 tracks of their pins meet.
"""

import argparse
import math
import re
from pathlib import Path

SITE_HEIGHT = 0.270
SITE_WIDTH = 0.054
LANE_STEP = 0.432


def cell_area(stat_path):
    """Standard-cell area of a synthesis report, macros left out."""
    total = 0.0
    for line in Path(stat_path).read_text().splitlines():
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not found:
            continue
        area, cell = float(found[2]), found[3]
        if cell != "cells" and not cell.startswith(("fakeram", "fakeregfile", "lane")):
            total += area
    return total


def macro_size(lef_path):
    text = Path(lef_path).read_text()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(found[1]), float(found[2])


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lane-stat", help="synthesis cell report of the lane, grown by --growth")
    source.add_argument("--lane-cells-um2", type=float, help="standard-cell area of a routed lane, taken as it is")
    parser.add_argument("--top-stat")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--growth", type=float, default=0.15)
    parser.add_argument("--top-utilization", type=float, default=0.50)
    parser.add_argument("--band", type=float, default=60.0, help="least band height, for the horizontal buses to the lanes")
    parser.add_argument("--lane-core-area", type=float, help="lane core from an earlier synthesis, which then stays")
    parser.add_argument("--lane-height", type=float, help="lane core height to hold, um")
    parser.add_argument("--channel", type=float, default=6.0, help="largest channel between lanes, um")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--lane-lef", help="outline of a lane already placed, which then stays")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--bump-pitch", type=float, default=50.0,
                        help="bump pitch, um: the strip is a whole number of pitches tall")
    args = parser.parse_args()

    lef = Path(args.lef_dir)
    store_w, store_h = macro_size(lef / "fakeram_256x64.lef")
    runs_w, runs_h = macro_size(lef / "fakeram7_64x28.lef")
    counter_w, counter_h = macro_size(lef / "fakeregfile_64x64.lef")

    # Lane core area
    if args.lane_stat:
        lane_cells = cell_area(args.lane_stat) * (1 + args.growth)
    else:
        lane_cells = args.lane_cells_um2
    lane_macros = 4 * store_w * store_h + runs_w * runs_h
    lane_core = (lane_cells + lane_macros) / args.utilization
    if args.lane_core_area:
        lane_core = args.lane_core_area

    # Top band height over the strip's width, found by iteration
    top_cells = cell_area(args.top_stat) if args.top_stat else None
    top_macros = 4 * counter_w * counter_h + runs_w * runs_h
    # The band holds the counter banks upright, with their halos, and
    # leaves room below them for the buses to the lanes.
    least_band = max(snap(args.band, 2 * SITE_HEIGHT), snap(counter_h + 2 * args.halo + 2 * SITE_HEIGHT, 2 * SITE_HEIGHT))
    band = least_band
    # Channels and the west lane's start on the lane grid
    channel = math.floor(args.channel / LANE_STEP + 1e-9) * LANE_STEP
    lanes_x = snap(args.margin, LANE_STEP)
    for _ in range(20):
        if args.lane_height:
            height = args.lane_height
        else:
            height = (-band + math.sqrt(band * band + 4 * lane_core)) / 2
        height = max(height, 2 * store_h + 4 * SITE_HEIGHT)
        height = snap(height, 2 * SITE_HEIGHT)
        # A bump row counts only if its whole pitch lies on the die, so
        # a strip just short of a whole number of pitches is raised to it.
        strip_height = band + height + 4 * args.margin
        rows_height = args.bump_pitch * round(strip_height / args.bump_pitch)
        if not args.lane_height and strip_height < rows_height:
            height = snap(rows_height - band - 4 * args.margin, 2 * SITE_HEIGHT)
        width = snap(lane_core / height, LANE_STEP)
        lane_die_w = width + 2 * args.margin
        lane_die_h = height + 2 * args.margin
        if args.lane_lef:
            lane_die_w, lane_die_h = macro_size(args.lane_lef)
            width, height = lane_die_w - 2 * args.margin, lane_die_h - 2 * args.margin
        strip_w = lanes_x + 4 * lane_die_w + 3 * channel + args.margin
        if top_cells is None:
            break
        band_area = (top_cells * (1 + args.growth) + top_macros) / args.top_utilization
        band = max(least_band, snap(band_area / (strip_w - 2 * args.margin), 2 * SITE_HEIGHT))
    strip_h = band + lane_die_h + 2 * args.margin

    utilization = (lane_cells + lane_macros) / (width * height)
    print(f"# lane cells {lane_cells:.0f} um2, macros {lane_macros:.0f} um2, core {width * height:.0f} um2 "
          f"at {100 * utilization:.1f}%, die {lane_die_w * lane_die_h:.0f} um2")
    print(f"LANE_DIE_AREA  = 0 0 {lane_die_w:.3f} {lane_die_h:.3f}")
    print(f"LANE_CORE_AREA = {args.margin:.3f} {args.margin:.3f} {args.margin + width:.3f} {args.margin + height:.3f}")
    print(f"# top band {band:.2f} um, strip {strip_w:.3f} x {strip_h:.3f} um, {strip_w * strip_h:.0f} um2, "
          f"aspect {strip_w / strip_h:.2f}")
    print(f"LANE_CHANNEL   = {channel:.3f}")
    print(f"TOP_DIE_AREA   = 0 0 {strip_w:.3f} {strip_h:.3f}")
    print(f"TOP_CORE_AREA  = {args.margin:.3f} {args.margin:.3f} {strip_w - args.margin:.3f} {strip_h - args.margin:.3f}")


if __name__ == "__main__":
    main()
