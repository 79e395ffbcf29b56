# ============================================================================
# layout_views.py : abstract and pin order of the routed top
# ============================================================================
# Run as: openroad -python flow/handoff/layout_views.py DATABASE LEVEL OUTPUT_DIR
import sys

from openroad import Design, Tech

# The Tech object must outlive the session, or OpenROAD crashes on the next
# Tcl command.
SESSION = {}


def tcl(design, command):
    status = design.evalTclString(f"set ::handoff_status [catch {{{command}}} ::handoff_result]")
    result = design.evalTclString("set ::handoff_result")
    if status != "0":
        raise SystemExit(f"layout_views: FAIL {command.split()[0]}: {result}")
    return result


# Edge of a pin shape: the die edge that it touches
def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: layout_views.py DATABASE LEVEL OUTPUT_DIR")
    database, level, output = sys.argv[1:]

    SESSION["tech"] = Tech()
    design = Design(SESSION["tech"])
    tcl(design, f"read_db {database}")
    block = design.getBlock()
    if block is None or block.getName() != level:
        raise SystemExit(f"layout_views: FAIL {database} holds no block {level}")

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    tcl(design, f"write_abstract_lef -bloat_occupied_layers {output}/{level}.lef")

    # ------------------------------------------------------------------------
    # Pin order
    # ------------------------------------------------------------------------
    die = block.getDieArea()
    micron = block.getDbUnitsPerMicron()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"layout_views: FAIL {bterm.getName()} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            raise SystemExit(f"layout_views: FAIL {bterm.getName()} touches no die edge")
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, bterm.getName(), box.getTechLayer().getName(), x, y, bterm.getIoType()))

    # Order counts from the south end of the west and east edges and from
    # the west end of the north and south edges.
    edges = ("west", "east", "north", "south")
    rows.sort(key=lambda row: (edges.index(row[0]), row[1], row[2]))
    with open(f"{output}/{level}.pins", "w") as stream:
        stream.write(f"# {level} pin order from {database}, positions in um from the die origin\n")
        stream.write(f"{'port':<24} {'direction':<9} {'edge':<6} {'order':>5} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        order = dict.fromkeys(edges, 0)
        for edge, _, name, layer, x, y, direction in rows:
            order[edge] += 1
            stream.write(f"{name:<24} {direction.lower():<9} {edge:<6} {order[edge]:>5} {layer:<5} "
                         f"{x / micron:>9.3f} {y / micron:>9.3f}\n")
    counts = ", ".join(f"{edge} {order[edge]}" for edge in edges)
    print(f"layout_views: {level}.lef and {level}.pins, {len(rows)} signal pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
