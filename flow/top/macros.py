# ============================================================================
# macros.py : partitions, histogram macros and channels of the top
# ============================================================================
import re

import odb

from odb_tools import dbu, on_lattice

# ----------------------------------------------------------------------------
# Partitions (um)
# ----------------------------------------------------------------------------
PARTITION        = "ref_partition"
PARTITION_NAME   = re.compile(r"^u_partition(\d)$")
PARTITIONS       = 4
PARTITION_X      = 19.20
PARTITION_Y      = 5.76
PARTITION_PITCH  = 84.48
PARTITION_SIZE   = (250.56, 77.76)
PARTITION_HALO   = 0.96

# ----------------------------------------------------------------------------
# Histogram macros (um)
# ----------------------------------------------------------------------------
# Each pair is copy 0's macro mirrored (pins east), a pin channel and copy 1's
# macro of the same index (pins west). The four pairs sit in the middle of the
# north strip, below the AXI4-Lite pins.
REGFILE          = "fakeregfile_128x64"
REGFILE_PATTERN  = r"u_copy(\d)_macro(\d)\b"
REGFILE_NAME     = re.compile(REGFILE_PATTERN)
REGFILE_COPIES   = 2
REGFILE_PER_COPY = 4
REGFILE_Y        = 337.92
FIRST_PAIR_X     = 83.52
PAIR_PITCH       = 31.68
PAIR_OFFSET      = 18.24
REGFILE_HALO     = 0.96


def check_placed(block, inst, x, y):
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        raise SystemExit(f"macros: {inst.getName()} landed at {box.xMin()} {box.yMin()}")
    if not (on_lattice(block, box.xMin()) and on_lattice(block, box.yMin())):
        raise SystemExit(f"macros: {inst.getName()} is off the 0.96 um lattice")


def set_halo(block, inst, halo):
    margin = dbu(block, halo)
    odb.dbBox_create(inst, margin, margin, margin, margin)


def line(inst, label):
    box = inst.getBBox()
    return (f"{label:18s} {inst.getName():42s} {inst.getOrient():3s} "
            f"x {box.xMin() / 1000:7.2f} to {box.xMax() / 1000:7.2f}  "
            f"y {box.yMin() / 1000:7.2f} to {box.yMax() / 1000:7.2f}")


def find_partitions(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION:
            continue
        match = PARTITION_NAME.match(inst.getName())
        if not match or int(match.group(1)) in found:
            raise SystemExit(f"macros: unexpected partition instance {inst.getName()}")
        found[int(match.group(1))] = inst
    if sorted(found) != list(range(PARTITIONS)):
        raise SystemExit(f"macros: partitions found {sorted(found)}, expected 0 to {PARTITIONS - 1}")
    return found


def find_regfiles(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != REGFILE:
            continue
        match = REGFILE_NAME.search(inst.getName())
        if not match:
            raise SystemExit(f"macros: {inst.getName()} is no histogram macro")
        key = (int(match.group(1)), int(match.group(2)))
        if key in found:
            raise SystemExit(f"macros: copy {key[0]} macro {key[1]} found twice")
        found[key] = inst
    expected = {(copy, index) for copy in range(REGFILE_COPIES) for index in range(REGFILE_PER_COPY)}
    if set(found) != expected:
        raise SystemExit(f"macros: histogram macros found {sorted(found)}, expected {sorted(expected)}")
    return found


# Partition q lies at y = 5.76 + 84.48q, unrotated, so that its pins and
# straps repeat on the top's tracks every 84.48 um.
def place_partitions(block):
    partitions = find_partitions(block)
    width, height = (dbu(block, value) for value in PARTITION_SIZE)
    lines = []
    for index, inst in sorted(partitions.items()):
        master = inst.getMaster()
        if (master.getWidth(), master.getHeight()) != (width, height):
            raise SystemExit(f"macros: {PARTITION} measures {master.getWidth()} x {master.getHeight()}, "
                             f"expected {width} x {height}")
        x = dbu(block, PARTITION_X)
        y = dbu(block, PARTITION_Y + PARTITION_PITCH * index)
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        check_placed(block, inst, x, y)
        set_halo(block, inst, PARTITION_HALO)
        lines.append(line(inst, f"partition {index}"))
    return partitions, lines


def place_regfiles(block):
    regfiles = find_regfiles(block)
    lines = []
    for (copy, index), inst in sorted(regfiles.items(), key=lambda item: (item[0][1], item[0][0])):
        x = dbu(block, FIRST_PAIR_X + PAIR_PITCH * index + PAIR_OFFSET * copy)
        y = dbu(block, REGFILE_Y)
        inst.setOrient("MY" if copy == 0 else "R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        check_placed(block, inst, x, y)
        set_halo(block, inst, REGFILE_HALO)
        lines.append(line(inst, f"copy {copy} macro {index}"))
    return regfiles, lines


# Hard blockages keep every cell out of the channels between partitions,
# which carry only routing.
def channel_boxes(block):
    boxes = []
    x1 = dbu(block, PARTITION_X)
    x2 = dbu(block, PARTITION_X + PARTITION_SIZE[0])
    for index in range(PARTITIONS - 1):
        y1 = dbu(block, PARTITION_Y + PARTITION_PITCH * index + PARTITION_SIZE[1])
        y2 = dbu(block, PARTITION_Y + PARTITION_PITCH * (index + 1))
        boxes.append((x1, y1, x2, y2))
    return boxes


def add_channel_blockages(block):
    lines = []
    for x1, y1, x2, y2 in channel_boxes(block):
        odb.dbBlockage_create(block, x1, y1, x2, y2)
        lines.append(f"channel blockage   x {x1 / 1000:7.2f} to {x2 / 1000:7.2f}  "
                     f"y {y1 / 1000:7.2f} to {y2 / 1000:7.2f}")
    return lines
