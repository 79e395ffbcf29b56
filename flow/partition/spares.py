# ============================================================================
# spares.py : spare cell clusters of the partition
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import macros
import scan
import spare_cells
from odb_tools import load, microns, report, start, tcl

design = start()
block = load(design, "3_pdn")

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------
# The zones follow the data flow: the west zone with the input registers and
# write crossbar, the middle band with the crossbars and lane gather, the
# bank pin channels, and the lane zone with the lanes and output registers.
banks = macros.find_banks(block)
die = block.getDieArea()
width = microns(block, die.xMax())
height = microns(block, die.yMax())
boxes = {key: [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
         for key, box in ((key, inst.getBBox()) for key, inst in banks.items())}
bank_west = min(box[0] for box in boxes.values())
bank_east = max(box[2] for box in boxes.values())
band_south = max(box[3] for (bank, _), box in boxes.items() if bank < macros.BANKS_PER_ROW) + macros.HALO_Y
band_north = min(box[1] for (bank, _), box in boxes.items() if bank >= macros.BANKS_PER_ROW) - macros.HALO_Y

west = (0.0, 0.0, bank_west, height)
band = (bank_west, band_south, bank_east, band_north)
lane = (bank_east, 0.0, width, height)

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------
# Grids of clusters, sized so that every row site lies within 20 um of one:
# one column of four in the west zone (24 um wide), two rows of eight in the
# band (33.5 um tall), two columns of three in the lane zone (31 um wide),
# and one cluster in the middle of each bank's pin channel.
plan = []
for target in spare_cells.grid(west, 1, 4):
    plan.append(("west", west, target, spare_cells.KINDS))
for target in spare_cells.grid(band, 8, 2):
    plan.append(("band", band, target, spare_cells.KINDS))
for target in spare_cells.grid(lane, 2, 3):
    plan.append(("lane", lane, target, spare_cells.KINDS))
for bank in range(2 * macros.BANKS_PER_ROW):
    channel = (boxes[(bank, 0)][2], boxes[(bank, 0)][1], boxes[(bank, 1)][0], boxes[(bank, 1)][3])
    plan.append(("channel", channel, spare_cells.grid(channel, 1, 1)[0], spare_cells.KINDS))

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
clock = scan.port_net(block, "clk")
scan_enable = scan.port_net(block, "scan_en")
sites = spare_cells.free_sites(block)
clusters = spare_cells.insert_clusters(block, sites, plan, {"flop": clock}, scan_enable)
tcl(design, "global_connect")
spare_cells.set_dont_touch([inst for cluster in clusters for inst in cluster["insts"]],
                 [cluster["net"] for cluster in clusters])

# ----------------------------------------------------------------------------
# Legality and distance bound
# ----------------------------------------------------------------------------
spare_cells.check_legal(block, [inst for cluster in clusters for inst in cluster["insts"]])
distance, site = spare_cells.largest_distance(block, [spare_cells.bounding_box(cluster["insts"])
                                                      for cluster in clusters])
report("spares.txt", spare_cells.report_lines(block, clusters, {"flop": clock}, distance, site))
if distance > spare_cells.DISTANCE_LIMIT_UM:
    raise SystemExit(f"spares: a row site lies {distance:.2f} um from the nearest cluster, "
                     f"over {spare_cells.DISTANCE_LIMIT_UM} um")

tcl(design, "save_stage 3_1_spares")
