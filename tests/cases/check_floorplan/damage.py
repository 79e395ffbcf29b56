# ============================================================================
# damage.py : a placed level made to miss its floorplan targets
# ============================================================================
# Run as: openroad -python damage.py LEVEL GOOD.odb BAD.odb
# Each change breaks one target. LEVEL.failures lists the check items that
# must then fail.
import sys

import odb
from openroad import Design, Tech

level, good, bad = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(good)
block = design.getBlock()
layers = block.getTech()
dbu = block.getDbUnitsPerMicron()


def move(inst, dx, dy, orient=None):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if orient:
        inst.setOrient(orient)
    x, y = inst.getLocation()
    inst.setLocation(x + int(dx * dbu), y + int(dy * dbu))
    inst.setPlacementStatus(status)


def repin(name, layer, box):
    bterm = block.findBTerm(name)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layers.findLayer(layer), *box)
    pin.setPlacementStatus("FIRM")


def first_flop(x_range, y_range):
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().getName().startswith("SDFH") and x_range[0] <= box.xMin() / dbu < x_range[1] \
                and y_range[0] <= box.yMin() / dbu < y_range[1]:
            return inst
    raise SystemExit(f"damage: no flop in {x_range} {y_range}")


die = block.getDieArea()
if level == "ref_partition":
    # A bank macro half a lattice step off, and one turned to face its back
    move(block.findInst("u_bank5/u_tile1.u_macro"), 0.48, 0)
    move(block.findInst("u_bank2/u_tile0.u_macro"), 0, 0, "R0")

    # A flop pulled into a macro's halo
    macro = block.findInst("u_bank0/u_tile0.u_macro").getBBox()
    flop = first_flop((0, 250), (30, 50))
    flop.setLocation(macro.xMax() + int(0.27 * dbu), macro.yMin() + int(5.4 * dbu))

    # A pixel pin moved to the east edge, an output pin raised to M7
    repin("in_data[7]", "M4", (die.xMax() - 192, 40012 - 12, die.xMax(), 40012 + 12))
    slot = next(iter(block.findBTerm("out_data[3]").getBPins())).getBBox()
    repin("out_data[3]", "M7", (slot.xMin(), slot.yMin(), slot.xMax(), slot.yMax()))
else:
    # Partition 2 half a lattice step east, a histogram macro turned round
    move(block.findInst("u_partition2"), 0.48, 0)
    regfile = next(inst for inst in block.getInsts()
                   if "u_copy0_macro1" in inst.getName() and inst.getMaster().isBlock())
    move(regfile, 0, 0, "R0")

    # A flop pulled into the channel above partition 0
    first_flop((0, 19.2), (0, 336.96)).setLocation(int(100.0 * dbu), int(85.0 * dbu))

    # A pixel pin moved to the north edge, a detector pin raised to M8
    repin("fs_data[300]", "M5", (10012 - 12, die.yMax() - 192, 10012 + 12, die.yMax()))
    slot = next(iter(block.findBTerm("det_data[5]").getBPins())).getBBox()
    repin("det_data[5]", "M8", (slot.xMin(), slot.yMin() - 20, slot.xMax(), slot.yMax() + 20))

# A scan chain cut in the middle
chained = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
           and inst.findITerm("SI").getNet() is not None]
chained[len(chained) // 2].findITerm("SI").disconnect()

design.writeDb(bad)
print(f"damage: wrote {bad}")
