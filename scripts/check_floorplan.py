# ============================================================================
# check_floorplan.py : placed level against the floorplan and scan targets
# ============================================================================
# Run as: openroad -python scripts/check_floorplan.py LEVEL DATABASE [--unstitched]
import ast
import os
import re
import sys

import odb
from openroad import Design, Tech

LATTICE_UM = 0.96
ROW_GROUP_UM = 8.64
ROW_UM = 0.27
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
TAP = re.compile(r"^TAPCELL")

# ----------------------------------------------------------------------------
# Targets of the specification's floorplan
# ----------------------------------------------------------------------------
TARGETS = {
    "ref_partition": {
        "outline": (250.56, 77.76),
        "top_layer": "M6",
        "chains": 8,
        "first_chain": 0,
        "macro": "fakeram7_128x64",
        "macros": 16,
        "macro_rows": (0.00, 56.16),
        "pin_channel": 14.00,
        "utilization": (0.45, 0.65),
        "settings": ["flow/partition/floorplan.py", "flow/partition/macros.py"],
    },
    "ref_builder": {
        "outline": (288.96, 375.36),
        "top_layer": "M7",
        "chains": 4,
        "first_chain": 32,
        "partition": "ref_partition",
        "partitions": 4,
        "partition_outline": (250.56, 77.76),
        "partition_x": 19.20,
        "partition_y": 5.76,
        "partition_pitch": 84.48,
        "channel": 6.72,
        "channel_limit": 10.00,
        "west_column": 19.20,
        "east_column": 19.20,
        "north_strip": 38.40,
        "macro": "fakeregfile_128x64",
        "macros": 8,
        "settings": ["flow/top/regions.py", "flow/top/macros.py"],
    },
}

FAILURES = []


def result(passed, item, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}")
    if not passed:
        FAILURES.append(item)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# The stage scripts hold their settings as literal module constants. They are
# read without running the scripts.
def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: settings file {path} is missing")
        with open(path) as stream:
            tree = ast.parse(stream.read(), path)
        for node in tree.body:
            if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
                try:
                    settings[node.targets[0].id] = ast.literal_eval(node.value)
                except ValueError:
                    continue
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: the flow settings have no {name}")
    return settings[name]


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.tech = block.getTech()

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def um(self, value):
        return value / self.dbu

    def on_lattice(self, value):
        return value % self.to_dbu(LATTICE_UM) == 0

    def layer_number(self, name):
        return self.tech.findLayer(name).getRoutingLevel()

    def tracks(self, layer, across):
        grid = self.block.findTrackGrid(self.tech.findLayer(layer))
        if grid is None:
            return set()
        return set(grid.getGridY() if across == "y" else grid.getGridX())


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def intersects(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


# Fill is left out, so that a filled, routed database is judged like a
# placed one.
def std_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]


def bus_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------
def check_outline(level, target):
    die = level.block.getDieArea()
    core = level.block.getCoreArea()
    width, height = (level.to_dbu(value) for value in target["outline"])
    result((die.xMin(), die.yMin(), die.dx(), die.dy()) == (0, 0, width, height), "outline",
           f"die {level.um(die.dx())} x {level.um(die.dy())} um, target {target['outline'][0]} x "
           f"{target['outline'][1]}")
    # The core's far corner lies on whole sites and rows, which for the top's
    # die is off the lattice.
    site = level.block.getRows()[0].getSite() if level.block.getRows() else None
    corners = [die.xMax(), die.yMax(), core.xMin(), core.yMin()]
    whole = site is not None and core.dx() % site.getWidth() == 0 and core.dy() % site.getHeight() == 0
    result(all(level.on_lattice(value) for value in corners) and whole, "lattice:outline",
           f"die corners and core origin on the {LATTICE_UM} um lattice, core of whole sites and rows")


# Rows lie in bands that start on the lattice and hold whole groups of
# 8.64 um, on the band's row grid. Rows may be cut around macros, and a row at
# a band's edge may be left out.
def check_rows(level, bands):
    rows = list(level.block.getRows())
    if not rows:
        result(False, "rows", "the level has no rows")
        return
    heights = {row.getSite().getHeight() for row in rows}
    result(heights == {level.to_dbu(ROW_UM)}, "rows:height", f"row heights {sorted(heights)}")
    group = level.to_dbu(ROW_GROUP_UM)
    step = level.to_dbu(ROW_UM)
    result(all(level.on_lattice(band[0]) and level.on_lattice(band[1]) and (band[3] - band[1]) % group == 0
               for band in bands), "lattice:row_bands",
           "bands " + ", ".join(f"y {level.um(band[1]):.2f} to {level.um(band[3]):.2f}" for band in bands))
    stray = []
    for row in rows:
        box = box_of(row.getBBox())
        if not any(band[0] <= box[0] and box[2] <= band[2] and band[1] <= box[1] and box[3] <= band[3]
                   and (box[1] - band[1]) % step == 0 for band in bands):
            stray.append(f"{row.getName()} at y {level.um(box[1]):.3f}")
    result(not stray, "lattice:rows", f"{len(rows)} rows; outside the bands or off their grid "
                                      f"{len(stray)} {' '.join(stray[:3])}")


