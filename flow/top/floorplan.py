# ============================================================================
# floorplan.py : top outline, partitions, macros, rows, pins and taps
# ============================================================================
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "partition"))

import macros
import pins
import regions
from odb_tools import report, start, tcl

# The partition's abstract comes with the other views (EXTRA_LEF).
design = start()
level = os.environ["LEVEL"]
results = os.environ["RESULTS"]
if design.getDb().findMaster(macros.PARTITION) is None:
    raise SystemExit(f"floorplan: no abstract of {macros.PARTITION} was read")

tcl(design, f"read_verilog {results}/1_synth.v")
tcl(design, f"link_design {level}")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
width, height = regions.DIE
x1, y1, x2, y2 = regions.CORE
tcl(design, f"initialize_floorplan -site {regions.SITE} "
            f"-die_area {{0 0 {width} {height}}} -core_area {{{x1} {y1} {x2} {y2}}}")
tcl(design, f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
tcl(design, "apply_settings")

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Rows are kept only in the top's own regions: the west and east columns
# beside the partitions and the north strip. Each band of rows starts on the
# lattice and holds a whole number of 8.64 um groups.
row_lines = regions.keep_region_rows(block)

# ----------------------------------------------------------------------------
# Partitions, histogram macros and channels
# ----------------------------------------------------------------------------
partitions, partition_lines = macros.place_partitions(block)
regfile_lines = macros.place_regfiles(block)[1]
channel_lines = macros.add_channel_blockages(block)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tap = os.environ["TAP_CELL"]
tcl(design, f"tapcell -distance 25 -tapcell_master {tap} -endcap_master {tap} "
            f"-halo_width_x {macros.REGFILE_HALO} -halo_width_y {macros.REGFILE_HALO}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
pin_lines = pins.place_pins(block, partitions)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
scale = block.getDbUnitsPerMicron() ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == tap)
report("floorplan.txt", partition_lines + regfile_lines + channel_lines + row_lines + pin_lines + [
    f"die {width} x {height} um, core {x1} {y1} to {x2} {y2} um",
    f"taps and end caps {taps}",
    f"row area {row_area / scale:.1f} um2, cells {cell_area / scale:.1f} um2, "
    f"utilization {cell_area / row_area * 100:.1f}% of the rows before placement",
])

tcl(design, "save_stage 2_1_floorplan")
