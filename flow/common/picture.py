# ==============================================================
# picture.py
# Placement picture by unit, drawn with KLayout
# ==============================================================
"""Draws each placed cell of a DEF as a box coloured by its unit.

Run as: klayout -zz -r flow/common/picture.py, with DEF, LEFS and PNG
in the environment. Macros are drawn in grey, and cells are grouped by
the first level of their instance name (u_writer, u_rank and so on).
"""

import os
import re

import pya

PALETTE = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6,
           0xBFEF45, 0xFABED4, 0x469990, 0xDCBEFF, 0x9A6324, 0x800000, 0xAAFFC3]
MACRO_COLOUR = 0x808080
OTHER_COLOUR = 0xC8C8C8


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_components(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section)
    return units, die, found


def unit_of(instance):
    name = instance.replace("\\", "")
    head = re.split(r"[./]", name)[0]
    return head if head.startswith("u_") else "other"


def main():
    sizes = master_sizes(os.environ["LEFS"].split())
    units, die, components = placed_components(os.environ["DEF"])
    dbu = 1.0 / units

    layout = pya.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    layers = {}

    def layer_for(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    boxes = {}
    for instance, master, x, y, orient in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        is_macro = width > 5 and height > 5
        key = "macros" if is_macro else unit_of(instance)
        box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        boxes.setdefault(key, []).append(box)

    top.shapes(layer_for("die")).insert(pya.Box(die[0], die[1], die[2], die[3]))
    for key in sorted(boxes):
        for box in boxes[key]:
            top.shapes(layer_for(key)).insert(box)

    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    view.max_hier()
    colour = iter(PALETTE)
    for key, layer in layers.items():
        info = layout.get_info(layer)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.name = key
        if key == "die":
            properties.fill_color = 0xFFFFFF
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
        else:
            fill = MACRO_COLOUR if key == "macros" else OTHER_COLOUR if key == "other" else next(colour, OTHER_COLOUR)
            properties.fill_color = fill
            properties.frame_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    width = int(os.environ.get("WIDTH", "900"))
    view.save_image(os.environ["PNG"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1)
    colour = iter(PALETTE)
    legend = [f"{key} #{(MACRO_COLOUR if key == 'macros' else OTHER_COLOUR if key == 'other' else next(colour, OTHER_COLOUR)):06X}"
              for key in layers if key != "die"]
    print("picture:", ", ".join(legend))


if __name__ == "__main__":
    main()
