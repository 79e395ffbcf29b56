# ============================================================================
# check_floorplan.py : placed level against the floorplan and scan targets
# ============================================================================
# Run as: openroad -python scripts/check_floorplan.py LEVEL DATABASE [--unstitched]
import ast
import json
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
        "spare_clusters": {"west": 4, "band": 16, "lane": 6, "channel": 8},
        "aclk_spare_range": (0, 0),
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
        "spare_clusters": {"west": 14, "east": 14, "north": 23},
        "aclk_spare_range": (2, None),
        "aclk_zone": "north",
        "aclk_gate": "u_clock_divider/u_icg",
        "revision_owner": "u_axi",
        "revision_bits": 8,
        "revision": 0x03,
    },
}

# ----------------------------------------------------------------------------
# Spare cell kinds
# ----------------------------------------------------------------------------
# Each kind's master and the inputs that its cluster's tie-low holds. The
# flops' SI, SE and CLK are judged with the chains and clocks.
SPARE_KINDS = {
    "inv2":      ("INVx2_ASAP7_75t_L",   ("A",)),
    "inv4":      ("INVx4_ASAP7_75t_L",   ("A",)),
    "buf2":      ("BUFx2_ASAP7_75t_L",   ("A",)),
    "buf4":      ("BUFx4_ASAP7_75t_L",   ("A",)),
    "nand2":     ("NAND2x1_ASAP7_75t_L", ("A", "B")),
    "nor2":      ("NOR2x1_ASAP7_75t_L",  ("A", "B")),
    "and2":      ("AND2x2_ASAP7_75t_L",  ("A", "B")),
    "or2":       ("OR2x2_ASAP7_75t_L",   ("A", "B")),
    "aoi22":     ("AOI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2")),
    "oai22":     ("OAI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2")),
    "xor2":      ("XOR2x1_ASAP7_75t_L",  ("A", "B")),
    "flop":      ("SDFHx1_ASAP7_75t_L",  ("D",)),
    "tiehi":     ("TIEHIx1_ASAP7_75t_L", ()),
    "tielo":     ("TIELOx1_ASAP7_75t_L", ()),
    "aclk_flop": ("SDFHx1_ASAP7_75t_L",  ("D",)),
}
CLUSTER_KINDS = [kind for kind in SPARE_KINDS if kind != "aclk_flop"]
SPARE_FLOPS   = ("flop", "aclk_flop")
SPARE_NAME    = re.compile(r"^(spare_([a-z]+)_(\d{2}))_([a-z0-9_]+)$")
CLOCK_GATE    = re.compile(r"^ICG")
TIE_CELL      = re.compile(r"^TIE(HI|LO)x1_")

# The register distance is taken to a cluster's box, which would hide a spare
# at the far end of a spread cluster. Width plus height of the box is held to
# half the distance limit.
SPARE_DISTANCE_UM = 20.0
CLUSTER_SPAN_UM   = 10.0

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
    def __init__(self, block, chain_records):
        self.block = block
        self.chain_records = chain_records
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
        return {}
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
    return on_chain


def utilization_share(cell_area, available):
    return cell_area / available if available else float("inf")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_cells(block):
    return [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]


def find_clusters(block):
    clusters = {}
    strays = []
    for inst in spare_cells(block):
        match = SPARE_NAME.match(inst.getName())
        if not match or match.group(4) not in SPARE_KINDS:
            strays.append(inst.getName())
            continue
        cluster = clusters.setdefault(match.group(1), {"zone": match.group(2), "cells": {}})
        cluster["cells"][match.group(4)] = inst
    return clusters, strays


