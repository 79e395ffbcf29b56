# ============================================================================
# damage.py : a placed level made to miss its floorplan targets
# ============================================================================
# Run as: openroad -python damage.py LEVEL GOOD.odb BAD.odb
# Each change breaks one target. LEVEL.failures lists the check items that
# must then fail.
import os
import re
import shutil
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
        if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_") \
                and x_range[0] <= box.xMin() / dbu < x_range[1] and y_range[0] <= box.yMin() / dbu < y_range[1]:
            return inst
    raise SystemExit(f"damage: no flop in {x_range} {y_range}")


# Spares and their tie nets are dont_touch, which OpenDB enforces on every
# connection. The flag is lifted for the change and set again after it.
def untouched(objects, change):
    kept = [item.isDoNotTouch() for item in objects]
    for item in objects:
        item.setDoNotTouch(False)
    change()
    for item, flag in zip(objects, kept):
        item.setDoNotTouch(flag)


def spare_clusters():
    clusters = {}
    for inst in block.getInsts():
        match = re.match(r"^(spare_[a-z]+_\d{2})_([a-z0-9_]+)$", inst.getName())
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = inst
    if len(clusters) < 10:
        raise SystemExit(f"damage: {len(clusters)} spare clusters, 10 needed")
    return [clusters[name] for name in sorted(clusters)]


def gated_net():
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG") and not inst.getName().startswith("u_clock_divider"):
            return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    raise SystemExit("damage: no clock gate")


def reconnect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    untouched([inst, net] + ([old] if old else []), lambda: (iterm.disconnect(), iterm.connect(net)))


def break_spares():
    clusters = spare_clusters()

    # A cell carried 30 um off its cluster along its zone, a gate retyped to RVT
    inst = clusters[0]["xor2"]
    offset = (30.0, 0) if level == "ref_partition" else (0, 30.0 if inst.getBBox().yMin() < die.yMax() // 2 else -30.0)
    untouched([inst], lambda: move(inst, *offset))
    inst = clusters[1]["nand2"]
    master = block.getDataBase().findMaster("NAND2x1_ASAP7_75t_R")
    untouched([inst], lambda: inst.swapMaster(master))

    # A spare flop clocked behind a clock gate, another enabled from its tie-low
    reconnect(clusters[2]["flop"], "CLK", gated_net())
    tie = clusters[3]["tielo"].findITerm("L").getNet()
    reconnect(clusters[3]["flop"], "SE", tie)

    # An input left open, an output given a load
    inst = clusters[4]["aoi22"]
    tie = inst.findITerm("B2").getNet()
    untouched([inst, tie], lambda: inst.findITerm("B2").disconnect())
    driver = clusters[5]["buf2"]
    load = clusters[5]["inv2"]
    net = odb.dbNet_create(block, "spare_damage_load")
    reconnect(driver, "Y", net)
    reconnect(load, "A", net)

    # A spare left movable, one without dont_touch, one removed
    clusters[6]["or2"].setPlacementStatus("PLACED")
    clusters[7]["nor2"].setDoNotTouch(False)
    inst = clusters[8]["and2"]
    inst.setDoNotTouch(False)
    untouched([inst.findITerm("A").getNet()], lambda: odb.dbInst_destroy(inst))

    # A spare flop taken off its chain
    flop = clusters[9]["flop"]
    net = flop.findITerm("SI").getNet()
    untouched([flop, net], lambda: flop.findITerm("SI").disconnect())


def break_revision():
    pairs = {}
    for inst in block.getInsts():
        match = re.search(r"revision\\?\[(\d+)\\?\]", inst.getName())
        if match and re.match(r"u_axi[/.]", inst.getName()) and re.match(r"TIE(HI|LO)x1_", inst.getMaster().getName()):
            pairs.setdefault(int(match.group(1)), []).append(inst)
    if sorted(pairs) != list(range(8)) or any(len(pair) != 2 for pair in pairs.values()):
        raise SystemExit(f"damage: revision pairs {sorted(pairs)}")

    # One cell of bit 5 four sites further off, bit 0 moved over to its tie-low
    inst = max(pairs[5], key=lambda inst: inst.getBBox().xMin())
    untouched([inst], lambda: move(inst, 0.216, 0))
    high, low = sorted(pairs[0], key=lambda inst: inst.getMaster().getName())
    high_output, low_output = (next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
                               for inst in (high, low))
    net = high_output.getNet()
    old = low_output.getNet()
    untouched([high, low, net] + ([old] if old else []),
              lambda: (high_output.disconnect(), low_output.disconnect(), low_output.connect(net)))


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

    # A flop pulled into the channel above partition 0, far from every spare cluster
    first_flop((0, 19.2), (0, 336.96)).setLocation(int(100.0 * dbu), int(85.0 * dbu))

    # A pixel pin moved to the north edge, a detector pin raised to M8
    repin("fs_data[300]", "M5", (10012 - 12, die.yMax() - 192, 10012 + 12, die.yMax()))
    slot = next(iter(block.findBTerm("det_data[5]").getBPins())).getBBox()
    repin("det_data[5]", "M8", (slot.xMin(), slot.yMin() - 20, slot.xMax(), slot.yMax() + 20))

    break_revision()

break_spares()

# A scan chain cut in the middle
chained = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
           and not inst.getName().startswith("spare_") and inst.findITerm("SI").getNet() is not None]
chained[len(chained) // 2].findITerm("SI").disconnect()

# The copy keeps the level's chain records.
shutil.copy(os.path.join(os.path.dirname(os.path.abspath(good)), "scan_chains.json"),
            os.path.join(os.path.dirname(os.path.abspath(bad)), "scan_chains.json"))
design.writeDb(bad)
print(f"damage: wrote {bad}")
