# ============================================================================
# layout_picture.py : small picture of a level's GDS
# ============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1200

# Routing layers M2 to M7, by GDS layer number
SHOWN = {20, 30, 40, 50, 60, 70}


def main():
    stream, picture = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    layout = db.Layout()
    layout.read(stream)
    box = layout.top_cell().dbbox()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(stream, False)
    view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        node.visible = node.source_layer in SHOWN
        properties.next()
    view.max_hier()
    view.zoom_fit()
    height = int(WIDTH_PX * box.height() / box.width()) + 10
    view.save_image(picture, WIDTH_PX, height)
    print(f"picture: {picture} ({WIDTH_PX} x {height})")


if __name__ == "__main__":
    main()
