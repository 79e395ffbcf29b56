# ============================================================================
# handoff_check_abstract.py : block abstract against its layout database
# ============================================================================
# Run as: openroad -python scripts/handoff_check_abstract.py DATABASE ABSTRACT
#     DATABASE is an .odb, or a .def read with the LEF files given after it.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_lef import LefError, name_key, read_macro
from openroad import Design, Tech

FAILURES = []
SESSION = {}


def fail(item, text):
    FAILURES.append(item)
    print(f"FAIL {item}: {text}")


def load(database, lefs):
    SESSION["tech"] = Tech()
    for lef in lefs:
        SESSION["tech"].readLef(lef)
    design = Design(SESSION["tech"])
    if database.endswith(".odb"):
        design.readDb(database)
    else:
        design.readDef(database)
    return design.getBlock()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: handoff_check_abstract.py DATABASE ABSTRACT [LEF ...]")
    database, abstract = sys.argv[1:3]
    block = load(database, sys.argv[3:])
    if block is None:
        print(f"HANDOFF ABSTRACT FAIL: {database} holds no block")
        return 1
    try:
        macro = read_macro(abstract)
    except (LefError, OSError) as error:
        print(f"FAIL read: {error}")
        print("HANDOFF ABSTRACT FAIL")
        return 1

    micron = block.getDbUnitsPerMicron()

    def to_dbu(value):
        return int(round(value * micron))

    # ------------------------------------------------------------------------
    # Name and size
    # ------------------------------------------------------------------------
    if macro.name != block.getName():
        fail("name", f"the abstract is MACRO {macro.name}, the database holds {block.getName()}")
    die = block.getDieArea()
    size = (to_dbu(macro.size[0]), to_dbu(macro.size[1]))
    if size != (die.dx(), die.dy()):
        fail("size", f"SIZE {macro.size[0]} BY {macro.size[1]} against a die of "
                     f"{die.dx() / micron} x {die.dy() / micron} um")
    if macro.origin != (0.0, 0.0):
        fail("origin", f"ORIGIN {macro.origin[0]} {macro.origin[1]}")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    missing = sorted(set(bterms) - set(macro.pins), key=name_key)
    extra = sorted(set(macro.pins) - set(bterms), key=name_key)
    if missing:
        fail("pins", f"{len(missing)} ports missing from the abstract, first {', '.join(missing[:5])}")
    if extra:
        fail("pins", f"{len(extra)} pins not in the database, first {', '.join(extra[:5])}")

    # Shapes are compared in database units from the die's lower left corner.
    moved, turned, lost = [], [], []
    for name in sorted(set(bterms) & set(macro.pins), key=name_key):
        bterm = bterms[name]
        pin = macro.pins[name]
        direction = bterm.getIoType()
        if pin.direction != direction:
            turned.append(f"{name} {pin.direction} for {direction}")
        power = bterm.getSigType() in ("POWER", "GROUND")
        if power != (pin.use in ("POWER", "GROUND")):
            turned.append(f"{name} USE {pin.use} for {bterm.getSigType()}")
        drawn = {(layer, tuple(to_dbu(value) for value in rect)) for layer, rect in pin.shapes}
        placed = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                placed.add((box.getTechLayer().getName(),
                            (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                             box.xMax() - die.xMin(), box.yMax() - die.yMin())))
        if not drawn:
            lost.append(name)
        elif power:
            # Supply pins may carry the grid's straps beside the placed pins.
            if not placed <= drawn:
                moved.append(f"{name} lacks {len(placed - drawn)} placed shapes")
        elif drawn != placed:
            layer, rect = sorted(drawn - placed or drawn)[0]
            where = " ".join(f"{value / micron:g}" for value in rect)
            moved.append(f"{name} {layer} {where}")
    if turned:
        fail("directions", f"{len(turned)} pins differ, first {', '.join(turned[:5])}")
    if lost:
        fail("shapes", f"{len(lost)} pins have no shape, first {', '.join(lost[:5])}")
    if moved:
        fail("shapes", f"{len(moved)} pins differ from the database, first {'; '.join(moved[:5])}")

    signal = sum(1 for bterm in bterms.values() if bterm.getSigType() not in ("POWER", "GROUND"))
    print(f"abstract {macro.name}: {macro.size[0]:g} x {macro.size[1]:g} um, {len(macro.pins)} pins "
          f"({signal} signal in the database), obstructions on {', '.join(sorted(macro.obstructions)) or 'no layer'}")
    if FAILURES:
        print(f"HANDOFF ABSTRACT FAIL: {len(FAILURES)} items")
        return 1
    print("HANDOFF ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
