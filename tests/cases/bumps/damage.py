# ============================================================================
# damage.py : routed top with one bump's straps cut away
# ============================================================================
# Run as: openroad -python tests/cases/bumps/damage.py GOOD.odb BAD.odb
# The VDD straps on M9 under the first VDD bump's pad are removed, so
# flow/top/bumps.py must stop on that bump.
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "flow", "top"))

import odb
from openroad import Design, Tech

import bumps

good, bad = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(good)
block = design.getBlock()

sites, _, _ = bumps.bumps(block)
x, y = sites["VDD"][0]
half = int(round(bumps.PAD / 2 * block.getDbUnitsPerMicron()))

removed = 0
for wire in block.findNet("VDD").getSWires():
    for box in list(wire.getWires()):
        if box.isVia() or box.getTechLayer().getName() != bumps.LAYER:
            continue
        if box.xMax() > x - half and box.xMin() < x + half:
            odb.dbSBox.destroy(box)
            removed += 1
if removed == 0:
    raise SystemExit("damage: no VDD strap under the first VDD bump")

odb.write_db(block.getDataBase(), bad)
print(f"damage: removed {removed} VDD straps on {bumps.LAYER} around x = {x / block.getDbUnitsPerMicron():.3f} um")
