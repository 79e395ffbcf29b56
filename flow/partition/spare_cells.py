# ============================================================================
# spare_cells.py : spare cell clusters on free row sites
# ============================================================================
import os

import odb

from odb_tools import dbu, microns

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Each kind is one instance of the cell, with its inputs on the cluster's
# tie-low net. The cells take the flow's first Vt, as the flops and ties do.
KINDS = (
    # kind       cell        inputs tied low
    ("inv2",     "INVx2",    ("A",)),
    ("inv4",     "INVx4",    ("A",)),
    ("buf2",     "BUFx2",    ("A",)),
    ("buf4",     "BUFx4",    ("A",)),
    ("nand2",    "NAND2x1",  ("A", "B")),
    ("nor2",     "NOR2x1",   ("A", "B")),
    ("and2",     "AND2x2",   ("A", "B")),
    ("or2",      "OR2x2",    ("A", "B")),
    ("aoi22",    "AOI22x1",  ("A1", "A2", "B1", "B2")),
    ("oai22",    "OAI22x1",  ("A1", "A2", "B1", "B2")),
    ("xor2",     "XOR2x1",   ("A", "B")),
    ("flop",     "SDFHx1",   ("D",)),
)
ACLK_KIND = ("aclk_flop", "SDFHx1", ("D",))
FLOP_KINDS = ("flop", "aclk_flop")

DISTANCE_LIMIT_UM = 20.0


def vt_tag():
    return os.environ["TAP_CELL"].rsplit("_", 1)[1]


