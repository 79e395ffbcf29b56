# ============================================================================
# picture.py : small placement picture of the top, cells by unit
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 640
MACRO_SIZE = re.compile(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", re.M | re.S)
DIE = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
BLOCKAGE = re.compile(r"^\s*- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
ROTATED = {"R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"}

# Units by instance name, first match wins (colour as 0xRRGGBB).
GROUPS = [
    ("partitions", re.compile(r"^u_partition\d$"),                     0xb0b0b0),
    ("macros",     re.compile(r"u_copy\d_macro\d"),                    0x606060),
    ("spares",     re.compile(r"^spare_"),                             0x00c8c8),
    ("revision",   re.compile(r"g_revision"),                          0xff2020),
    ("taps",       re.compile(r"^(TAP_|PHY_EDGE)"),                    0xd8d8d8),
    ("input",      re.compile(r"u_input"),                             0x8040c0),
    ("output",     re.compile(r"u_output"),                            0xc040a0),
    ("histogram",  re.compile(r"u_histogram|u_tables"),                0x3080d0),
    ("axi",        re.compile(r"u_axi|u_registers|u_clock_divider"),   0x30a050),
    ("other",      re.compile(r""),                                    0x404040),
]
CHANNELS = 150
OUTLINE = 100


def main():
    definition, extra_lef, picture = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split() + [extra_lef]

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
    canvas.shapes(drawing.layer(OUTLINE, 0)).insert(db.DBox(*die))
    for name, master, x, y, orient in COMPONENT.findall(components):
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        group = next(label for label, pattern, colour in GROUPS if pattern.search(name))
        left, bottom = float(x) / scale, float(y) / scale
        canvas.shapes(layers[group]).insert(db.DBox(left, bottom, left + width, bottom + height))
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for box in BLOCKAGE.findall(blockages):
            x1, y1, x2, y2 = (float(value) / scale for value in box)
            canvas.shapes(drawing.layer(CHANNELS, 0)).insert(db.DBox(x1, y1, x2, y2))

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
    for layer, colour, pattern in ((CHANNELS, 0xe08020, 2), (OUTLINE, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    height = int(WIDTH_PX * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(picture, WIDTH_PX, height)
    legend = ", ".join(f"{name} #{colour:06x}" for name, pattern, colour in GROUPS)
    print(f"picture: {picture} ({WIDTH_PX} x {height}); {legend}; channel blockages #e08020")


if __name__ == "__main__":
    main()
