# ============================================================================
# macros.py : die bank macros and their keep-outs in the partition
# ============================================================================
import re

import odb

from odb_tools import dbu, on_lattice

MACRO = "fakeram7_128x64"
BANK_NAME = re.compile(r"u_bank(\d+)/u_tile(\d)\b")

# ----------------------------------------------------------------------------
# Bank geometry (um)
# ----------------------------------------------------------------------------
FIRST_BANK_X   = 24.00
BANK_PITCH     = 48.96
PIN_CHANNEL    = 14.00
ROW_Y          = (0.00, 56.16)
BANKS_PER_ROW  = 4
HALO_X         = 1.00
HALO_Y         = 0.54
BACK_KEEPOUT   = 2.00
ROW_TRACK_UM   = 2.16


def find_banks(block):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        match = BANK_NAME.search(inst.getName())
        if not match:
            raise SystemExit(f"macros: {inst.getName()} is no bank tile")
        key = (int(match.group(1)), int(match.group(2)))
        if key in banks:
            raise SystemExit(f"macros: bank {key[0]} tile {key[1]} found twice")
        banks[key] = inst
    expected = {(bank, tile) for bank in range(8) for tile in range(2)}
    if set(banks) != expected:
        raise SystemExit(f"macros: banks found {sorted(banks)}, expected 8 banks of 2 tiles")
    return banks


# A bank is its tile-0 macro mirrored (pins east), the pin channel and its
# tile-1 macro (pins west). Banks 0 to 3 form the south row, 4 to 7 the north.
def place_banks(block):
    banks = find_banks(block)
    width = banks[(0, 0)].getMaster().getWidth()
    lines = []
    for (bank, tile), inst in sorted(banks.items()):
        x = dbu(block, FIRST_BANK_X + BANK_PITCH * (bank % BANKS_PER_ROW))
        if tile == 1:
            x += width + dbu(block, PIN_CHANNEL)
        y = dbu(block, ROW_Y[bank // BANKS_PER_ROW])
        inst.setOrient("MY" if tile == 0 else "R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        if (box.xMin(), box.yMin()) != (x, y):
            raise SystemExit(f"macros: {inst.getName()} landed at {box.xMin()} {box.yMin()}")
        # The north row is flush with the edge, so its y (56.16) is a multiple
        # of 2.16 um (whole rows and M4 tracks) but not of the 0.96 um lattice.
        if not on_lattice(block, box.xMin()) or box.yMin() % dbu(block, ROW_TRACK_UM):
            raise SystemExit(f"macros: {inst.getName()} is off the lattice")
        lines.append(f"bank {bank} tile {tile}  {inst.getName():32s} {inst.getOrient():3s} "
                     f"x {box.xMin() / 1000:7.2f} to {box.xMax() / 1000:7.2f}  "
                     f"y {box.yMin() / 1000:6.2f} to {box.yMax() / 1000:6.2f}")
    return banks, lines


# Soft blockages keep logic off the macros' backs (the edges without pins)
# while buffers may still go there. The gap between two banks is too narrow
# for rows once the halos are cut out.
def add_back_blockages(block, banks):
    keepout = dbu(block, BACK_KEEPOUT)
    count = 0
    for (bank, tile), inst in banks.items():
        box = inst.getBBox()
        if tile == 0:
            x1, x2 = box.xMin() - keepout, box.xMin()
        else:
            x1, x2 = box.xMax(), box.xMax() + keepout
        blockage = odb.dbBlockage_create(block, max(x1, 0), box.yMin(), x2, box.yMax())
        blockage.setSoft()
        count += 1
    return count
