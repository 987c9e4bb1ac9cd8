# ==============================================================
# congestion_picture.py
# Global-route demand and overflow map, drawn with KLayout
# ==============================================================
"""Draws a level's global route as a map of demand and overflow.

Run as: klayout -zz -r flow/common/congestion_picture.py, with DEF,
GUIDE, REPORT, LEFS and PNG in the environment. GUIDE is the route
guide file that the global route wrote, and REPORT its congestion
report. Demand is the number of guide boxes on the horizontal layers
M2, M4 and M6 in each tile, shaded in four steps; every gcell edge that
the report lists as overflowed is drawn as a red square. Macros are
outlined in black. A summary by layer and by region is printed.
"""

import collections
import os
import re

import pya

TILE_UM = 4.56
HORIZONTAL = ("M2", "M4", "M6")
SHADES = [0xDCE6F0, 0x9DB9D8, 0x5A86BD, 0x1F4E8C]
OVERFLOW_COLOUR = 0xE00000
MARK_UM = 3.0


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 5 and height > 5:
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return units, die, macros


def guide_demand(path, units):
    """Guide boxes on the horizontal layers, counted per tile."""
    demand = collections.Counter()
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) != 5 or words[4] not in HORIZONTAL:
                continue
            x0, y0, x1, y1 = (int(v) / units for v in words[:4])
            demand[(int((x0 + x1) / 2 // TILE_UM), int((y0 + y1) / 2 // TILE_UM))] += 1
    return demand


def overflow_edges(path):
    text = open(path).read()
    return [(kind, int(capacity), int(usage), float(x0), float(y0), float(x1), float(y1))
            for kind, capacity, usage, x0, y0, x1, y1 in re.findall(
                r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)]


def main():
    sizes = master_sizes(os.environ["LEFS"].split())
    units, die, macros = read_def(os.environ["DEF"], sizes)
    demand = guide_demand(os.environ["GUIDE"], units)
    edges = overflow_edges(os.environ["REPORT"])

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in
              enumerate(["die", "shade0", "shade1", "shade2", "shade3", "macros", "overflow"])}

    def box(x0, y0, x1, y1):
        return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    top.shapes(layers["die"]).insert(box(*die))
    peak = max(demand.values(), default=1)
    for (column, row), count in demand.items():
        shade = min(3, int(4 * count / (peak + 1)))
        top.shapes(layers[f"shade{shade}"]).insert(
            box(column * TILE_UM, row * TILE_UM, (column + 1) * TILE_UM, (row + 1) * TILE_UM))
    for macro in macros:
        top.shapes(layers["macros"]).insert(box(*macro))
    for _, _, _, x0, y0, x1, y1 in edges:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(layers["overflow"]).insert(box(cx - MARK_UM / 2, cy - MARK_UM / 2, cx + MARK_UM / 2, cy + MARK_UM / 2))

    # Layer styles
    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "congestion"
    view.max_hier()
    styles = {"die": (0xFFFFFF, 0x000000, 1), "macros": (0xFFFFFF, 0x000000, 1), "overflow": (OVERFLOW_COLOUR, OVERFLOW_COLOUR, 0)}
    for step, shade in enumerate(SHADES):
        styles[f"shade{step}"] = (shade, shade, 0)
    for name, layer in layers.items():
        info = layout.get_info(layer)
        fill, frame, dither = styles[name]
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 2 if name == "macros" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    width = int(os.environ.get("WIDTH", "900"))
    view.save_image(os.environ["PNG"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1)

    # Summary
    tracks = sum(max(1, usage - capacity) for _, capacity, usage, *_ in edges)
    kinds = collections.Counter(kind for kind, *_ in edges)
    print(f"overflow: {tracks} tracks on {len(edges)} gcell edges ({', '.join(f'{n} {k.lower()}' for k, n in sorted(kinds.items()))})")
    print(f"demand: peak {peak} horizontal guide boxes in a {TILE_UM} um tile")
    regions = collections.Counter((int((x0 + x1) / 2 // 50) * 50, int((y0 + y1) / 2 // 10) * 10) for _, _, _, x0, y0, x1, y1 in edges)
    for (x, y), count in sorted(regions.items()):
        print(f"region x {x}-{x + 50} um, y {y}-{y + 10} um: {count} edges")


main()
