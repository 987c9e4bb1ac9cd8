# ==============================================================
# routed_picture.py
# Routed layout picture from the final GDS
# ==============================================================
"""Draws the metal layers of a GDS from M2 up to TOP_LAYER.

Run as: klayout -zz -r flow/common/routed_picture.py, with GDS, LYP,
PNG, TOP_LAYER and WIDTH in the environment. The lower layers of the
cells would only grey the picture, so they are hidden.
"""

import os

import pya

METALS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
COLOURS = [0x4363D8, 0xE6194B, 0x3CB44B, 0xF58231, 0x911EB4, 0x42D4F4, 0x808000, 0x9A6324]


def main():
    top_layer = os.environ.get("TOP_LAYER", "M6")
    shown = METALS[:METALS.index(top_layer) + 1]

    view = pya.LayoutView()
    view.load_layout(os.environ["GDS"], 0)
    view.load_layer_props(os.environ["LYP"])
    view.max_hier()

    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        words = properties.name.split()
        properties.visible = len(words) >= 4 and words[3] in shown and words[4:] == ["drawing"]
        if properties.visible:
            colour = COLOURS[METALS.index(words[3])]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    width = int(os.environ.get("WIDTH", "800"))
    height = int(width * box.height() / box.width()) + 1
    view.save_image_with_options(os.environ["PNG"], width, height, 0, 3, 0, pya.DBox(), False)
    print(f"routed picture: {os.environ['PNG']}, layers {', '.join(shown)}")


main()
