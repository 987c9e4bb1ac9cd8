#!/usr/bin/env python3
# ==============================================================
# bump_sources.py
# Supply feed points under the bump array
# ==============================================================
"""Prints the [power] sources of the top's sign-off configuration.

The bumps stand at a 50 um pitch over the whole strip, VDD and VSS in a
checkerboard, with the first bump (VDD) at (25, 25) um. Each 16 um pad
feeds the M9 straps of its net that lie under it, so every bump is
listed as a point at the pad's centre row and 6 um above and below it
on each such strap, read from the layout's DEF.
"""

import argparse
import re
from pathlib import Path

PITCH = 50.0
FIRST = 25.0
PAD = 16.0
ROWS = (-6.0, 0.0, 6.0)


def m9_straps(def_path):
    """{net: [(x, y_low, y_high), ...]} of the vertical M9 straps, in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 == x1:
                straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps


def bumps(width, height):
    """(net, x, y) of every bump that fits on the die."""
    found = []
    i = 0
    while FIRST + i * PITCH <= width - FIRST + 1e-6:
        j = 0
        while FIRST + j * PITCH <= height - FIRST + 1e-6:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found.append((net, FIRST + i * PITCH, FIRST + j * PITCH))
            j += 1
        i += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = m9_straps(args.def_file)

    points = {"VDD": [], "VSS": []}
    for net, bump_x, bump_y in bumps(die[2] - die[0], die[3] - die[1]):
        under = [strap for strap in straps.get(net, []) if abs(strap[0] - bump_x) <= PAD / 2]
        if not under:
            raise SystemExit(f"no {net} strap under the bump at ({bump_x}, {bump_y})")
        for x, low, high in under:
            for offset in ROWS:
                y = min(max(bump_y + offset, low), high)
                points[net].append((x, y))

    print("[power]")
    for net, found in points.items():
        rows = ",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [\n{rows},\n]")


if __name__ == "__main__":
    main()
