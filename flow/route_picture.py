# ============================================================================
# route_picture.py : picture of a routed level, cells coloured by unit
# ============================================================================
# Usage: route_picture.py LEVEL_DEF PICTURE [PARTITION_MASTER PARTITION_DEF]
#
# Draws the routed level's cells from its DEF, one colour a unit, with the
# macros filled dark and the fill, decap and tap cells left out. For the top,
# each instance of PARTITION_MASTER is drawn as its outline with the
# partition's own routed cells and macros inside, placed by the instance's
# origin and orientation. Wires are not drawn: at the picture's scale they
# hide the cells and the floorplan under them. The LEF sizes come from the
# platform's technology LEF, CELL_LEF, MACRO_LEF and, for the top, EXTRA_LEF.
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 900
MACRO_SIZE = re.compile(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", re.M | re.S)
DIE = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
HIDDEN_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HIDDEN_NAME = re.compile(r"^(TAP_|PHY_EDGE|FILLER)")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)")

# DEF orientation to KLayout's transformation
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}

# Units by instance name, first match wins (colour as 0xRRGGBB). Top cells
# and partition cells have their own lists; macros of both are one layer.
TOP_GROUPS = [
    ("top input column",   re.compile(r"u_input"),                           0x8040c0),
    ("top output column",  re.compile(r"u_output"),                          0xc040a0),
    ("top histogram",      re.compile(r"u_histogram|u_tables"),              0x3080d0),
    ("top AXI4-Lite",      re.compile(r"u_axi|u_registers|u_clock_divider"), 0x30a050),
    ("top other",          re.compile(r""),                                  0x404040),
]
PARTITION_GROUPS = [
    ("partition lanes",    re.compile(r"u_lane"),      0xe8a0a0),
    ("partition gather",   re.compile(r"u_gather"),    0xf0d090),
    ("partition banks",    re.compile(r"u_bank"),      0xa0c4e8),
    ("partition crossbar", re.compile(r"u_crossbar"),  0xa0d8b0),
    ("partition input",    re.compile(r"u_input"),     0xc8a8e0),
    ("partition other",    re.compile(r""),            0xc8c8c8),
]
MACROS = ("macros", 0x383838)
OUTLINES = ("outlines", 0x000000)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            for name, width, height in MACRO_SIZE.findall(stream.read()):
                sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(DIE, text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return scale, die, COMPONENT.findall(components)


def placed_box(sizes, master, x, y, orient):
    """The DEF origin is the lower left of the placed, oriented outline."""
    if master not in sizes:
        raise SystemExit(f"route_picture: no LEF size for {master}")
    width, height = sizes[master]
    if orient not in ORIENTATIONS:
        raise SystemExit(f"route_picture: orientation {orient} of {master} is not known")
    turned = db.DTrans(ORIENTATIONS[orient], db.DVector()) * db.DBox(0, 0, width, height)
    shift = db.DVector(x - turned.left, y - turned.bottom)
    return db.DTrans(ORIENTATIONS[orient], shift), turned.moved(shift)


def draw_level(cell, layers, sizes, components, scale, groups, skip_master=None):
    """Draws one level's cells into cell; returns the instances of skip_master."""
    counts = {}
    held = []
    for name, master, x, y, orient in components:
        if HIDDEN_MASTER.match(master) or HIDDEN_NAME.match(name):
            continue
        if master == skip_master:
            held.append((name, float(x) / scale, float(y) / scale, orient))
            continue
        trans, box = placed_box(sizes, master, float(x) / scale, float(y) / scale, orient)
        if MACRO_MASTER.match(master):
            label = MACROS[0]
        else:
            label = next(label for label, pattern, colour in groups if pattern.search(name))
        cell.shapes(layers[label]).insert(box)
        counts[label] = counts.get(label, 0) + 1
    return held, counts


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: route_picture.py LEVEL_DEF PICTURE [PARTITION_MASTER PARTITION_DEF]")
    definition, picture = sys.argv[1], sys.argv[2]
    partition_master, partition_def = (sys.argv[3], sys.argv[4]) if len(sys.argv) == 5 else (None, None)

    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split()
    lefs += os.environ.get("EXTRA_LEF", "").split()
    sizes = lef_sizes(lefs)

    top_groups = TOP_GROUPS if partition_master else PARTITION_GROUPS
    order = ([label for label, pattern, colour in PARTITION_GROUPS] if partition_master else []) \
        + [label for label, pattern, colour in top_groups] + [MACROS[0], OUTLINES[0]]
    colours = {label: colour for label, pattern, colour in PARTITION_GROUPS + top_groups}
    colours.update(dict([MACROS, OUTLINES]))

    drawing = db.Layout()
    drawing.dbu = 0.001
    layers = {label: drawing.layer(index, 0) for index, label in enumerate(order)}
    canvas = drawing.create_cell("level")

    scale, die, components = read_def(definition)
    canvas.shapes(layers[OUTLINES[0]]).insert(db.DBox(*die))
    held, counts = draw_level(canvas, layers, sizes, components, scale, top_groups, partition_master)
    if partition_master:
        if not held:
            raise SystemExit(f"route_picture: no instance of {partition_master} in {definition}")
        inner_scale, inner_die, inner_components = read_def(partition_def)
        inner = drawing.create_cell(partition_master)
        inner.shapes(layers[OUTLINES[0]]).insert(db.DBox(*inner_die))
        nothing, inner_counts = draw_level(inner, layers, sizes, inner_components, inner_scale,
                                           PARTITION_GROUPS)
        for name, x, y, orient in held:
            trans, box = placed_box(sizes, partition_master, x, y, orient)
            # The partition's own drawing starts at its die's lower left.
            origin = db.DTrans(db.DVector(-inner_die[0], -inner_die[1]))
            canvas.insert(db.DCellInstArray(inner.cell_index(), trans * origin))
        for label, count in inner_counts.items():
            counts[label] = counts.get(label, 0) + count * len(held)

    # The drawing is loaded into a view from a scratch file.
    scratch = tempfile.TemporaryDirectory()
    sketch = os.path.join(scratch.name, "sketch.oas")
    drawing.write(sketch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(sketch, False)
    view.clear_layers()
    for position, label in enumerate(order):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{position}/0@{index + 1}"
        properties.fill_color = colours[label]
        properties.frame_color = colours[label]
        properties.dither_pattern = 1 if label == OUTLINES[0] else 0
        properties.width = 2 if label == OUTLINES[0] else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(WIDTH_PX * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(picture, WIDTH_PX, height)
    legend = "; ".join(f"{label} #{colours[label]:06x} ({counts.get(label, 0)})" for label in order
                       if label != OUTLINES[0])
    print(f"picture: {picture} ({WIDTH_PX} x {height}); {legend}; outlines framed black; "
          f"fill, decap and tap cells and wires not drawn")


if __name__ == "__main__":
    main()
