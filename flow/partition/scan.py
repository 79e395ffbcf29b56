# ============================================================================
# scan.py : scan flop swap and chain stitching on OpenDB
# ============================================================================
import json
import os
import re

import odb

FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# Every DFFHQN becomes the SDFH of the same drive and Vt. The scan input is
# left open here and joined by the stitching after global placement.
def swap_flops(block):
    database = block.getDataBase()
    enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        connections = {iterm.getMTerm().getName(): iterm.getNet()
                       for iterm in inst.getITerms() if iterm.getNet() is not None}
        name = inst.getName()
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)

        flop = odb.dbInst_create(block, master, name)
        for pin in ("D", "CLK", "QN"):
            if pin in connections and not connections[pin].isSpecial():
                flop.findITerm(pin).connect(connections[pin])
        flop.findITerm("SE").connect(enable)
        if status != "NONE":
            flop.setLocation(*location)
            flop.setPlacementStatus(status)
        swapped += 1

    others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if SEQUENTIAL.match(inst.getMaster().getName())
                     and not SCAN_FLOP.match(inst.getMaster().getName())})
    if others:
        raise SystemExit(f"scan: flops without a scan twin: {' '.join(others)}")
    return swapped


def remove_dangling(block, net):
    if net is None or net.getBTerms():
        return
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        feeding = [other.getNet() for other in inst.getITerms() if other.isInputSignal()]
        odb.dbInst_destroy(inst)
        for upstream in feeding:
            remove_dangling(block, upstream)
    odb.dbNet_destroy(net)


# Flops are cut into horizontal bands of equal count, one band a chain, and
# each chain runs west to east through its band, from its scan input at the
# south-west corner to its scan output at the south-east corner.
def stitch_chains(block, chains, first_port=0):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if len(flops) < chains:
        raise SystemExit(f"scan: {len(flops)} scan flops for {chains} chains")
    flops.sort(key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0], inst.getName()))
    size = len(flops) / chains
    bands = [flops[round(k * size):round((k + 1) * size)] for k in range(chains)]

    records = []
    for index, band in enumerate(bands):
        band.sort(key=lambda inst: (inst.getLocation()[0], inst.getLocation()[1], inst.getName()))
        port = first_port + index
        previous = port_net(block, f"scan_in[{port}]")
        for flop in band:
            scan_input = flop.findITerm("SI")
            if scan_input.getNet() is not None:
                raise SystemExit(f"scan: {flop.getName()} is stitched already")
            scan_input.connect(previous)
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
                flop.findITerm("QN").connect(previous)

        output = block.findBTerm(f"scan_out[{port}]")
        tied = output.getNet()
        output.disconnect()
        remove_dangling(block, tied)
        output.connect(previous)

        # SDFH has only QN and inverts in shift (QN = !SI), so a chain of odd
        # length delivers its input inverted at the scan output.
        records.append({"chain": index, "scan_in": f"scan_in[{port}]", "scan_out": f"scan_out[{port}]",
                        "length": len(band), "inverted": len(band) % 2 == 1,
                        "flops": [flop.getName() for flop in band]})
    return records


def write_chains(records, results, reports):
    with open(os.path.join(results, "scan_chains.json"), "w") as stream:
        json.dump(records, stream, indent=1)
    lines = ["chain  scan_in       scan_out       length  inverted at scan_out"]
    for record in records:
        lines.append(f"{record['chain']:5d}  {record['scan_in']:12s}  {record['scan_out']:13s}  "
                     f"{record['length']:6d}  {'yes' if record['inverted'] else 'no'}")
    lines.append("Each SDFH stage inverts in shift: a bit at scan_in leaves scan_out after "
                 "length clock edges, inverted when the length is odd.")
    with open(os.path.join(reports, "scan_chains.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines
