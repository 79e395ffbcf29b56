# ============================================================================
# scan_swap.py : DFFHQN flops swapped for their SDFH scan twins
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan
from odb_tools import load, report, start, tcl

design = start()
block = load(design, "2_1_floorplan")

swapped = scan.swap_flops(block)

core = block.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
report("scan_swap.txt", [f"scan flops swapped {swapped}",
                         f"utilization {used / (core.dx() * core.dy()) * 100:.1f}% after the swap "
                         "(cells, taps and macros over core)"])

tcl(design, "save_stage 2_floorplan")