def tie_cells():
    high = os.environ["TIEHI_CELL"].split()[0]
    low, low_pin = os.environ["TIELO_CELL"].split()
    return high, (low, low_pin)


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# A grid of columns by rows over a zone (x1, y1, x2, y2 in um), one target
# at the centre of each cell of the grid, west to east and then south to
# north.
def grid(box, columns, rows):
    x1, y1, x2, y2 = box
    width = (x2 - x1) / columns
    height = (y2 - y1) / rows
    return [(x1 + width * (column + 0.5), y1 + height * (row + 0.5))
            for row in range(rows) for column in range(columns)]


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows by height, and the spans already taken on each: taps, macros with
# their halos, blockages (soft ones too) and the cells placed here.
def free_sites(block):
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    height = next(iter(rows.values()))[0].getSite().getHeight()
    sites = {"block": block, "rows": rows, "height": height, "taken": {y: [] for y in rows}}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        spans = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        halo = inst.getHalo()
        if inst.getMaster().isBlock() and halo is not None:
            spans = [spans[0] - halo.xMin(), spans[1] - halo.yMin(), spans[2] + halo.xMax(), spans[3] + halo.yMax()]
        take(sites, *spans)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        take(sites, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return sites


def take(sites, x1, y1, x2, y2):
    for y, spans in sites["taken"].items():
        if y < y2 and y + sites["height"] > y1:
            spans.append((x1, x2))


def row_at(sites, y, x1, x2):
    for row in sites["rows"].get(y, ()):
        box = row.getBBox()
        if box.xMin() <= x1 and x2 <= box.xMax() and (x1 - box.xMin()) % row.getSpacing() == 0:
            return row
    return None


def fits(sites, y, x1, x2):
    if row_at(sites, y, x1, x2) is None:
        return False
    return all(end <= x1 or start >= x2 for start, end in sites["taken"][y])


# ----------------------------------------------------------------------------
# Cluster layout and placement
# ----------------------------------------------------------------------------
# The cells are dealt to a number of rows, widest first, each to the row
# that is shortest so far, and keep the order of KINDS within a row.
def layout(insts, count):
    rows = [[] for _ in range(count)]
    widths = [0] * count
    order = {inst.getName(): index for index, inst in enumerate(insts)}
    for inst in sorted(insts, key=lambda inst: -inst.getMaster().getWidth()):
        shortest = widths.index(min(widths))
        rows[shortest].append(inst)
        widths[shortest] += inst.getMaster().getWidth()
    return [sorted(row, key=lambda inst: order[inst.getName()]) for row in rows], widths


# The legal place nearest to the target (Manhattan distance between the
# cluster's centre and the target) for a stack of rows of the given widths
# inside the zone, searched outward row by row and site by site.
def nearest_place(sites, widths, target, zone):
    block = sites["block"]
    height = sites["height"]
    x1, y1, x2, y2 = (dbu(block, value) for value in zone)
    target_x, target_y = (dbu(block, value) for value in target)
    stack = len(widths) * height
    width = max(widths)
    step = block.getRows()[0].getSpacing()
    origin = block.getRows()[0].getBBox().xMin() % step
    best = None
    for y in sorted(sites["rows"], key=lambda y: abs(y + stack / 2 - target_y)):
        distance_y = abs(y + stack / 2 - target_y)
        if best is not None and distance_y >= best[0]:
            break
        if y < y1 or y + stack > y2:
            continue
        start = origin + (target_x - width // 2 - origin) // step * step
        for offset in range(0, x2 - x1 + step, step):
            distance = offset + distance_y
            if best is not None and distance >= best[0]:
                break
            for x in {start + offset, start - offset}:
                if x < x1 or x + width > x2:
                    continue
                if all(fits(sites, y + index * height, x, x + row_width)
                       for index, row_width in enumerate(widths)):
                    centre = abs(x + width / 2 - target_x) + distance_y
                    if best is None or centre < best[0]:
                        best = (centre, x, y)
    return best


# Places the cells in the fewest rows that fit the zone near the target,
# each row in its own orientation, and fixes them there. A single row keeps
# the given order.
def place_cluster(sites, insts, target, zone, counts=(2, 3, 4, 5)):
    for count in counts:
        rows, widths = layout(insts, count)
        found = nearest_place(sites, widths, target, zone)
        if found is not None:
            break
    else:
        raise SystemExit(f"spares: no free place in the zone {zone} for {insts[0].getName()}")
    _, x, y = found
    height = sites["height"]
    for index, row in enumerate(rows):
        row_y = y + index * height
        cursor = x
        orient = row_at(sites, row_y, x, x + widths[index]).getOrient()
        for inst in row:
            inst.setOrient(orient)
            inst.setLocation(cursor, row_y)
            inst.setPlacementStatus("FIRM")
            cursor += inst.getMaster().getWidth()
        take(sites, x, row_y, cursor, row_y + height)
    return bounding_box(insts)


# check_placement also reports every cell that global placement has still
# to place, so the new cells are checked here: each lies on the sites of one
# row, in the row's orientation, and overlaps no other placed cell.
def check_legal(block, insts):
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    placed = {}
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            placed.setdefault(inst.getBBox().yMin(), []).append(inst)
    faults = []
    for inst in insts:
        box = inst.getBBox()
        row = next((row for row in rows.get(box.yMin(), ())
                    if row.getBBox().xMin() <= box.xMin() and box.xMax() <= row.getBBox().xMax()), None)
        if row is None:
            faults.append(f"{inst.getName()} lies in no row")
        elif (box.xMin() - row.getBBox().xMin()) % row.getSpacing() or inst.getOrient() != row.getOrient():
            faults.append(f"{inst.getName()} is off the sites or the orientation of {row.getName()}")
        for other in placed.get(box.yMin(), ()):
            other_box = other.getBBox()
            if other != inst and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax():
                faults.append(f"{inst.getName()} overlaps {other.getName()}")
    if faults:
        raise SystemExit("spares: illegal placement\n" + "\n".join(faults))


def bounding_box(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


# ----------------------------------------------------------------------------
# Cluster cells and nets
# ----------------------------------------------------------------------------
# One cluster: the spare kinds, the tie-low that drives all of their inputs
# and a tie-high left open. Flops are clocked from the given nets (kind to
# net) and take SE from the scan enable. SI and QN are joined by the scan
# stitching.
def make_cluster(block, name, kinds, clocks, scan_enable):
    database = block.getDataBase()
    tag = vt_tag()
    high, (low, low_pin) = tie_cells()
    insts = []
    tied = []
    for kind, cell, inputs in kinds:
        inst = odb.dbInst_create(block, database.findMaster(f"{cell}_ASAP7_75t_{tag}"), f"{name}_{kind}")
        insts.append(inst)
        tied += [inst.findITerm(pin) for pin in inputs]
        if kind in FLOP_KINDS:
            inst.findITerm("CLK").connect(clocks[kind])
            inst.findITerm("SE").connect(scan_enable)
    tie_high = odb.dbInst_create(block, database.findMaster(high), f"{name}_tiehi")
    tie_low = odb.dbInst_create(block, database.findMaster(low), f"{name}_tielo")
    net = odb.dbNet_create(block, f"{name}_tie_low")
    tie_low.findITerm(low_pin).connect(net)
    for iterm in tied:
        iterm.connect(net)
    return insts + [tie_high, tie_low], net


# Clusters in the order of the plan, a list of (zone, zone box, target,
# kinds), each named spare_<zone>_<nn> with nn counted within its zone.
def insert_clusters(block, sites, plan, clocks, scan_enable):
    clusters = []
    counts = {}
    for zone, box, target, kinds in plan:
        index = counts.get(zone, 0)
        counts[zone] = index + 1
        name = f"spare_{zone}_{index:02d}"
        insts, net = make_cluster(block, name, kinds, clocks, scan_enable)
        place_cluster(sites, insts, target, box)
        clusters.append({"name": name, "zone": zone, "insts": insts, "net": net})
    return clusters


# Every spare and its tie net are dont_touch, so that no repair, sizing or
# buffering changes them.
def set_dont_touch(insts, nets):
    for inst in insts:
        inst.setDoNotTouch(True)
    for net in nets:
        net.setDoNotTouch(True)


# ----------------------------------------------------------------------------
# Distance bound
# ----------------------------------------------------------------------------
# Largest Manhattan distance from any row site's centre to the nearest
# cluster box (0 inside it), found along each row by a forward and a
# backward sweep over its sites. Returns the distance and the site.
def largest_distance(block, boxes):
    worst = (-1, None)
    for row in block.getRows():
        row_box = row.getBBox()
        step = row.getSpacing()
        count = row.getSiteCount()
        first = row_box.xMin() + step // 2
        y = (row_box.yMin() + row_box.yMax()) // 2
        values = [float("inf")] * count
        for x1, y1, x2, y2 in boxes:
            distance_y = max(0, y1 - y, y - y2)
            low = min(max(0, -(-(x1 - first) // step)), count - 1)
            high = max(min(count - 1, (x2 - first) // step), 0)
            for index in range(max(0, min(low, high) - 1), min(count, max(low, high) + 2)):
                x = first + index * step
                value = distance_y + max(0, x1 - x, x - x2)
                if value < values[index]:
                    values[index] = value
        for index in range(1, count):
            values[index] = min(values[index], values[index - 1] + step)
        for index in range(count - 2, -1, -1):
            values[index] = min(values[index], values[index + 1] + step)
        index = max(range(count), key=values.__getitem__)
        if values[index] > worst[0]:
            worst = (values[index], (first + index * step, y))
    distance, (x, y) = worst
    return microns(block, distance), (microns(block, x), microns(block, y))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report_lines(block, clusters, clocks, distance, site):
    scale = block.getDbUnitsPerMicron() ** 2
    kinds = {}
    zones = {}
    sinks = {}
    area = 0
    for cluster in clusters:
        zones[cluster["zone"]] = zones.get(cluster["zone"], 0) + 1
        for inst in cluster["insts"]:
            kind = inst.getName()[len(cluster["name"]) + 1:]
            master = inst.getMaster()
            kinds.setdefault(kind, [master.getName(), 0])[1] += 1
            area += master.getWidth() * master.getHeight()
            if kind in FLOP_KINDS:
                net = clocks[kind].getName()
                sinks[net] = sinks.get(net, 0) + 1

    lines = ["kind        cell                    count"]
    for kind, (master, count) in kinds.items():
        lines.append(f"{kind:11s} {master:22s} {count:6d}")
    lines.append(f"{'all':34s} {sum(count for _, count in kinds.values()):6d}")
    lines += ["", "zone        clusters"]
    for zone, count in zones.items():
        lines.append(f"{zone:11s} {count:8d}")
    lines.append(f"{'all':11s} {len(clusters):8d}")
    lines += ["",
              f"cell area added              {area / scale:8.2f} um2",
              f"largest row site distance    {distance:8.2f} um at x {site[0]:.2f} y {site[1]:.2f} "
              f"(limit {DISTANCE_LIMIT_UM:.1f} um)"]
    for net, count in sinks.items():
        lines.append(f"clock sinks added on {net:8s} {count:7d}")
    lines += ["", "cluster          zone      x1 um   y1 um   x2 um   y2 um  cells"]
    for cluster in clusters:
        x1, y1, x2, y2 = (microns(block, value) for value in bounding_box(cluster["insts"]))
        lines.append(f"{cluster['name']:16s} {cluster['zone']:8s} {x1:6.2f}  {y1:6.2f}  {x2:6.2f}  {y2:6.2f}  "
                     f"{len(cluster['insts']):5d}")
    return lines
