# ============================================================================
# scan_stitch.py : the top's four scan chains and scan enable tree
# ============================================================================
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "partition"))

import odb

import regions
import scan
from odb_tools import dbu, load, report, start, tcl

# Chains 0 to 31 belong to the partitions, which stitch their own.
CHAINS     = 4
FIRST_PORT = 32

design = start()
block = load(design, "4_1_global")

# Spare flops are dont_touch, which bars any change to their pins. The flag
# is lifted while the chains and the scan enable are joined and set again
# at the end.
spare_flops = [inst for inst in block.getInsts()
               if inst.getName().startswith("spare_") and scan.SCAN_FLOP.match(inst.getMaster().getName())]
for inst in spare_flops:
    inst.setDoNotTouch(False)

north_y = dbu(block, regions.REGIONS["north strip"][1])
west_x = dbu(block, regions.REGIONS["west column"][2])
width = block.getDieArea().dx()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def region_of(inst):
    x, y = centre(inst)
    if y >= north_y:
        return "north strip"
    return "west column" if x < west_x else "east column"


# Distance along the top's regions: north up the west column, east along the
# north strip and south down the east column.
def course(inst):
    x, y = centre(inst)
    name = region_of(inst)
    if name == "west column":
        return y
    if name == "north strip":
        return north_y + x
    return north_y + width + (north_y - y)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# No wire of a chain may cross the partitions, whose area holds no rows for
# buffers. The flops are therefore ordered along the course, from the scan
# inputs at the south-west corner to the scan outputs at the south-east
# corner, and dealt to the chains in turn, so every chain runs the whole course
# in short hops.
flops = [inst for inst in block.getInsts() if scan.SCAN_FLOP.match(inst.getMaster().getName())]
if len(flops) < CHAINS:
    raise SystemExit(f"scan_stitch: {len(flops)} scan flops for {CHAINS} chains")
flops.sort(key=lambda inst: (course(inst), inst.getName()))

records = []
for index in range(CHAINS):
    chain = flops[index::CHAINS]
    port = FIRST_PORT + index
    previous = scan.port_net(block, f"scan_in[{port}]")
    for flop in chain:
        scan_input = flop.findITerm("SI")
        if scan_input.getNet() is not None:
            raise SystemExit(f"scan_stitch: {flop.getName()} is stitched already")
        scan_input.connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
            flop.findITerm("QN").connect(previous)

    output = block.findBTerm(f"scan_out[{port}]")
    tied = output.getNet()
    output.disconnect()
    scan.remove_dangling(block, tied)
    output.connect(previous)
    records.append({"chain": index, "scan_in": f"scan_in[{port}]", "scan_out": f"scan_out[{port}]",
                    "length": len(chain), "inverted": len(chain) % 2 == 1,
                    "flops": [flop.getName() for flop in chain]})

lines = scan.write_chains(records, os.environ["RESULTS"], os.environ["REPORTS"])

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The enable is split by region before repair: the port drives a buffer for
# the west column and one at the west end of the north strip, which drives
# the strip and a buffer at its east end for the east column. The repair then
# buffers each branch along rows, never across the partitions.
enable = block.findBTerm("scan_en").getNet()
loads = {name: [] for name in regions.REGIONS}
for iterm in list(enable.getITerms()):
    if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock():
        loads[region_of(iterm.getInst())].append(iterm)

buffer_name, buffer_input, buffer_output = os.environ["BUFFER_CELL"].split()
master = block.getDataBase().findMaster(buffer_name)
strip = regions.ROW_BANDS["north strip"]
column = regions.ROW_BANDS["west column"]
places = {
    "west column": ((column[0] + column[2]) / 2, (column[1] + column[3]) / 2),
    "north strip": (strip[0] + 4.32, strip[1] + 4.32),
    "east column": (strip[2] - 4.32, strip[1] + 4.32),
}
buffers = {}
for name, (x, y) in places.items():
    inst = odb.dbInst_create(block, master, f"scan_enable_buffer_{name.split()[0]}")
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("PLACED")
    net = odb.dbNet_create(block, f"scan_enable_{name.split()[0]}")
    inst.findITerm(buffer_output).connect(net)
    for iterm in loads[name]:
        iterm.disconnect()
        iterm.connect(net)
    buffers[name] = inst
buffers["west column"].findITerm(buffer_input).connect(enable)
buffers["north strip"].findITerm(buffer_input).connect(enable)
buffers["east column"].findITerm(buffer_input).connect(buffers["north strip"].findITerm(buffer_output).getNet())

for inst in spare_flops:
    inst.setDoNotTouch(True)

report("scan_enable.txt", [f"scan enable loads in the {name}: {len(loads[name])}" for name in loads])
for line in lines:
    print(line)

tcl(design, "save_stage 4_2_scan")
