#!/usr/bin/env python3
# ==============================================================
# integration_figures.py
# Outline, pins and supply tables of a block abstract
# ==============================================================

"""Prints the outline, pin and supply tables of one hand-off LEF.

    integration_figures.py BLOCK.lef [--supply-layers M8,M9]

The tables are reStructuredText, as the integration notes hold them.
Pins are grouped by bus and by edge; a pin that does not touch the
outline stops the script.
"""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "east", "south", "west"]


# --------------------------------------------------------------
# LEF reading
# --------------------------------------------------------------
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M)
    if not macro:
        raise SystemExit(f"integration_figures: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = []
    for match in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", body, flags=re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        use = (re.search(r"USE (\w+)", pin_body) or re.search(r"()", "")).group(1) or "SIGNAL"
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s+LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    obstruction = re.search(r"^  OBS(.*?)^  END", body, flags=re.S | re.M)
    blocked = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, blocked


def edge_of(shape, width, height):
    _, left, bottom, right, top = shape
    slack = 0.01
    if top >= height - slack:
        return "north", (left + right) / 2
    if bottom <= slack:
        return "south", (left + right) / 2
    if left <= slack:
        return "west", (bottom + top) / 2
    if right >= width - slack:
        return "east", (bottom + top) / 2
    return None, None


# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "   " + "  ".join("=" * width for width in widths)
    heading = ("   " + "  ".join(header.ljust(width) for header, width in zip(headers, widths))).rstrip()
    lines = [rule, heading, rule]
    lines += [("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, width, height):
    entries = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = bus_name(pin["name"])
        for shape in pin["shapes"]:
            edge, position = edge_of(shape, width, height)
            if edge is None:
                raise SystemExit(f"integration_figures: pin {pin['name']} does not touch the outline")
            entries.append((EDGE_ORDER.index(edge), position, base, -1 if index is None else index,
                            edge, shape[0], pin["direction"].lower()))
    entries.sort()

    # A bus that other pins split along the edge gets one row per run,
    # so that no row's span covers another row's pins.
    runs = []
    for _, position, base, index, edge, layer, direction in entries:
        if not runs or (runs[-1]["edge"], runs[-1]["base"]) != (edge, base):
            runs.append({"edge": edge, "base": base, "indices": [], "layers": set(), "positions": [],
                         "direction": direction})
        run = runs[-1]
        run["layers"].add(layer)
        run["positions"].append(position)
        if index >= 0:
            run["indices"].append(index)

    rows = []
    for run in runs:
        indices = sorted(set(run["indices"]))
        base = run["base"]
        name = f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else (
            f"{base}[{indices[0]}]" if indices else base)
        rows.append((run["edge"], name, run["direction"], ", ".join(sorted(run["layers"])),
                     f"{min(run['positions']):.3f}", f"{max(run['positions']):.3f}"))
    return rows


def supply_rows(pins, layers):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, left, bottom, right, top in pin["shapes"]:
            if not layers or layer in layers:
                by_layer[layer].append((left, bottom, right, top))
        for layer, rects in sorted(by_layer.items()):
            horizontal = sum(1 for left, bottom, right, top in rects if right - left >= top - bottom)
            flat = horizontal >= len(rects) / 2
            widths = sorted({round((top - bottom) if flat else (right - left), 3) for left, bottom, right, top in rects})
            starts = sorted({round(bottom if flat else left, 3) for left, bottom, right, top in rects})
            steps = sorted({round(second - first, 3) for first, second in zip(starts, starts[1:])})
            rows.append((pin["name"], layer, "horizontal" if flat else "vertical", str(len(rects)),
                         "/".join(f"{value:g}" for value in widths),
                         "/".join(f"{value:g}" for value in steps[:3]) if steps else "--"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("--supply-layers", default="", help="supply layers to list, all by default")
    arguments = parser.parse_args()
    layers = [layer for layer in arguments.supply_layers.split(",") if layer]
    name, width, height, pins, blocked = read_lef(arguments.lef)
    print(f"Outline of {name}: {width:.3f} x {height:.3f} um, {width * height:,.0f} um2\n")
    print(table(("Edge", "Pins", "Direction", "Layer", "From (um)", "To (um)"), pin_rows(pins, width, height)))
    print()
    print(table(("Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)"), supply_rows(pins, layers)))
    print()
    print(f"Obstructed layers: {', '.join(blocked) if blocked else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
