# ============================================================================
# picture.py : layout pictures of the cells that an ECO added
# ============================================================================
# Usage: picture.py GDS CELL_LIST PICTURE
#
# The cells of CELL_LIST (name, master, x and y in um, as edit.tcl writes it)
# are grouped by distance, and each group gets a picture of its neighbourhood
# with the wires on M1 to M4, the new cells framed in red. PICTURE names the
# first group's file, and later groups add _2, _3 before the suffix.
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from route_picture import lef_sizes  # noqa: E402

GROUP_DISTANCE_UM = 12.0
MARGIN_UM = 4.0
SIZE_PX = 500
MARKER = (1000, 0)

# Shown layers as (layer, datatype, colour), lowest first
LAYERS = [
    (19, 0, 0x4060c0), (21, 0, 0x202020), (20, 0, 0x40a060),
    (25, 0, 0x202020), (30, 0, 0xc08030), (35, 0, 0x202020), (40, 0, 0x9050b0),
]


def read_cells(path):
    cells = []
    with open(path) as stream:
        for line in stream.read().splitlines()[1:]:
            name, master, x, y = line.split()
            cells.append((name, master, float(x), float(y)))
    if not cells:
        raise SystemExit(f"picture: no cells in {path}")
    return cells


def groups_of(cells):
    groups = []
    for cell in cells:
        near = [group for group in groups if any(
            abs(cell[2] - other[2]) + abs(cell[3] - other[3]) < GROUP_DISTANCE_UM for other in group)]
        merged = [cell]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return groups


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: picture.py GDS CELL_LIST PICTURE")
    gds, cell_list, picture = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    sizes = lef_sizes(os.environ["CELL_LEF"].split())
    cells = read_cells(cell_list)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker = layout.layer(*MARKER)
    for name, master, x, y in cells:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        top.shapes(marker).insert(db.DBox(x, y, x + width, y + height))

    view.clear_layers()
    for number, datatype, colour in LAYERS + [MARKER + (0xe00000,)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if (number, datatype) == MARKER else 0
        properties.width = 3 if (number, datatype) == MARKER else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    stem, suffix = os.path.splitext(picture)
    for number, group in enumerate(sorted(groups_of(cells), key=lambda group: group[0][0]), start=1):
        left = min(cell[2] for cell in group) - MARGIN_UM
        bottom = min(cell[3] for cell in group) - MARGIN_UM
        right = max(cell[2] + sizes[cell[1]][0] for cell in group) + MARGIN_UM
        top_edge = max(cell[3] + sizes[cell[1]][1] for cell in group) + MARGIN_UM
        side = max(right - left, top_edge - bottom)
        centre = ((left + right) / 2, (bottom + top_edge) / 2)
        view.zoom_box(db.DBox(centre[0] - side / 2, centre[1] - side / 2, centre[0] + side / 2, centre[1] + side / 2))
        path = picture if number == 1 else f"{stem}_{number}{suffix}"
        view.save_image(path, SIZE_PX, SIZE_PX)
        print(f"picture: {path}, {len(group)} cells ({', '.join(cell[0] for cell in group)}), "
              f"window {side:.1f} um square at ({centre[0]:.1f}, {centre[1]:.1f}); M1 to M4 and V1 to V3, "
              f"new cells framed red, fill and other layers not drawn ({platform})")


if __name__ == "__main__":
    main()
