# ============================================================================
# handoff_check_pins.py : block pin order against the specification
# ============================================================================
# Run as: python3 scripts/handoff_check_pins.py PIN_ORDER [--abstract LEF]
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_lef import LefError, name_key, read_macro

# ----------------------------------------------------------------------------
# Rules of the specification (floorplan and port tables)
# ----------------------------------------------------------------------------
PIXEL_BITS = 8
SLOT_BITS = 26
EDGES = {
    "west": re.compile(r"fs_(data|side)\[\d+\]|fs_valid"),
    "east": re.compile(r"det_data\[\d+\]|det_valid"),
    "north": re.compile(r"s_axi_\w+(\[\d+\])?"),
    "south": re.compile(r"clk|rst_n|axi_phase|scan_en|scan_(in|out)\[\d+\]"),
}
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}
TOLERANCE_UM = 0.0015

FAILURES = []


def fail(item, text):
    FAILURES.append(item)
    print(f"FAIL {item}: {text}")


def read_pins(path):
    pins = {}
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if header is None:
                header = words
                if header != ["port", "direction", "edge", "order", "layer", "x_um", "y_um"]:
                    raise ValueError(f"{path}:{number}: unknown columns {' '.join(words)}")
                continue
            if len(words) != len(header):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, direction, edge, order, layer, x, y = words
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            try:
                pins[name] = {"direction": direction, "edge": edge, "order": int(order), "layer": layer,
                              "x": float(x), "y": float(y), "line": number}
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if header is None or not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def bit(name):
    return int(name[name.index("[") + 1:-1])


# Groups must follow each other along the edge: every pin of one group lies
# before every pin of the next.
def in_sequence(edge, groups):
    for (first_name, first), (second_name, second) in zip(groups, groups[1:]):
        if not first or not second:
            continue
        if max(first) >= min(second):
            fail(f"{edge} order", f"{second_name} does not follow {first_name} "
                                  f"(order {min(second)} against {max(first)})")
            return False
    return True


def check_bus(pins, base, width_unit):
    bits = sorted(bit(name) for name in pins if name.startswith(base + "["))
    if bits != list(range(len(bits))):
        fail(base, f"bits are not numbered 0 to {len(bits) - 1}")
        return 0
    if len(bits) % width_unit:
        fail(base, f"{len(bits)} bits are not whole {width_unit}-bit groups")
        return 0
    return len(bits) // width_unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("--abstract")
    arguments = parser.parse_args()
    try:
        pins = read_pins(arguments.pins)
        macro = read_macro(arguments.abstract) if arguments.abstract else None
    except (ValueError, LefError, OSError) as error:
        print(f"FAIL read: {error}")
        print("HANDOFF PINS FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Agreement with the abstract
    # ------------------------------------------------------------------------
    if macro is not None:
        signal = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
        missing = sorted(set(signal) - set(pins), key=name_key)
        extra = sorted(set(pins) - set(signal), key=name_key)
        if missing:
            fail("abstract", f"{len(missing)} abstract pins not listed, first {', '.join(missing[:5])}")
        if extra:
            fail("abstract", f"{len(extra)} pins not in the abstract, first {', '.join(extra[:5])}")
        differ = []
        for name in sorted(set(signal) & set(pins), key=name_key):
            pin = pins[name]
            shapes = signal[name].shapes
            if len(shapes) != 1:
                differ.append(f"{name} has {len(shapes)} shapes in the abstract")
                continue
            layer, (x1, y1, x2, y2) = shapes[0]
            if (layer != pin["layer"] or abs((x1 + x2) / 2 - pin["x"]) > TOLERANCE_UM
                    or abs((y1 + y2) / 2 - pin["y"]) > TOLERANCE_UM
                    or pin["direction"].upper() != signal[name].direction):
                differ.append(f"{name} {pin['layer']} ({pin['x']}, {pin['y']}) against {layer} "
                              f"({(x1 + x2) / 2:g}, {(y1 + y2) / 2:g})")
        if differ:
            fail("abstract", f"{len(differ)} pins differ, first {'; '.join(differ[:3])}")

    # ------------------------------------------------------------------------
    # Edges and order numbers
    # ------------------------------------------------------------------------
    by_edge = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["edge"] not in EDGES:
            fail("edge", f"{name} lies on an unknown edge {pin['edge']}")
            continue
        if not EDGES[pin["edge"]].fullmatch(name):
            owner = [edge for edge, pattern in EDGES.items() if pattern.fullmatch(name)]
            fail("edge", f"{name} lies on the {pin['edge']} edge, the specification puts it on "
                         f"{owner[0] if owner else 'no edge'}")
        by_edge[pin["edge"]].append(name)
    for edge, names in by_edge.items():
        axis = ALONG[edge]
        names.sort(key=lambda name: pins[name]["order"])
        if [pins[name]["order"] for name in names] != list(range(1, len(names) + 1)):
            fail(f"{edge} order", "order numbers are not 1 to the pin count")
        for before, after in zip(names, names[1:]):
            if pins[after][axis] < pins[before][axis] or (
                    pins[after][axis] == pins[before][axis] and pins[after]["layer"] == pins[before]["layer"]):
                fail(f"{edge} order", f"{after} (order {pins[after]['order']}) is not past {before} "
                                      f"along the edge")
                break

    # ------------------------------------------------------------------------
    # Frame store, west edge
    # ------------------------------------------------------------------------
    # Pixel 0 at the south end, pixel i in bits 8i+7:8i, then the sideband
    # and fs_valid. The bit order inside a pixel and inside the sideband is
    # not specified.
    order = {name: pins[name]["order"] for name in by_edge["west"]}
    pixels = check_bus(pins, "fs_data", PIXEL_BITS)
    if not pixels:
        fail("fs_data", "no frame-store pixels")
    groups = [(f"pixel {pixel}", [order[f"fs_data[{pixel * PIXEL_BITS + index}]"] for index in range(PIXEL_BITS)
                                  if f"fs_data[{pixel * PIXEL_BITS + index}]" in order])
              for pixel in range(pixels)]
    groups.append(("fs_side", [order[name] for name in order if name.startswith("fs_side[")]))
    groups.append(("fs_valid", [order[name] for name in order if name == "fs_valid"]))
    if not groups[-2][1] or not groups[-1][1]:
        fail("west order", "the sideband or fs_valid is missing")
    if in_sequence("west", groups) and pixels:
        print(f"west: pixels 0 to {pixels - 1} from the south end, then fs_side "
              f"({len(groups[-2][1])} bits) and fs_valid")

    # ------------------------------------------------------------------------
    # Detector, east edge
    # ------------------------------------------------------------------------
    order = {name: pins[name]["order"] for name in by_edge["east"]}
    slots = check_bus(pins, "det_data", SLOT_BITS)
    groups = [(f"slot {slot}", [order[f"det_data[{slot * SLOT_BITS + index}]"] for index in range(SLOT_BITS)
                                if f"det_data[{slot * SLOT_BITS + index}]" in order])
              for slot in range(slots)]
    if in_sequence("east", groups) and slots:
        print(f"east: slots 0 to {slots - 1} from the south end")

    counts = ", ".join(f"{edge} {len(names)}" for edge, names in by_edge.items())
    print(f"pin order: {len(pins)} pins ({counts})")
    if FAILURES:
        print(f"HANDOFF PINS FAIL: {len(FAILURES)} items")
        return 1
    print("HANDOFF PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