def cluster_box(cluster):
    boxes = [box_of(inst.getBBox()) for inst in cluster["cells"].values()]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def centre_of(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance_to(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


def loads_of(net):
    if net is None:
        return []
    return [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
            if iterm.isInputSignal()] + [f"port {bterm.getName()}" for bterm in net.getBTerms()]


# A clock or enable pin is followed back through repeaters to a port or to the
# first cell that is none. Returns (kind, name, inversions).
def source_of(net):
    inversions = 0
    for _ in range(256):
        if net is None:
            return "open", None, inversions
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return "port", ports[0], inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "open", net.getName(), inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            return "gate", inst.getName(), inversions
        if not REPEATER.match(master):
            return "cell", inst.getName(), inversions
        if master.startswith("INV"):
            inversions += 1
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return "open", None, inversions


def read_chain_records(path):
    if not os.path.isfile(path):
        return None, f"no chain records {path}"
    try:
        with open(path) as stream:
            records = json.load(stream)
        return {flop: record["chain"] for record in records for flop in record["flops"]}, None
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"unreadable chain records {path} ({error})"


def check_spares(level, target, on_chain, unstitched):
    block = level.block
    clusters, strays = find_clusters(block)
    spares = spare_cells(block)
    flops = [(kind, inst) for _, cluster in sorted(clusters.items())
             for kind, inst in sorted(cluster["cells"].items()) if kind in SPARE_FLOPS]

    def judge(passed, item, detail):
        result(bool(clusters) and passed, item, detail if clusters else "no spare clusters in the level")

    # Cluster contents
    problems = [f"{name} is no spare name" for name in strays]
    for name, cluster in sorted(clusters.items()):
        wanted = set(CLUSTER_KINDS)
        if cluster["zone"] == target.get("aclk_zone") and "aclk_flop" in cluster["cells"]:
            wanted.add("aclk_flop")
        missing = sorted(wanted - set(cluster["cells"]))
        extra = sorted(set(cluster["cells"]) - wanted)
        if missing or extra:
            problems.append(f"{name} lacks {' '.join(missing) or 'nothing'}, "
                            f"holds also {' '.join(extra) or 'nothing'}")
    judge(not problems, "spares:contents",
          f"{len(clusters)} clusters, {len(spares)} spare cells" + "".join(f"; {text}" for text in problems[:4]))

    # Counts by kind and zone
    counts = {kind: sum(1 for cluster in clusters.values() if kind in cluster["cells"]) for kind in SPARE_KINDS}
    minimum, maximum = target["aclk_spare_range"]
    aclk_spares = minimum <= counts["aclk_flop"] and (maximum is None or counts["aclk_flop"] <= maximum)
    cells = len(std_cells(block))
    judge(all(counts[kind] == len(clusters) for kind in CLUSTER_KINDS) and aclk_spares, "spares:kinds",
          " ".join(f"{kind} {count}" for kind, count in counts.items())
          + f" (aclk_flop {minimum} to {'any' if maximum is None else maximum}); "
          + f"{len(spares)} of {cells} cells are spares ({100 * len(spares) / max(cells, 1):.2f}%)")
    zones = {}
    for cluster in clusters.values():
        zones[cluster["zone"]] = zones.get(cluster["zone"], 0) + 1
    judge(zones == target["spare_clusters"], "spares:clusters",
          f"clusters by zone {zones}, target {target['spare_clusters']}")

    # Masters, placement and dont_touch
    wrong = [f"{inst.getName()} is {inst.getMaster().getName()}" for cluster in clusters.values()
             for kind, inst in cluster["cells"].items() if inst.getMaster().getName() != SPARE_KINDS[kind][0]]
    judge(not wrong, "spares:masters", "; ".join(wrong[:4]) or f"{len(spares)} spares, each of its kind's LVT cell")
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares
             if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    judge(not loose, "spares:fixed", "; ".join(loose[:4]) or f"{len(spares)} spares placed and fixed")
    touchable = [inst.getName() for inst in spares if not inst.isDoNotTouch()]
    for name in sorted(clusters):
        for suffix in ("tie_low", "tie_high"):
            net = block.findNet(f"{name}_{suffix}")
            if net is not None and not net.isDoNotTouch():
                touchable.append(net.getName())
    judge(not touchable, "spares:dont_touch", f"spares and tie nets without dont_touch {len(touchable)}"
                                              + "".join(f" {name}" for name in touchable[:3]))

    # Ties and open outputs
    problems = []
    for name, cluster in sorted(clusters.items()):
        net = block.findNet(f"{name}_tie_low")
        tielo = cluster["cells"].get("tielo")
        if net is None or tielo is None or tielo.findITerm("L").getNet() != net:
            problems.append(f"{name}_tie_low is missing or not driven by {name}_tielo")
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        tied = {f"{inst.getName()}/{pin}" for kind, inst in cluster["cells"].items() for pin in SPARE_KINDS[kind][1]}
        loads = set(loads_of(net))
        if len(drivers) != 1 or loads != tied:
            problems.append(f"{net.getName()} has {len(drivers)} drivers, untied "
                            f"{' '.join(sorted(tied - loads)) or 'none'}, "
                            f"foreign {' '.join(sorted(loads - tied)) or 'none'}")
    judge(not problems, "spares:ties",
          "; ".join(problems[:4]) or f"every tied input of {len(clusters)} clusters on its own tie-low net")
    problems = []
    for _, cluster in sorted(clusters.items()):
        for kind, inst in sorted(cluster["cells"].items()):
            if kind in SPARE_FLOPS or kind == "tielo":
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and loads_of(iterm.getNet()):
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives "
                                    f"{' '.join(loads_of(iterm.getNet())[:2])}")
    judge(not problems, "spares:outputs", "; ".join(problems[:4]) or "every spare gate and tie-high output open")

    # Cluster size and register distance
    boxes = {name: cluster_box(cluster) for name, cluster in clusters.items()}
    spans = {name: box[2] - box[0] + box[3] - box[1] for name, box in boxes.items()}
    wide = [f"{name} {level.um(box[2] - box[0]):.2f} x {level.um(box[3] - box[1]):.2f} um"
            for name, box in sorted(boxes.items()) if spans[name] > level.to_dbu(CLUSTER_SPAN_UM)]
    judge(not wide, "spares:compact",
          f"largest cluster width plus height {level.um(max(spans.values(), default=0)):.2f} um, limit "
          f"{CLUSTER_SPAN_UM}" + "".join(f"; {text}" for text in wide[:3]))
    registers = [inst for inst in std_cells(block) if SCAN_FLOP.match(inst.getMaster().getName())
                 and not inst.getName().startswith("spare_")]
    worst, worst_register, worst_cluster = -1, None, None
    for inst in registers:
        point = centre_of(inst)
        nearest = min(boxes, key=lambda name: distance_to(point, boxes[name]), default=None)
        distance = distance_to(point, boxes[nearest]) if nearest else float("inf")
        if distance > worst:
            worst, worst_register, worst_cluster = distance, inst.getName(), nearest
    judge(bool(registers) and level.um(worst) <= SPARE_DISTANCE_UM, "spares:distance",
          f"largest {level.um(worst):.2f} um, from {worst_register} to {worst_cluster}, over {len(registers)} "
          f"registers, limit {SPARE_DISTANCE_UM}")

    # Spare flop clocks and scan enable
    gate = target.get("aclk_gate")
    problems = []
    for kind, inst in flops:
        wanted = ("gate", gate) if kind == "aclk_flop" else ("port", "clk")
        source, name, inversions = source_of(inst.findITerm("CLK").getNet())
        if (source, name) != wanted or inversions % 2:
            problems.append(f"{inst.getName()} clocked from {source} {name} through {inversions} inverters")
    clocked = sum(1 for kind, _ in flops if kind == "flop")
    judge(bool(flops) and not problems, "spares:clocks", "; ".join(problems[:4]) or
          f"{clocked} spare flops on ungated clk" + (f", {len(flops) - clocked} on aclk from {gate}" if gate else ""))
    problems = []
    for kind, inst in flops:
        source, name, inversions = source_of(inst.findITerm("SE").getNet())
        if (source, name) != ("port", "scan_en") or inversions % 2:
            problems.append(f"{inst.getName()} enabled from {source} {name} through {inversions} inverters")
    judge(bool(flops) and not problems, "spares:scan_enable",
          "; ".join(problems[:4]) or f"{len(flops)} spare flops on scan_en")

    # Spare flops on the chains
    if unstitched:
        stitched = [inst.getName() for _, inst in flops if inst.findITerm("SI").getNet() is not None]
        judge(bool(flops) and not stitched, "spares:chains",
              f"{len(stitched)} spare flops stitched before the chains are")
        return
    records, error = read_chain_records(level.chain_records)
    problems = [error] if error else []
    per_chain = {}
    for kind, inst in flops:
        chain = on_chain.get(inst.getName())
        if chain is None or len(next_stops(inst.findITerm("QN").getNet())) != 1:
            problems.append(f"{inst.getName()} is not on a chain from SI to QN")
            continue
        if records is not None and records.get(inst.getName()) != chain - target["first_chain"]:
            problems.append(f"{inst.getName()} on chain {chain}, in the records on {records.get(inst.getName())}")
        per_chain[chain] = per_chain.get(chain, 0) + 1
    chains = range(target["first_chain"], target["first_chain"] + target["chains"])
    judge(bool(flops) and not problems, "spares:chains",
          "spare flops by chain " + " ".join(f"{index}:{per_chain.get(index, 0)}" for index in chains)
          + "".join(f"; {text}" for text in problems[:4]))


def spare_area(block, region=None):
    area = 0
    for inst in spare_cells(block):
        x, y = centre_of(inst)
        if region is None or (region[0] <= x < region[2] and region[1] <= y < region[3]):
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return area


# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# Each revision bit has its own tie-high and tie-low cell in one wrapper
# instance under the AXI4-Lite slave. Only one of the two drives the bit.
def check_revision(level, target):
    block = level.block
    pairs = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not TIE_CELL.match(inst.getMaster().getName()) or not re.match(target["revision_owner"] + r"[/.]", name):
            continue
        match = re.search(r"revision\\?\[(\d+)\\?\]", name)
        if not match:
            continue
        role = "high" if inst.getMaster().getName().startswith("TIEHI") else "low"
        pairs.setdefault(int(match.group(1)), {}).setdefault(role, []).append(inst)

    # Cells, placement and dont_touch
    bits = target["revision_bits"]
    problems = []
    for bit in range(bits if pairs else 0):
        pair = pairs.get(bit, {})
        if len(pair.get("high", [])) != 1 or len(pair.get("low", [])) != 1:
            problems.append(f"bit {bit} has {len(pair.get('high', []))} tie-high and {len(pair.get('low', []))} "
                            f"tie-low cells")
            continue
        for inst in (pair["high"][0], pair["low"][0]):
            if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                problems.append(f"{inst.getName()} {inst.getPlacementStatus()}")
            if not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} without dont_touch")
    extra = sorted(bit for bit in pairs if not 0 <= bit < bits)
    problems += [f"bit {bit} is beyond bit {bits - 1}" for bit in extra]
    result(bool(pairs) and not problems, "revision:cells", f"{len(pairs)} pairs of tie cells found under "
           f"{target['revision_owner']}, {bits} expected" + "".join(f"; {text}" for text in problems[:4]))
    complete = {bit: (pair["high"][0], pair["low"][0]) for bit, pair in pairs.items()
                if 0 <= bit < bits and len(pair.get("high", [])) == 1 and len(pair.get("low", [])) == 1}

    # Side by side in one row
    problems = []
    for bit, (high, low) in sorted(complete.items()):
        site = high.getMaster().getSite()
        a, b = sorted((box_of(high.getBBox()), box_of(low.getBBox())))
        gap = b[0] - a[2]
        if a[1] != b[1] or not 0 <= gap <= (site.getWidth() if site else 0):
            problems.append(f"bit {bit} cells at {level.um(a[0]):.3f} {level.um(a[1]):.3f} and "
                            f"{level.um(b[0]):.3f} {level.um(b[1]):.3f}")
    result(len(complete) == bits and not problems, "revision:side_by_side", "; ".join(problems[:4]) or
           f"{len(complete)} of {bits} pairs complete, each in one row, at most one site apart")

    # Wiring and the value read from the layout
    problems = []
    value = 0
    for bit, (high, low) in sorted(complete.items()):
        used = []
        for inst in (high, low):
            output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
            net = output.getNet()
            if net is not None and not net.isDoNotTouch():
                problems.append(f"{net.getName()} without dont_touch")
            if loads_of(net):
                used.append(inst)
        if len(used) != 1:
            problems.append(f"bit {bit} driven by {len(used)} of its cells")
            continue
        value |= (used[0] is high) << bit
    shown = " ".join(f"{bit}:{(value >> bit) & 1}" for bit in sorted(complete))
    result(len(complete) == bits and not problems, "revision:wiring", "; ".join(problems[:4]) or
           f"{len(complete)} of {bits} pairs complete, each bit on exactly one cell of its pair; bits {shown}")
    result(len(complete) == bits and not problems and value == target["revision"], "revision:value",
           f"revision read from the layout 0x{value:02X}, expected 0x{target['revision']:02X}")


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

    # Utilization of cells and macros over the core, fill left out
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    share = utilization_share(area, core.dx() * core.dy())
    spares = utilization_share(spare_area(block), core.dx() * core.dy())
    low, high = target["utilization"]
    result(low <= share <= high, "utilization", f"{share * 100:.1f}% of the core with {spares * 100:.2f}% in "
                                               f"spare cells, target {low * 100:.0f} to {high * 100:.0f}%")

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
    on_chain = check_chains(level, target, unstitched)
    check_spares(level, target, on_chain, unstitched)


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
        spares = utilization_share(spare_area(block, region), available)
        result(share <= limit, f"utilization:{name.replace(' ', '_')}",
               f"{share * 100:.1f}% of {available / level.dbu ** 2:.0f} um2 of rows with {spares * 100:.2f}% in "
               f"spare cells, limit {limit * 100:.0f}%")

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
    on_chain = check_chains(level, target, unstitched)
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

    check_spares(level, target, on_chain, unstitched)
    check_revision(level, target)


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
    level = Level(block, os.path.join(os.path.dirname(os.path.abspath(database)), "scan_chains.json"))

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
