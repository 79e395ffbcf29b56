# ============================================================================
# checks.py : constraints, macros, taps and supplies of a placed partition
# ============================================================================
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import macros
import pins
from odb_tools import dbu, load, start, tcl

TAP_DISTANCE_UM = 30.0
failures = []


def verdict(name, problems):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"    {problem}")
    else:
        print(f"PASS {name}")


def captured(design, command):
    tcl(design, "utl::teeStringBegin")
    try:
        tcl(design, command)
    finally:
        text = design.evalTclString("utl::teeStringEnd")
    return text


mode = os.environ.get("MODE", "func")
stage = os.environ.get("CHECK_STAGE", "4_place")
design = start()
block = load(design, stage)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read with every Tcl error fatal. Any STA warning while reading it
# (a name that matches nothing, above all) fails the check.
sdc = os.environ[f"SDC_{mode.upper()}"]
text = captured(design, f"read_sdc {sdc}")
verdict(f"sdc/{mode}: read without warnings",
        [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR) STA-", line)])

tcl(design, "estimate_parasitics -placement")
text = captured(design, "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock "
                        "-no_input_delay -no_output_delay -loops -generated_clocks")
verdict(f"constrained/{mode}: check_setup clean", [line for line in text.splitlines() if line.strip()])

if mode != "func":
    print("CHECKS " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
problems = []
try:
    captured(design, "check_placement -verbose")
except SystemExit as error:
    problems.append(str(error))
verdict("placement: check_placement clean", problems)

core = block.getCoreArea()
problems = []
boxes = []
for (bank, tile), inst in sorted(macros.find_banks(block).items()):
    box = inst.getBBox()
    name = inst.getName()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        problems.append(f"{name} outside the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is not fixed ({inst.getPlacementStatus()})")
    if inst.getOrient() != ("MY" if tile == 0 else "R0"):
        problems.append(f"{name} has orientation {inst.getOrient()}")
    if box.xMin() % dbu(block, 0.96) or box.yMin() % dbu(block, macros.ROW_TRACK_UM):
        problems.append(f"{name} off the lattice at {box.xMin()} {box.yMin()}")
    for other_name, other in boxes:
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() \
                and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            problems.append(f"{name} overlaps {other_name}")
    boxes.append((name, box))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() and master.getName() != macros.MACRO:
        problems.append(f"unexpected macro {inst.getName()} ({master.getName()})")
verdict("macros: inside the core, fixed, oriented, on the lattice, apart", problems)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin lies on the die edge of its group, centred on a track of
# its layer, so that it meets the top's tracks.
die = block.getDieArea()
problems = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = "west" if name.startswith(("in_", "cfg_")) else "east" if name.startswith("out_") else "south"
    pins_found = list(bterm.getBPins())
    if len(pins_found) != 1:
        problems.append(f"{name} has {len(pins_found)} pins")
        continue
    for box in pins_found[0].getBoxes():
        layer = box.getTechLayer().getName()
        offset, pitch = (dbu(block, value) for value in pins.TRACKS.get(layer, (0, 0.001)))
        centre = (box.yMin() + box.yMax()) // 2 if edge != "south" else (box.xMin() + box.xMax()) // 2
        touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "south": box.yMin() == die.yMin()}[edge]
        if layer not in pins.TRACKS or (centre - offset) % pitch or not touches:
            problems.append(f"{name} on {layer} at {centre} is off its track or off the {edge} edge")
verdict("pins: on their edges and tracks", problems)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A cell needs a tap within reach in its own row, or in both neighbouring
# rows, which share its two wells.
rows = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) // 2
    entry = rows.setdefault(box.yMin(), {"taps": [], "cells": []})
    if master.getName().startswith("TAPCELL"):
        entry["taps"].append(centre)
    else:
        entry["cells"].append((centre, inst.getName()))
row_height = dbu(block, 0.27)
reach = dbu(block, TAP_DISTANCE_UM)


def near(row, x):
    taps = rows.get(row, {"taps": []})["taps"]
    return any(abs(tap - x) <= reach for tap in taps)


problems = []
for row, entry in rows.items():
    for x, name in entry["cells"]:
        if not near(row, x) and not (near(row - row_height, x) and near(row + row_height, x)):
            problems.append(f"{name} at {x / 1000:.2f} {row / 1000:.2f} um has no tap within 30 um")
verdict("taps: every cell within 30 um of a tap", problems)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
problems = []
for net in ("VDD", "VSS"):
    try:
        captured(design, f"check_power_grid -net {net}")
    except SystemExit as error:
        problems.append(str(error))
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        expected = "VDD" if kind == "POWER" else "VSS"
        if net is None or net.getName() != expected:
            problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not on {expected}")
for net in ("VDD", "VSS"):
    supply = block.findNet(net)
    if supply is None or not any(bterm.getBPins() for bterm in supply.getBTerms()):
        problems.append(f"{net} has no supply pin")
verdict("supplies: grid connected, every VDD and VSS pin on its net", problems)

print("CHECKS " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
