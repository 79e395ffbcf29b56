# ============================================================================
# pins.py : partition pins on the edges, on the routing tracks
# ============================================================================
import odb

from odb_tools import dbu

# Track patterns of the platform (offset, pitch in um) in the pins' direction.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTH  = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
LENGTH = {"M4": 0.192, "M5": 0.192, "M6": 0.256}

SOUTH_WEST_ZONE = (1.92, 21.12)
SOUTH_EAST_ZONE = (220.80, 248.64)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def width_of(block, name):
    return sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(name + "["))


def snap(block, layer, target):
    offset, pitch = (dbu(block, value) for value in TRACKS[layer])
    return offset + int(round((target - offset) / pitch)) * pitch


def add_pin(block, name, layer, edge, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"pins: no port {name}")
    tech_layer = block.getTech().findLayer(layer)
    half = dbu(block, WIDTH[layer]) // 2
    length = dbu(block, LENGTH[layer])
    die = block.getDieArea()
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    elif edge == "east":
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    else:
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, tech_layer, *box)
    pin.setPlacementStatus("FIRM")


# Pins are spread evenly along a side edge in the given order, south to north,
# on M4 and M6 in turn, each on the nearest track of its layer.
def place_side(block, names, edge):
    die = block.getDieArea()
    pitch = die.dy() / len(names)
    used = set()
    for index, name in enumerate(names):
        layer = "M4" if index % 2 == 0 else "M6"
        position = snap(block, layer, die.yMin() + (index + 0.5) * pitch)
        if (layer, position) in used:
            raise SystemExit(f"pins: {name} has no free {layer} track")
        used.add((layer, position))
        add_pin(block, name, layer, edge, position)


def place_south(block, names, zone):
    start, end = (dbu(block, value) for value in zone)
    pitch = (end - start) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        add_pin(block, name, "M5", "south", snap(block, "M5", start + index * pitch))


def place_pins(block):
    lanes_bits = width_of(block, "out_data")
    west = (bus("in_data", 256) + bus("in_die", 3) + bus("in_row", 5)
            + ["in_last", "in_valid", "cfg_trim"])
    east = bus("out_data", lanes_bits) + ["out_valid"]
    south_west = ["clk", "rst_n", "scan_en"] + bus("scan_in", 8)
    south_east = bus("scan_out", 8)

    place_side(block, west, "west")
    place_side(block, east, "east")
    place_south(block, south_west, SOUTH_WEST_ZONE)
    place_south(block, south_east, SOUTH_EAST_ZONE)

    placed = set(west + east + south_west + south_east)
    missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
    if missing:
        raise SystemExit(f"pins: ports without a place: {' '.join(missing[:10])}")
    return [f"pins west {len(west)} (M4, M6), east {len(east)} (M4, M6), "
            f"south {len(south_west) + len(south_east)} (M5)"]
