# ============================================================================
# regions.py : outline, row bands and regions of the top
# ============================================================================
import odb

from odb_tools import dbu

# ----------------------------------------------------------------------------
# Outline (um)
# ----------------------------------------------------------------------------
DIE        = (288.96, 375.36)
CORE       = (0.00, 0.00, 288.96, 375.36)
SITE       = "asap7sc7p5t"
ROW_GROUP  = 8.64

# ----------------------------------------------------------------------------
# Row bands and regions (x1, y1, x2, y2 in um)
# ----------------------------------------------------------------------------
# Bands start and end on multiples of 8.64 um in height, the common multiple
# of the lattice and the row, so that rows stay on the platform's M2 track
# pattern. The column bands end one halo short of the partitions, and the
# north strip band spans the whole width above them. The columns' rows start
# one group above the die edge, where the lowest rail would get no vias.
ROW_BANDS = {
    "west column": (0.00,   8.64,   18.24,  336.96),
    "east column": (270.72, 8.64,   288.96, 336.96),
    "north strip": (0.00,   336.96, 288.96, 371.52),
}

REGIONS = {
    "west column": (0.00,   0.00,   19.20,  336.96),
    "east column": (269.76, 0.00,   288.96, 336.96),
    "north strip": (0.00,   336.96, 288.96, 375.36),
}

# Ceiling of cell area over row area in each region after placement, which
# leaves room for the clock tree, hold buffers and routing.
UTILIZATION_LIMIT = 0.60


def box_dbu(block, box):
    return tuple(dbu(block, value) for value in box)


# Every row made by initialize_floorplan is replaced by its pieces inside the
# bands, on the same sites and with the same orientation.
def keep_region_rows(block):
    rows = list(block.getRows())
    site = rows[0].getSite()
    site_width = site.getWidth()
    bands = {name: box_dbu(block, box) for name, box in ROW_BANDS.items()}
    counts = dict.fromkeys(bands, 0)
    for row in rows:
        origin_x, y = row.getOrigin()
        orient = row.getOrient()
        odb.dbRow_destroy(row)
        for name, (x1, y1, x2, y2) in bands.items():
            if y < y1 or y + site.getHeight() > y2:
                continue
            first = origin_x + -(-(x1 - origin_x) // site_width) * site_width
            sites = (x2 - first) // site_width
            odb.dbRow_create(block, f"ROW_{name.split()[0]}_{counts[name]}", site, first, y, orient,
                             "HORIZONTAL", sites, site_width)
            counts[name] += 1

    lines = []
    for name, (x1, y1, x2, y2) in bands.items():
        expected = (y2 - y1) // site.getHeight()
        group = dbu(block, ROW_GROUP)
        if counts[name] != expected or (y2 - y1) % group or (y2 - y1) % site.getHeight():
            raise SystemExit(f"regions: {name} holds {counts[name]} rows, expected {expected} "
                             f"in whole groups of {ROW_GROUP} um")
        lines.append(f"rows {name:12s} {counts[name]:5d} of about {(x2 - x1) // site_width} sites, "
                     f"x {x1 / 1000:.2f} to {x2 / 1000:.2f}, y {y1 / 1000:.2f} to {y2 / 1000:.2f}")
    return lines


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


# Cell area over row area in each region, with cells counted where their
# centres lie.
def utilization(block):
    boxes = {name: box_dbu(block, box) for name, box in REGIONS.items()}
    rows = [row.getBBox() for row in block.getRows()]
    result = {}
    for name, region in boxes.items():
        row_area = sum(overlap(region, (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in rows)
        result[name] = [0, row_area, 0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        for name, (x1, y1, x2, y2) in boxes.items():
            if x1 <= x < x2 and y1 <= y < y2:
                result[name][0] += master.getWidth() * master.getHeight()
                result[name][2] += 1
                break
    return result


def utilization_lines(block):
    scale = block.getDbUnitsPerMicron() ** 2
    lines = ["region         cells   cell area   row area   utilization"]
    for name, (cell_area, row_area, cells) in utilization(block).items():
        share = cell_area / row_area * 100 if row_area else 0
        lines.append(f"{name:12s} {cells:7d} {cell_area / scale:9.1f} um2 {row_area / scale:8.1f} um2 "
                     f"{share:8.1f}%")
    return lines
