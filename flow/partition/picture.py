# ============================================================================
# picture.py : placement picture of a level, cells coloured by unit
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1600
MACRO_SIZE = re.compile(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", re.M | re.S)
DIE = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)

# Units by instance name, first match wins (colour as 0xRRGGBB).
GROUPS = [
    ("macros",    None,                                0x808080),
    ("spares",    re.compile(r"^spare_"),              0x00c8c8),
    ("taps",      re.compile(r"^(TAP_|PHY_EDGE)"),     0xd0d0d0),
    ("lanes",     re.compile(r"u_lane"),               0xd04040),
    ("gather",    re.compile(r"u_gather"),             0xe0a020),
    ("banks",     re.compile(r"u_bank"),               0x3080d0),
    ("crossbar",  re.compile(r"u_crossbar"),           0x30a050),
    ("input",     re.compile(r"u_input"),              0x8040c0),
    ("output",    re.compile(r"u_output"),             0xc040a0),
    ("other",     re.compile(r""),                     0x404040),
]


def main():
    definition, picture = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split()

    sizes = {}
    for path in lefs:
        with open(path) as stream:
            for name, width, height in MACRO_SIZE.findall(stream.read()):
                sizes[name] = (float(width), float(height))
    with open(definition) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(DIE, text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # One layer a unit, one box an instance
    drawing = db.Layout()
    drawing.dbu = 0.001
    canvas = drawing.create_cell("placement")
    layers = {name: drawing.layer(index, 0) for index, (name, pattern, colour) in enumerate(GROUPS)}
    outline = drawing.layer(100, 0)
    canvas.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y in COMPONENT.findall(components):
        width, height = sizes[master]
        if master.startswith("fake"):
            group = "macros"
        else:
            group = next(label for label, pattern, colour in GROUPS[1:] if pattern.search(name))
        left, bottom = float(x) / scale, float(y) / scale
        canvas.shapes(layers[group]).insert(db.DBox(left, bottom, left + width, bottom + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    sketch = os.path.splitext(picture)[0] + ".oas"
    drawing.write(sketch)
    index = view.load_layout(sketch, False)
    view.clear_layers()
    for position, (name, pattern, colour) in enumerate(GROUPS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{position}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = f"100/0@{index + 1}"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()

    height = int(WIDTH_PX * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(picture, WIDTH_PX, height)
    legend = ", ".join(f"{name} #{colour:06x}" for name, pattern, colour in GROUPS)
    print(f"picture: {picture} ({WIDTH_PX} x {height}); {legend}")


if __name__ == "__main__":
    main()
