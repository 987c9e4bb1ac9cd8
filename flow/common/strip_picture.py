# ==============================================================
# strip_picture.py
# Whole strip picture with the lanes' placement drawn in
# ==============================================================
"""Draws the top's DEF, and the lane's DEF inside each lane instance.

Run as: klayout -zz -r flow/common/strip_picture.py, with TOP_DEF,
LANE_DEF, LANE_MASTER, LEFS, PNG and WIDTH in the environment. Lane
instances are found by their master and drawn in their placed
orientation. Macros are dark grey, the band's cells are coloured by
unit and the lanes' cells share one neutral colour.
"""

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import OTHER_COLOUR, PALETTE, master_sizes, placed_components, unit_of  # noqa: E402

MACRO_FILL        = 0x505050
OUTLINE_COLOUR    = 0x000000
LANE_CELL_COLOUR  = 0xB4C3D2

# The top's repair and hold buffers carry no unit name and outnumber the
# counter's cells, so they are drawn pale and beneath the units.
OTHER_FILL        = 0xE1E1E1
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

ORIENTATIONS = {
    "N":  pya.Trans.R0,
    "W":  pya.Trans.R90,
    "S":  pya.Trans.R180,
    "E":  pya.Trans.R270,
    "FN": pya.Trans.M90,
    "FS": pya.Trans.M0,
    "FW": pya.Trans.M45,
    "FE": pya.Trans.M135,
}


def sort_components(components, sizes, units, origin, lane_master, cell_key):
    boxes = {}
    lanes = []
    for instance, master, x, y, orient in components:
        left = int(x) - origin[0]
        bottom = int(y) - origin[1]
        if master == lane_master:
            lanes.append((left, bottom, orient))
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            continue
        if master not in sizes:
            raise RuntimeError(f"no LEF gives the size of {master} ({instance})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        key = "macros" if width > 5 and height > 5 else cell_key(instance)
        boxes.setdefault(key, []).append(pya.Box(left, bottom, left + round(width * units), bottom + round(height * units)))
    return boxes, lanes


def placement(left, bottom, orient, outline):
    turn = ORIENTATIONS[orient]
    corner = (turn * outline).p1
    return pya.Trans(pya.Vector(left - corner.x, bottom - corner.y)) * turn


def main():
    sizes = master_sizes(os.environ["LEFS"].split())
    lane_master = os.environ.get("LANE_MASTER", "lane")
    units, die, top_components = placed_components(os.environ["TOP_DEF"])
    lane_units, lane_die, lane_components = placed_components(os.environ["LANE_DEF"])
    if lane_units != units:
        raise RuntimeError(f"lane DEF has {lane_units} units a micron, the top {units}")

    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("strip")
    lane = layout.create_cell(lane_master)
    layers = {}

    def layer_for(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    # Lane contents
    lane_boxes, _ = sort_components(lane_components, sizes, units, lane_die[:2], None, lambda instance: "lane cells")
    outline = pya.Box(0, 0, lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
    lane.shapes(layer_for("lanes")).insert(outline)
    for key, boxes in lane_boxes.items():
        for box in boxes:
            lane.shapes(layer_for(key)).insert(box)

    # Band and lane instances
    top_boxes, lanes = sort_components(top_components, sizes, units, die[:2], lane_master, unit_of)
    if not lanes:
        raise RuntimeError(f"no instance of {lane_master} in {os.environ['TOP_DEF']}")
    top.shapes(layer_for("die")).insert(pya.Box(0, 0, die[2] - die[0], die[3] - die[1]))
    for left, bottom, orient in lanes:
        top.insert(pya.CellInstArray(lane.cell_index(), placement(left, bottom, orient, outline)))
    units_by_size = sorted((key for key in top_boxes if key not in ("macros", "other")), key=lambda key: -len(top_boxes[key]))
    for key in units_by_size + [key for key in ("other", "macros") if key in top_boxes]:
        for box in top_boxes[key]:
            top.shapes(layer_for(key)).insert(box)

    # Colours
    colours = dict(zip(units_by_size, PALETTE))
    colours.update({"other": OTHER_FILL, "lane cells": LANE_CELL_COLOUR, "macros": MACRO_FILL})

    # Later layers are drawn over earlier ones, so outlines go last
    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "strip"
    view.max_hier()
    cells = [key for key in layers if key not in ("die", "lanes", "macros")]
    order = sorted(cells, key=lambda key: key != "other") + ["macros", "lanes", "die"]
    for key in order:
        info = layout.get_info(layers[key])
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.name = key
        if key in ("die", "lanes"):
            properties.frame_color = OUTLINE_COLOUR
            properties.dither_pattern = 1
        else:
            fill = colours.get(key, OTHER_COLOUR)
            properties.fill_color = fill
            properties.frame_color = OUTLINE_COLOUR if key == "macros" else fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    width = int(os.environ.get("WIDTH", "800"))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image_with_options(os.environ["PNG"], width, height, 0, 1, 0, pya.DBox(), False)

    legend = [f"{key} #{colours.get(key, OTHER_COLOUR):06X}" for key in order if key not in ("die", "lanes")]
    print(f"strip picture: {os.environ['PNG']}, {len(lanes)} lanes, " + ", ".join(legend))


main()
