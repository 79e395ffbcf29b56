# ============================================================================
# scan_stitch.py : scan chains by location after global placement
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan
from odb_tools import load, start, tcl

design = start()
block = load(design, "4_1_global")

# Spare flops are dont_touch, which bars any change to their pins. The flag
# is lifted while the chains are stitched and set again after.
spare_flops = [inst for inst in block.getInsts()
               if inst.getName().startswith("spare_") and scan.SCAN_FLOP.match(inst.getMaster().getName())]
for inst in spare_flops:
    inst.setDoNotTouch(False)
records = scan.stitch_chains(block, int(os.environ["CHAINS"]), int(os.environ["FIRST_CHAIN"]))
for inst in spare_flops:
    inst.setDoNotTouch(True)
for line in scan.write_chains(records, os.environ["RESULTS"], os.environ["REPORTS"]):
    print(line)

tcl(design, "save_stage 4_2_scan")