def check_placement(level):
    unplaced = [inst.getName() for inst in level.block.getInsts() if not inst.isPlaced()]
    result(not unplaced, "placed", f"{len(unplaced)} instances unplaced {' '.join(unplaced[:3])}")


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box_of(box)))
    return shapes


def edge_of(level, box):
    die = level.block.getDieArea()
    if box[0] == die.xMin():
        return "west"
    if box[2] == die.xMax():
        return "east"
    if box[1] == die.yMin():
        return "south"
    if box[3] == die.yMax():
        return "north"
    return "inside"


# Every signal port has one shape, at the die edge, on a layer of the edge's
# direction, centred on a track of that layer. Returns name -> (edge, layer,
# position along the edge).
def check_pins(level, side_layers, end_layers):
    pins = {}
    problems = []
    tracks = {}
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if len(shapes) != 1:
            problems.append(f"{bterm.getName()} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        edge = edge_of(level, box)
        allowed = side_layers if edge in ("west", "east") else end_layers
        if layer not in allowed:
            problems.append(f"{bterm.getName()} on {layer} at the {edge} edge")
        across = "y" if edge in ("west", "east") else "x"
        centre = (box[1] + box[3]) // 2 if across == "y" else (box[0] + box[2]) // 2
        if (layer, across) not in tracks:
            tracks[(layer, across)] = level.tracks(layer, across)
        if centre not in tracks[(layer, across)]:
            problems.append(f"{bterm.getName()} off the {layer} tracks")
        pins[bterm.getName()] = (edge, layer, centre)
    result(not problems, "pins:layers_tracks", "; ".join(problems[:5]) or f"{len(pins)} pins")
    return pins


def check_side(pins, edge, groups):
    wanted = [name for group in groups for name in group]
    wrong = [name for name in wanted if name not in pins or pins[name][0] != edge]
    extra = [name for name, (side, _, _) in pins.items() if side == edge and name not in set(wanted)]
    result(not wrong and not extra, f"pins:{edge}_side",
           f"{len(wanted)} ports; misplaced {' '.join(wrong[:4])}; foreign {' '.join(extra[:4])}")


def check_order(pins, names, item):
    positions = [pins[name][2] for name in names if name in pins]
    ordered = len(positions) == len(names) and all(a < b for a, b in zip(positions, positions[1:]))
    result(ordered, item, f"{len(names)} ports from {names[0]} to {names[-1]}")


def check_layers(level, limit):
    top = level.layer_number(limit)
    problems = []
    for net in level.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            step = decoder.next()
            while step != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} wire on {layer.getName()}")
                    break
                step = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} special wire on {layer.getName()}")
                    break
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, _ in pin_shapes(bterm):
            if level.layer_number(layer) > top:
                problems.append(f"pin {bterm.getName()} on {layer}")
    setting = os.environ.get("TOP_LAYER")
    result(setting == limit, "layers:setting", f"flow TOP_LAYER {setting}, target {limit}")
    result(not problems, "layers:signals", "; ".join(problems[:5]) or f"no signal shape above {limit}")


# A chain hop goes from a net to the next scan input or scan output, through
# any repeaters that repair added.
def next_stops(net):
    stops = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                stops.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                stops.append(("flop", inst))
            elif inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                stops.append(("block", f"{inst.getName()}/{iterm.getMTerm().getName()}"))
            elif REPEATER.match(master):
                outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
                pending.extend(outputs)
    return stops


