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

records = scan.stitch_chains(block, int(os.environ["CHAINS"]), int(os.environ["FIRST_CHAIN"]))
for line in scan.write_chains(records, os.environ["RESULTS"], os.environ["REPORTS"]):
    print(line)

tcl(design, "save_stage 4_2_scan")
