# ============================================================================
# floorplan.py : partition outline, banks, pins, taps and scan flops
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import macros
import pins
from odb_tools import ROW_UM, dbu, report, start, tcl

WIDTH_UM  = 250.56
HEIGHT_UM = 77.76
SITE      = "asap7sc7p5t"

design = start()
level = os.environ["LEVEL"]
results = os.environ["RESULTS"]

tcl(design, f"read_verilog {results}/1_synth.v")
tcl(design, f"link_design {level}")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
# The core is the whole outline, so that every row is whole and the macro
# rows lie flush with the south and north edges.
tcl(design, f"initialize_floorplan -site {SITE} "
            f"-die_area {{0 0 {WIDTH_UM} {HEIGHT_UM}}} -core_area {{0 0 {WIDTH_UM} {HEIGHT_UM}}}")
tcl(design, f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
tcl(design, "apply_settings")

rows = list(block.getRows())
row_count = int(round(HEIGHT_UM / ROW_UM))
site_count = int(round(WIDTH_UM / (rows[0].getSite().getWidth() / block.getDbUnitsPerMicron())))
if len(rows) != row_count or any(row.getSiteCount() != site_count for row in rows):
    raise SystemExit(f"floorplan: {len(rows)} rows, expected {row_count} of {site_count} sites")

# The outermost rails lie on the outline, where no via to the straps fits, so
# the south and north rows stay empty.
for row in rows:
    if row.getBBox().yMin() == 0 or row.getBBox().yMax() == block.getDieArea().yMax():
        odb.dbRow_destroy(row)

# ----------------------------------------------------------------------------
# Banks and keep-outs
# ----------------------------------------------------------------------------
banks, bank_lines = macros.place_banks(block)
blockages = macros.add_back_blockages(block, banks)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut around the macros by their halos. The bank channels keep rows
# of 12 um, each with a tap at both ends.
tap = os.environ["TAP_CELL"]
tcl(design, f"tapcell -distance 25 -tapcell_master {tap} -endcap_master {tap} "
            f"-halo_width_x {macros.HALO_X} -halo_width_y {macros.HALO_Y}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
pin_lines = pins.place_pins(block)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
core = block.getCoreArea()
core_area = core.dx() * core.dy()
cell_area = 0
macro_area = 0
taps = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        taps += master.getName().startswith("TAPCELL")
scale = block.getDbUnitsPerMicron() ** 2
report("floorplan.txt", bank_lines + pin_lines + [
    f"outline {WIDTH_UM} x {HEIGHT_UM} um, {len(rows)} rows before cutting, {len(list(block.getRows()))} after",
    f"soft blockages {blockages}, taps and end caps {taps}",
    f"core {core_area / scale:.1f} um2, cells {cell_area / scale:.1f} um2, macros {macro_area / scale:.1f} um2",
    f"utilization {(cell_area + macro_area) / core_area * 100:.1f}% (cells and macros over core)",
])

tcl(design, "save_stage 2_1_floorplan")
