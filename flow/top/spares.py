# ============================================================================
# spares.py : spare cell clusters and revision cells of the top
# ============================================================================
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "partition"))

import macros
import regions
import scan
import spare_cells
from odb_tools import load, microns, report, start, tcl

design = start()
block = load(design, "3_pdn")
width = microns(block, block.getDieArea().xMax())


def port_span(prefix):
    boxes = [pin.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith(prefix)
             for pin in bterm.getBPins()]
    if not boxes:
        raise SystemExit(f"spares: no pins of {prefix}*")
    return (microns(block, min(box.xMin() for box in boxes)), microns(block, min(box.yMin() for box in boxes)),
            microns(block, max(box.xMax() for box in boxes)), microns(block, max(box.yMax() for box in boxes)))


def distance_to(box, point):
    x1, y1, x2, y2 = box
    x, y = point
    return max(0.0, x1 - x, x - x2) + max(0.0, y1 - y, y - y2)


# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------
# Clusters run along the west column (input registers and fan-out), the east
# column (output registers and noise maximum) and the north strip, where the
# histogram's register files leave a pin channel inside each pair and a gap
# between pairs.
west = regions.ROW_BANDS["west column"]
east = regions.ROW_BANDS["east column"]
strip = regions.ROW_BANDS["north strip"]
regfiles = {key: [microns(block, value) for value in (box.xMin(), box.xMax())]
            for key, box in ((key, inst.getBBox()) for key, inst in macros.find_regfiles(block).items())}
pairs_west = min(x1 for x1, _ in regfiles.values())
pairs_east = max(x2 for _, x2 in regfiles.values())
strip_west = (strip[0], strip[1], pairs_west - macros.REGFILE_HALO, strip[3])
strip_east = (pairs_east + macros.REGFILE_HALO, strip[1], width, strip[3])
channels = [(regfiles[(0, index)][1], strip[1], regfiles[(1, index)][0], strip[3])
            for index in range(macros.REGFILE_PER_COPY)]
gaps = [(regfiles[(1, index)][1], strip[1], regfiles[(0, index + 1)][0], strip[3])
        for index in range(macros.REGFILE_PER_COPY - 1)]

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# Each revision bit has a tie-high and a tie-low cell, and the bit's net
# reaches only one of them. The eight pairs are placed in one row, bit 0 to
# bit 7 from west to east, below the AXI4-Lite read data pins.
REVISION_CELL = re.compile(r"^(?P<bit>.*revision.*?)[./]u_(?P<cell>high|low)$")
pairs = {}
for inst in block.getInsts():
    match = REVISION_CELL.match(inst.getName())
    if match and inst.getMaster().getName().startswith(("TIEHI", "TIELO")):
        pairs.setdefault(match.group("bit"), {})[match.group("cell")] = inst
bits = sorted(pairs, key=lambda name: int(re.findall(r"\[(\d+)\\?\]", name)[-1]))
if len(bits) != 8 or any(set(pairs[bit]) != {"high", "low"} for bit in bits):
    raise SystemExit(f"spares: expected 8 revision pairs of u_high and u_low, found {sorted(pairs)}")

revision_insts = []
revision_nets = []
revision_lines = ["", "revision bit                             cell   net"]
for bit in bits:
    driving = []
    for cell in ("high", "low"):
        inst = pairs[bit][cell]
        revision_insts.append(inst)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            revision_nets.append(net)
            if net.getBTerms() or any(other.isInputSignal() for other in net.getITerms()):
                driving.append((cell, net.getName()))
    if len(driving) != 1:
        raise SystemExit(f"spares: revision bit {bit} is driven by {len(driving)} cells of its pair")
    revision_lines.append(f"{bit:40s} {driving[0][0]:6s} {driving[0][1]}")

sites = spare_cells.free_sites(block)
read_data = port_span("s_axi_rdata")
row_target = ((read_data[0] + read_data[2]) / 2, strip[3])
box = spare_cells.place_cluster(sites, revision_insts, row_target, strip, counts=(1,))
revision_lines.append(f"revision row x {microns(block, box[0]):.2f} to {microns(block, box[2]):.2f}, "
                      f"y {microns(block, box[1]):.2f} to {microns(block, box[3]):.2f}")

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------
# Grids of clusters, sized so that every row site lies within 20 um of one:
# fourteen down each column (18.2 um wide), two rows of four at each end of
# the strip (34.6 um tall), one in each pin channel and one in each gap
# between pairs. North clusters within 40 um of the AXI4-Lite pins, beside
# which the slave's registers lie, also hold a flop on aclk.
#
# A pin channel takes one cluster, at mid-height. With two, the channels'
# histogram logic spread out, and global route detoured its write data nets
# across the register files by up to 776 um (274,576 um of wire, against
# 207,875 um with one).
AXI_REACH_UM = 40.0
axi_pins = port_span("s_axi_")

plan = [("west", west, target, spare_cells.KINDS) for target in spare_cells.grid(west, 1, 14)]
plan += [("east", east, target, spare_cells.KINDS) for target in spare_cells.grid(east, 1, 14)]
north = [(strip_west, target) for target in spare_cells.grid(strip_west, 4, 2)]
north += [(strip_east, target) for target in spare_cells.grid(strip_east, 4, 2)]
for channel in channels:
    north += [(channel, target) for target in spare_cells.grid(channel, 1, 1)]
for gap in gaps:
    north += [(gap, target) for target in spare_cells.grid(gap, 1, 1)]
for zone, target in sorted(north, key=lambda item: (item[1][0], item[1][1])):
    kinds = spare_cells.KINDS
    if distance_to(axi_pins, target) <= AXI_REACH_UM:
        kinds = kinds + (spare_cells.ACLK_KIND,)
    plan.append(("north", zone, target, kinds))

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
divider = [inst for inst in block.getInsts()
           if inst.getName().startswith("u_clock_divider/") and inst.getMaster().getName().startswith("ICG")]
if len(divider) != 1:
    raise SystemExit(f"spares: expected one clock gate in u_clock_divider, found {len(divider)}")
clocks = {"flop": scan.port_net(block, "clk"), "aclk_flop": divider[0].findITerm("GCLK").getNet()}
scan_enable = scan.port_net(block, "scan_en")
clusters = spare_cells.insert_clusters(block, sites, plan, clocks, scan_enable)
tcl(design, "global_connect")
spare_cells.set_dont_touch([inst for cluster in clusters for inst in cluster["insts"]] + revision_insts,
                 [cluster["net"] for cluster in clusters] + revision_nets)

# ----------------------------------------------------------------------------
# Legality and distance bound
# ----------------------------------------------------------------------------
spare_cells.check_legal(block, [inst for cluster in clusters for inst in cluster["insts"]] + revision_insts)
distance, site = spare_cells.largest_distance(block, [spare_cells.bounding_box(cluster["insts"])
                                                      for cluster in clusters])
report("spares.txt", spare_cells.report_lines(block, clusters, clocks, distance, site) + revision_lines)
if distance > spare_cells.DISTANCE_LIMIT_UM:
    raise SystemExit(f"spares: a row site lies {distance:.2f} um from the nearest cluster, "
                     f"over {spare_cells.DISTANCE_LIMIT_UM} um")

tcl(design, "save_stage 3_1_spares")
