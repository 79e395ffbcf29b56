# ============================================================================
# pins.py : top pins on the die edges, facing the partition pins
# ============================================================================
import odb

from odb_tools import dbu

SIDE_LAYERS = ("M4", "M6")
END_LAYERS  = ("M5", "M7")
LENGTH      = {"M4": 0.192, "M5": 0.192, "M6": 0.256, "M7": 0.256}
SIDE_STEP   = 0.48
END_STEP    = 0.96
NORTH_STEP  = 0.48
EDGE_MARGIN = 1.92


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def width_of(block, name):
    return sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(name + "["))


TRACKS = {}


def tracks(block, layer, across):
    if (layer, across) not in TRACKS:
        grid = block.findTrackGrid(block.getTech().findLayer(layer))
        if grid is None:
            raise SystemExit(f"pins: no tracks on {layer}")
        TRACKS[(layer, across)] = sorted(grid.getGridY() if across == "y" else grid.getGridX())
    return TRACKS[(layer, across)]


def nearest(values, target):
    low, high = 0, len(values) - 1
    while low < high:
        middle = (low + high) // 2
        if values[middle] < target:
            low = middle + 1
        else:
            high = middle
    candidates = [values[index] for index in (low - 1, low) if 0 <= index < len(values)]
    return min(candidates, key=lambda value: abs(value - target))


def add_pin(block, name, layer, edge, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"pins: no port {name}")
    tech_layer = block.getTech().findLayer(layer)
    half = tech_layer.getWidth() // 2
    length = dbu(block, LENGTH[layer])
    die = block.getDieArea()
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    elif edge == "east":
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    else:
        box = (position - half, die.yMax() - length, position + half, die.yMax())
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, tech_layer, *box)
    pin.setPlacementStatus("FIRM")


# Centre and layer of a partition pin, in top coordinates.
def partition_pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise SystemExit(f"pins: {inst.getName()} has no pin {name}")
    boxes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
    if len(boxes) != 1:
        raise SystemExit(f"pins: {inst.getName()}/{name} has {len(boxes)} shapes, expected one")
    return boxes[0].getTechLayer().getName(), iterm.getBBox()


# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# A port that feeds or takes a partition pin lies at the height of that pin
# and on its layer, so the register between them sits on a straight line.
# The ports that follow continue north of the last one on alternate layers.
def place_facing(block, pairs, edge):
    used = set()
    lines = []
    for name, (layer, rect) in pairs:
        position = (rect.yMin() + rect.yMax()) // 2
        if nearest(tracks(block, layer, "y"), position) != position:
            raise SystemExit(f"pins: {name} faces a partition pin off the top's {layer} tracks")
        used.add((layer, position))
        add_pin(block, name, layer, edge, position)
    return used


def place_following(block, names, edge, start, used):
    target = start
    for index, name in enumerate(names):
        layer = SIDE_LAYERS[index % 2]
        target += dbu(block, SIDE_STEP)
        position = nearest(tracks(block, layer, "y"), target)
        if (layer, position) in used:
            raise SystemExit(f"pins: {name} has no free {layer} track")
        used.add((layer, position))
        add_pin(block, name, layer, edge, position)
    return target


def place_west(block, partitions):
    quarter = width_of(block, "fs_data") // len(partitions)
    pairs = []
    for index, inst in sorted(partitions.items()):
        for bit in range(quarter):
            pairs.append((f"fs_data[{quarter * index + bit}]", partition_pin(inst, f"in_data[{bit}]")))
    used = place_facing(block, pairs, "west")
    start = max(position for _, position in used)
    following = bus("fs_side", width_of(block, "fs_side")) + ["fs_valid"]
    place_following(block, following, "west", start, used)
    return [name for name, _ in pairs] + following


def place_east(block, partitions):
    slots = width_of(block, "det_data") // len(partitions)
    pairs = []
    for index, inst in sorted(partitions.items()):
        for bit in range(slots):
            pairs.append((f"det_data[{slots * index + bit}]", partition_pin(inst, f"out_data[{bit}]")))
    used = place_facing(block, pairs, "east")
    start = max(position for _, position in used)
    place_following(block, ["det_valid"], "east", start, used)
    return [name for name, _ in pairs] + ["det_valid"]


# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------
def place_run(block, names, edge, first, step):
    for index, name in enumerate(names):
        layer = END_LAYERS[index % 2]
        position = nearest(tracks(block, layer, "x"), first + index * dbu(block, step))
        add_pin(block, name, layer, edge, position)


def axi_ports(block):
    names = ["s_axi_aresetn",
             "s_axi_awvalid", "s_axi_awready", *bus("s_axi_awaddr", 13),
             "s_axi_wvalid", "s_axi_wready", *bus("s_axi_wdata", 32), *bus("s_axi_wstrb", 4),
             "s_axi_bvalid", "s_axi_bready", *bus("s_axi_bresp", 2),
             "s_axi_arvalid", "s_axi_arready", *bus("s_axi_araddr", 13),
             "s_axi_rvalid", "s_axi_rready", *bus("s_axi_rdata", 32), *bus("s_axi_rresp", 2)]
    declared = {bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("s_axi_")}
    if set(names) != declared:
        raise SystemExit(f"pins: AXI4-Lite ports differ from the interface: {sorted(declared ^ set(names))[:8]}")
    return names


# The AXI4-Lite ports are centred over the histogram macros. The clock,
# reset, phase and scan enable inputs lie at the south-west corner, below the
# west column, and the scan inputs follow below the partitions' own scan
# inputs. The scan outputs lie at the south-east corner, below the
# partitions' scan outputs.
def place_north(block):
    names = axi_ports(block)
    die = block.getDieArea()
    first = (die.xMin() + die.xMax()) // 2 - (len(names) - 1) * dbu(block, NORTH_STEP) // 2
    place_run(block, names, "north", first, NORTH_STEP)
    return names


def place_south(block):
    chains = width_of(block, "scan_in")
    west = ["scan_en", "rst_n", "clk", "axi_phase"] + bus("scan_in", chains)
    east = bus("scan_out", chains)
    die = block.getDieArea()
    margin = dbu(block, EDGE_MARGIN)
    place_run(block, west, "south", die.xMin() + margin, END_STEP)
    place_run(block, east, "south", die.xMax() - margin - (len(east) - 1) * dbu(block, END_STEP), END_STEP)
    return west + east


def place_pins(block, partitions):
    sides = {"west": place_west(block, partitions), "east": place_east(block, partitions),
             "north": place_north(block), "south": place_south(block)}
    placed = {name for names in sides.values() for name in names}
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getName() not in placed and not bterm.getSigType() in ("POWER", "GROUND")]
    if missing:
        raise SystemExit(f"pins: ports without a place: {' '.join(missing[:10])}")
    lines = []
    for edge, names in sides.items():
        layers = SIDE_LAYERS if edge in ("west", "east") else END_LAYERS
        lines.append(f"pins {edge:5s} {len(names):5d} on {' and '.join(layers)}, "
                     f"from {names[0]} to {names[-1]}")
    return lines