def check_chains(level, target, unstitched):
    block = level.block
    flops = [inst for inst in std_cells(block) if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    result(not plain, "scan:flops", f"{len(flops)} flops, without scan {len(plain)} {' '.join(plain[:3])}")
    stitched = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
                and inst.findITerm("SI").getNet() is not None]
    if unstitched:
        result(not stitched, "scan:unstitched", f"{len(stitched)} flops stitched in an unstitched database")
        return
    on_chain = {}
    problems = []
    for index in range(target["first_chain"], target["first_chain"] + target["chains"]):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        net = port.getNet()
        length = 0
        while True:
            stops = next_stops(net)
            flops_here = [stop for kind, stop in stops if kind == "flop"]
            ends = [stop for kind, stop in stops if kind == "port" and stop.startswith("scan_out")]
            if len(flops_here) + len(ends) != 1:
                problems.append(f"chain {index} forks or breaks after {length} flops")
                break
            if ends:
                if ends[0] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {ends[0]}")
                break
            flop = flops_here[0]
            if flop.getName() in on_chain:
                problems.append(f"{flop.getName()} on chains {on_chain[flop.getName()]} and {index}")
                break
            on_chain[flop.getName()] = index
            length += 1
            net = flop.findITerm("QN").getNet()
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    result(not problems and not missing, "scan:chains",
           f"{target['chains']} chains from scan_in[{target['first_chain']}], {len(on_chain)} flops on them; "
           + "; ".join(problems[:3]) + (f"; off every chain {len(missing)} {' '.join(missing[:3])}" if missing else ""))


