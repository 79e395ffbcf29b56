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
# Repair and legalization
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so the scan enable, held
# at 0 in func, would keep its fanout of every flop without buffers. Its case
# is lifted for the repair and set again for the reports.
#
# Wires are cut at 150 um, the shortest length at which the resizer finds no
# delay penalty (RSZ-0065). Left to the slew limit alone, one BUFx12f drove
# the 267 um scan input from the die's south edge to partition 3, whose pin
# then saw 468 ps of slew, and flat timing held by 0.5 ps on that path.
#
# The scan enable of each region reaches hundreds of SE pins, spare flops'
# among them, and the repair buffers it in groups of loads. With the spare
# flops dont_touch it stops (RSZ-3006), so they stay free for it. Their
# cells are checked afterwards, since the repair may also size a driver.
tcl(design, "estimate_parasitics -placement")
tcl(design, "unset_case_analysis [get_ports scan_en]")
tcl(design, "repair_design -max_wire_length 150")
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
