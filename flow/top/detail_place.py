# ============================================================================
# detail_place.py : electrical repair, legal placement and reports
# ============================================================================
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "partition"))

import odb
import regions
from odb_tools import load, report, start, tcl

design = start()
tcl(design, "source flow/top/views.tcl")
block = load(design, "4_2_scan")
tcl(design, "read_constraints func")

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------
# Global placement buffered every other port. The scan ports get theirs now
# that the chains stand: a buffer at the pin between scan_in and the first
# SI pin, and one between the last flop and scan_out. The legalization below
# moves each to the nearest free site.
#
# A chain may start or end on a spare flop, which is dont_touch and so bars
# any change to its pins. The flag is lifted while the buffers go in and
# through the repair below.
spare_flops = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
               if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDFH")}
for name in spare_flops:
    block.findInst(name).setDoNotTouch(False)
buffer_name, buffer_input, buffer_output = os.environ["BUFFER_CELL"].split()
buffer_master = block.getDataBase().findMaster(buffer_name)
scan_buffers = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if not (name.startswith("scan_in[") or name.startswith("scan_out[")):
        continue
    net = bterm.getNet()
    if net is None:
        raise SystemExit(f"detail_place: scan port {name} is not connected")
    tag = name.replace("[", "_").replace("]", "")
    inst = odb.dbInst_create(block, buffer_master, f"scan_port_buffer_{tag}")
    new_net = odb.dbNet_create(block, f"scan_port_{tag}")
    if name.startswith("scan_in["):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not loads:
            raise SystemExit(f"detail_place: scan port {name} reaches no flop")
        inst.findITerm(buffer_input).connect(net)
        inst.findITerm(buffer_output).connect(new_net)
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(new_net)
    else:
        # The port keeps its net, whose name the netlist gives the port; the
        # chain's last flop moves to the new net ahead of the buffer.
        for iterm in list(net.getITerms()):
            iterm.disconnect()
            iterm.connect(new_net)
        inst.findITerm(buffer_input).connect(new_net)
        inst.findITerm(buffer_output).connect(net)
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        raise SystemExit(f"detail_place: scan port {name} has no pin")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    scan_buffers += 1
print(f"detail_place: {scan_buffers} scan port buffers")

# ----------------------------------------------------------------------------
# Scan input repeaters
# ----------------------------------------------------------------------------
# Every scan input enters on the die's south edge, and those of partitions 1
# to 3 run up the west column to their partition's south edge. Left to the
# slew limit, one BUFx12f drove the 267 um to partition 3, whose pin then saw
# 468 ps of slew, and flat timing held by 0.5 ps on that path. A BUFx4 goes
# in at each partition pitch on the way, by the column's east edge; the
# legalization below moves it to the nearest free site.
PITCH_UM = 84.48
repeater_master = block.getDataBase().findMaster(f"BUFx4_ASAP7_75t_{os.environ['TAP_CELL'].rsplit('_', 1)[1]}")
column_x = int(regions.ROW_BANDS["west column"][2] * block.getDbUnitsPerMicron()) - repeater_master.getWidth()
repeaters = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith("scan_in["):
        continue
    # Through the buffers that placement put on the way, to the net at the
    # partition's pin
    tag = name.replace("[", "_").replace("]", "")
    net = block.findNet(f"scan_port_{tag}")
    source = block.findInst(f"scan_port_buffer_{tag}")
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            break
        source = loads[0].getInst()
        net = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()][0].getNet()
    targets = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock()]
    if not targets:
        continue
    pin_y = targets[0].getBBox().yMin()
    start_y = source.getLocation()[1]
    stages = int((pin_y - start_y) / (PITCH_UM * block.getDbUnitsPerMicron()))
    for index in range(stages):
        inst = odb.dbInst_create(block, repeater_master, f"scan_repeater_{tag}_{index}")
        upstream = odb.dbNet_create(block, f"scan_repeat_{tag}_{index}")
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0]
        driver.disconnect()
        driver.connect(upstream)
        inst.findITerm("A").connect(upstream)
        inst.findITerm("Y").connect(net)
        inst.setLocation(column_x, start_y + (pin_y - start_y) * (index + 1) // (stages + 1))
        inst.setPlacementStatus("PLACED")
        repeaters += 1
print(f"detail_place: {repeaters} scan input repeaters")

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so the scan enable, held
# at 0 in func, would keep its fanout of every flop without buffers. Its case
# is lifted for the repair and set again for the reports.
#
# The scan enable of each region reaches hundreds of SE pins, spare flops'
# among them, and the repair buffers it in groups of loads. With the spare
# flops dont_touch it stops (RSZ-3006), so they stay free for it. Their
# cells are checked afterwards, since the repair may also size a driver.
tcl(design, "estimate_parasitics -placement")
tcl(design, "unset_case_analysis [get_ports scan_en]")
tcl(design, "repair_design")
tcl(design, "set_case_analysis 0 [get_ports scan_en]")
resized = [name for name, master in spare_flops.items() if block.findInst(name).getMaster().getName() != master]
if resized:
    raise SystemExit(f"detail_place: repair resized the spare flops {' '.join(resized)}")
for name in spare_flops:
    block.findInst(name).setDoNotTouch(True)
tcl(design, "set_placement_padding -global -left 0 -right 0")
tcl(design, "detailed_placement")
tcl(design, "optimize_mirroring")
tcl(design, "check_placement -verbose")

# Buffers from placement and repair join the supply nets.
tcl(design, "global_connect")

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Timing is of the top alone, the partitions by their timing models. With
# both corners loaded, setup binds at the slow one.
tcl(design, "estimate_parasitics -placement")
reports = os.environ["REPORTS"]
timing = os.path.join(reports, "place_timing.txt")
corner = os.environ["CORNERS"].split()[0]
tcl(design, f"report_worst_slack -max -digits 1 > {timing}")
tcl(design, f"report_tns -max -digits 1 >> {timing}")
tcl(design, f"report_worst_slack -min -digits 1 >> {timing}")
tcl(design, f"report_checks -path_delay max -scenes {corner} -group_path_count 20 -endpoint_path_count 1 "
            f"-fields {{slew cap fanout}} -digits 1 >> {timing}")
tcl(design, f"report_checks -path_delay min -group_path_count 5 -digits 1 >> {timing}")
tcl(design, f"report_check_types -max_slew -max_capacitance -max_fanout -violators >> {timing}")
tcl(design, f"utl::redirectFileBegin {os.path.join(reports, 'place_area.txt')}")
tcl(design, "report_design_area")
tcl(design, "report_cell_usage")
tcl(design, "utl::redirectFileEnd")

report("place_regions.txt", regions.utilization_lines(block))

tcl(design, "save_stage 4_place")
tcl(design, f"write_verilog {os.environ['RESULTS']}/4_place.v")
tcl(design, f"write_def {os.environ['RESULTS']}/4_place.def")