def utilization_share(cell_area, available):
    return cell_area / available if available else float("inf")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def check_partition(level, target, settings, unstitched):
    block = level.block
    check_outline(level, target)
    result((setting(settings, "WIDTH_UM"), setting(settings, "HEIGHT_UM")) == target["outline"],
           "settings:outline", f"flow outline {setting(settings, 'WIDTH_UM')} x {setting(settings, 'HEIGHT_UM')}")
    check_rows(level, [box_of(block.getCoreArea())])
    check_placement(level)

    # Bank macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    names = {inst.getMaster().getName() for inst in macros}
    result(len(macros) == target["macros"] and names == {target["macro"]}, "macros:count",
           f"{len(macros)} macros of {' '.join(sorted(names))}")
    first_x = setting(settings, "FIRST_BANK_X")
    pitch = setting(settings, "BANK_PITCH")
    channel = setting(settings, "PIN_CHANNEL")
    rows_y = tuple(setting(settings, "ROW_Y"))
    per_row = setting(settings, "BANKS_PER_ROW")
    result(rows_y == target["macro_rows"] and channel == target["pin_channel"], "settings:banks",
           f"macro rows {rows_y}, pin channel {channel} um")
    # The north macro row is flush with the north edge at 56.16 um, which lies
    # on whole rows and M4 tracks (the flow's ROW_TRACK_UM grid) but not on
    # the lattice, so only x is held to the lattice.
    row_track = level.to_dbu(setting(settings, "ROW_TRACK_UM"))
    problems = []
    for inst in macros:
        match = re.search(r"u_bank(\d+)/u_tile(\d)\b", inst.getName())
        box = box_of(inst.getBBox())
        if not level.on_lattice(box[0]) or box[1] % row_track:
            problems.append(f"{inst.getName()} off the lattice")
        if not match:
            problems.append(f"{inst.getName()} is no bank tile")
            continue
        bank, tile = int(match.group(1)), int(match.group(2))
        x = level.to_dbu(first_x + pitch * (bank % per_row))
        if tile == 1:
            x += inst.getMaster().getWidth() + level.to_dbu(channel)
        y = level.to_dbu(rows_y[bank // per_row])
        orient = "MY" if tile == 0 else "R0"
        if (box[0], box[1]) != (x, y) or inst.getOrient() != orient:
            problems.append(f"{inst.getName()} at {level.um(box[0])} {level.um(box[1])} {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} not fixed")
    result(not problems, "macros:place_orientation", "; ".join(problems[:4]) or "16 tiles, pins face their channel")
    bottoms = sorted({inst.getBBox().yMin() for inst in macros})
    tops = sorted({inst.getBBox().yMax() for inst in macros})
    result(bool(macros) and bottoms[0] == 0 and tops[-1] == block.getDieArea().yMax(), "macros:flush",
           "macro rows flush with the south and north edges")

    # Keep-outs: halos and the macros' backs
    halo_x = level.to_dbu(setting(settings, "HALO_X"))
    halo_y = level.to_dbu(setting(settings, "HALO_Y"))
    keepouts = [grow(box_of(inst.getBBox()), halo_x, halo_y) for inst in macros]
    inside = [inst.getName() for inst in std_cells(block)
              if any(intersects(box_of(inst.getBBox()), keepout) for keepout in keepouts)]
    result(not inside, "keepouts:halos", f"{len(inside)} cells inside macro halos {' '.join(inside[:3])}")
    # Each macro's back carries a soft blockage of the flow's depth. Repair may
    # still put buffers there, so the cells found on the backs are counted only.
    depth = level.to_dbu(setting(settings, "BACK_KEEPOUT"))
    soft = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    bare = []
    for inst in macros:
        box = box_of(inst.getBBox())
        back = (box[0] - depth, box[1], box[0], box[3]) if inst.getOrient() == "MY" else \
            (box[2], box[1], box[2] + depth, box[3])
        back = (max(back[0], 0), back[1], back[2], back[3])
        if not any(area[0] <= back[0] and area[1] <= back[1] and area[2] >= back[2] and area[3] >= back[3]
                   for area in soft):
            bare.append(inst.getName())
    logic = [inst.getName() for inst in std_cells(block)
             if not REPEATER.match(inst.getMaster().getName()) and not TAP.match(inst.getMaster().getName())
             and any(intersects(box_of(inst.getBBox()), box) for box in soft)]
    result(not bare, "keepouts:backs", f"{len(macros) - len(bare)} of {len(macros)} macro backs under soft "
                                       f"blockages; {len(logic)} logic cells placed on them")

    # Utilization of cells and macros over the core
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    share = utilization_share(area, core.dx() * core.dy())
    low, high = target["utilization"]
    result(low <= share <= high, "utilization", f"{share * 100:.1f}% of the core, target {low * 100:.0f} to "
                                               f"{high * 100:.0f}%")

    # Pins
    pins = check_pins(level, ("M4", "M6"), ("M5",))
    lanes = sum(1 for name in pins if name.startswith("out_data["))
    west = [[f"in_data[{bit}]" for bit in range(256)], [f"in_die[{bit}]" for bit in range(3)],
            [f"in_row[{bit}]" for bit in range(5)], ["in_last", "in_valid", "cfg_trim"]]
    east = [[f"out_data[{bit}]" for bit in range(lanes)], ["out_valid"]]
    south = [["clk", "rst_n", "scan_en"], [f"scan_in[{bit}]" for bit in range(8)],
             [f"scan_out[{bit}]" for bit in range(8)]]
    check_side(pins, "west", west)
    check_side(pins, "east", east)
    check_side(pins, "south", south)
    check_order(pins, west[0], "pins:west_order")
    check_order(pins, east[0], "pins:east_order")

    check_layers(level, target["top_layer"])
    check_chains(level, target, unstitched)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top(level, target, settings, unstitched):
    block = level.block
    check_outline(level, target)
    result(tuple(setting(settings, "DIE")) == target["outline"], "settings:outline",
           f"flow die {setting(settings, 'DIE')}")
    bands = setting(settings, "ROW_BANDS")
    check_rows(level, [tuple(level.to_dbu(value) for value in band) for band in bands.values()])
    check_placement(level)

    # Partitions
    die = block.getDieArea()
    partitions = {}
    others = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == target["partition"]:
            match = re.match(r"^u_partition(\d)$", inst.getName())
            if match:
                partitions[int(match.group(1))] = inst
            else:
                others.append(inst.getName())
    result(sorted(partitions) == list(range(target["partitions"])) and not others, "partitions:count",
           f"partitions {sorted(partitions)}")
    plan = (setting(settings, "PARTITION_X"), setting(settings, "PARTITION_Y"),
            setting(settings, "PARTITION_PITCH"), tuple(setting(settings, "PARTITION_SIZE")))
    result(plan == (target["partition_x"], target["partition_y"], target["partition_pitch"],
                    target["partition_outline"]), "settings:partitions", f"flow x, y, pitch, size {plan}")
    problems = []
    width, height = (level.to_dbu(value) for value in target["partition_outline"])
    for index, inst in sorted(partitions.items()):
        box = box_of(inst.getBBox())
        x = level.to_dbu(target["partition_x"])
        y = level.to_dbu(target["partition_y"] + target["partition_pitch"] * index)
        if box != (x, y, x + width, y + height):
            problems.append(f"u_partition{index} at {[level.um(value) for value in box]}")
        if inst.getOrient() != "R0":
            problems.append(f"u_partition{index} is {inst.getOrient()}")
        if not all(level.on_lattice(value) for value in box):
            problems.append(f"u_partition{index} off the lattice")
    result(not problems, "partitions:place_orientation", "; ".join(problems[:4]) or "4 partitions, R0, on the lattice")

    if len(partitions) == target["partitions"]:
        boxes = [box_of(partitions[index].getBBox()) for index in range(target["partitions"])]
        channels = [boxes[index + 1][1] - boxes[index][3] for index in range(len(boxes) - 1)]
        west = boxes[0][0] - die.xMin()
        east = die.xMax() - boxes[0][2]
        north = die.yMax() - boxes[-1][3]
        result(all(channel == level.to_dbu(target["channel"]) for channel in channels)
               and level.to_dbu(target["channel"]) <= level.to_dbu(target["channel_limit"]), "channels:width",
               f"channels {[level.um(value) for value in channels]} um, limit {target['channel_limit']}")
        result((west, east, north) == tuple(level.to_dbu(target[key]) for key in
                                            ("west_column", "east_column", "north_strip")),
               "regions:size", f"west column {level.um(west)}, east column {level.um(east)}, "
                               f"north strip {level.um(north)} um")

        # Channels hold no cell, and each has its hard blockage.
        channel_boxes = [(boxes[index][0], boxes[index][3], boxes[index][2], boxes[index + 1][1])
                         for index in range(len(boxes) - 1)]
        hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
        result(all(any(blocked[0] <= box[0] and blocked[1] <= box[1] and blocked[2] >= box[2]
                       and blocked[3] >= box[3] for blocked in hard) for box in channel_boxes),
               "keepouts:channel_blockages", f"{len(hard)} hard blockages over {len(channel_boxes)} channels")
        inside = [inst.getName() for inst in std_cells(block)
                  if any(intersects(box_of(inst.getBBox()), box) for box in channel_boxes)]
        result(not inside, "keepouts:channels_empty", f"{len(inside)} cells in channels {' '.join(inside[:3])}")

    # Histogram macros
    regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == target["macro"]]
    strip_y = die.yMax() - level.to_dbu(target["north_strip"])
    problems = []
    for inst in regfiles:
        box = box_of(inst.getBBox())
        match = re.search(setting(settings, "REGFILE_PATTERN"), inst.getName())
        if box[1] < strip_y or box[3] > die.yMax():
            problems.append(f"{inst.getName()} outside the north strip")
        if not (level.on_lattice(box[0]) and level.on_lattice(box[1])):
            problems.append(f"{inst.getName()} off the lattice")
        if not match:
            problems.append(f"{inst.getName()} is no histogram macro")
            continue
        copy, index = int(match.group(1)), int(match.group(2))
        x = level.to_dbu(setting(settings, "FIRST_PAIR_X") + setting(settings, "PAIR_PITCH") * index
                         + setting(settings, "PAIR_OFFSET") * copy)
        orient = "MY" if copy == 0 else "R0"
        if (box[0], box[1]) != (x, level.to_dbu(setting(settings, "REGFILE_Y"))) or inst.getOrient() != orient:
            problems.append(f"{inst.getName()} at {level.um(box[0])} {level.um(box[1])} {inst.getOrient()}")
    result(len(regfiles) == target["macros"] and not problems, "macros:place_orientation",
           "; ".join(problems[:4]) or f"{len(regfiles)} macros in pairs facing their pin channels")

    # Keep-outs around every macro
    halos = {target["partition"]: level.to_dbu(setting(settings, "PARTITION_HALO")),
             target["macro"]: level.to_dbu(setting(settings, "REGFILE_HALO"))}
    keepouts = [grow(box_of(inst.getBBox()), halos[inst.getMaster().getName()], halos[inst.getMaster().getName()])
                for inst in block.getInsts() if inst.getMaster().getName() in halos]
    inside = [inst.getName() for inst in std_cells(block)
              if any(intersects(box_of(inst.getBBox()), keepout) for keepout in keepouts)]
    result(not inside, "keepouts:halos", f"{len(inside)} cells inside macro halos {' '.join(inside[:3])}")
    no_halo = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getHalo() is None]
    result(not no_halo, "keepouts:halo_set", f"macros without a halo {' '.join(no_halo[:3])}")

    # Utilization of each region
    limit = setting(settings, "UTILIZATION_LIMIT")
    regions = setting(settings, "REGIONS")
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    for name, box in regions.items():
        region = tuple(level.to_dbu(value) for value in box)
        available = 0
        for row in rows:
            width = min(region[2], row[2]) - max(region[0], row[0])
            height = min(region[3], row[3]) - max(region[1], row[1])
            available += width * height if width > 0 and height > 0 else 0
        area = 0
        for inst in std_cells(block):
            cell = box_of(inst.getBBox())
            x, y = (cell[0] + cell[2]) // 2, (cell[1] + cell[3]) // 2
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        share = utilization_share(area, available)
        result(share <= limit, f"utilization:{name.replace(' ', '_')}",
               f"{share * 100:.1f}% of {available / level.dbu ** 2:.0f} um2 of rows, limit {limit * 100:.0f}%")

    # Pins
    pins = check_pins(level, ("M4", "M6"), ("M5", "M7"))
    data = sum(1 for name in pins if name.startswith("fs_data["))
    side = sum(1 for name in pins if name.startswith("fs_side["))
    slots = sum(1 for name in pins if name.startswith("det_data["))
    chains = sum(1 for name in pins if name.startswith("scan_in["))
    west = [[f"fs_data[{bit}]" for bit in range(data)], [f"fs_side[{bit}]" for bit in range(side)], ["fs_valid"]]
    east = [[f"det_data[{bit}]" for bit in range(slots)], ["det_valid"]]
    north = [[name for name in pins if name.startswith("s_axi_")]]
    south = [["clk", "rst_n", "axi_phase", "scan_en"], [f"scan_in[{bit}]" for bit in range(chains)],
             [f"scan_out[{bit}]" for bit in range(chains)]]
    check_side(pins, "west", west)
    check_side(pins, "east", east)
    check_side(pins, "north", north)
    check_side(pins, "south", south)
    check_order(pins, west[0] + west[1] + west[2], "pins:west_order")
    check_order(pins, east[0] + east[1], "pins:east_order")

    # Each quarter's pixels and each partition's slots face its partition pins.
    if len(partitions) == target["partitions"]:
        problems = []
        for port_bus, pin_bus, count in (("fs_data", "in_data", data), ("det_data", "out_data", slots)):
            share = count // target["partitions"]
            for index, inst in sorted(partitions.items()):
                for bit in range(share):
                    port = f"{port_bus}[{share * index + bit}]"
                    iterm = inst.findITerm(f"{pin_bus}[{bit}]")
                    if iterm is None or port not in pins:
                        problems.append(f"{port} or u_partition{index}/{pin_bus}[{bit}] is missing")
                        continue
                    box = iterm.getBBox()
                    if pins[port][2] != (box.yMin() + box.yMax()) // 2:
                        problems.append(f"{port} does not face u_partition{index}/{pin_bus}[{bit}]")
        result(not problems, "pins:facing_partitions", "; ".join(problems[:4])
               or "fs_data and det_data at the height of their partition pins")

    check_layers(level, target["top_layer"])
    check_chains(level, target, unstitched)
    if not unstitched and len(partitions) == target["partitions"]:
        problems = []
        for index, inst in sorted(partitions.items()):
            for bit in range(8):
                port = f"scan_in[{8 * index + bit}]"
                reached = [stop for _, stop in next_stops(block.findBTerm(port).getNet())] if block.findBTerm(port) else []
                if f"u_partition{index}/scan_in[{bit}]" not in reached:
                    problems.append(f"{port} does not reach u_partition{index}")
                output = inst.findITerm(f"scan_out[{bit}]")
                ends = [stop for kind, stop in next_stops(output.getNet()) if kind == "port"] if output else []
                if ends != [f"scan_out[{8 * index + bit}]"]:
                    problems.append(f"u_partition{index}/scan_out[{bit}] reaches {ends}")
        result(not problems, "scan:partition_chains", "; ".join(problems[:4])
               or "32 partition chains between their top ports")


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    unstitched = "--unstitched" in sys.argv[1:]
    if len(arguments) != 2 or arguments[0] not in TARGETS:
        raise SystemExit(f"usage: check_floorplan.py {{{'|'.join(TARGETS)}}} DATABASE [--unstitched]")
    name, database = arguments
    if not os.path.isfile(database):
        raise SystemExit(f"check_floorplan: no database {database}")
    target = TARGETS[name]
    settings = read_settings(target["settings"])

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None or block.getName() != name:
        raise SystemExit(f"check_floorplan: {database} holds no {name}")
    level = Level(block)

    if name == "ref_partition":
        check_partition(level, target, settings, unstitched)
    else:
        check_top(level, target, settings, unstitched)

    if FAILURES:
        print(f"FLOORPLAN FAIL {name}: {len(FAILURES)} items failed: {' '.join(FAILURES)}")
        sys.exit(1)
    print(f"FLOORPLAN PASS {name}")


if __name__ == "__main__":
    main()
