# ============================================================================
# handoff_check_gds.py : block GDS against its partition and abstract
# ============================================================================
# Run as: python3 scripts/handoff_check_gds.py BLOCK_GDS PARTITION_GDS ABSTRACT
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as db
from handoff_lef import LefError, read_macro

PARTITION = "ref_partition"
PARTITIONS = 4

# Placements of each macro in the block. The kit has no layout for them, so
# their cells are empty and the chip fills them.
MACROS = {"fakeram7_128x64": 64, "fakeregfile_128x64": 8}

FAILURES = []


def fail(item, text):
    FAILURES.append(item)
    print(f"FAIL {item}: {text}")


# Content of one cell: its own shapes by layer and its placements by cell
def content(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        total = cell.shapes(index).size()
        if total:
            info = layout.get_info(index)
            counts[f"layer {info.layer}/{info.datatype}"] = total
    for instance in cell.each_inst():
        name = f"cell {layout.cell(instance.cell_index).name}"
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def placements(layout, top):
    found = {}

    def walk(cell, times):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            found[child.name] = found.get(child.name, 0) + times * instance.size()
            walk(child, times * instance.size())

    walk(top, 1)
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: handoff_check_gds.py BLOCK_GDS PARTITION_GDS ABSTRACT")
    block_gds, partition_gds, abstract = sys.argv[1:]
    try:
        macro = read_macro(abstract)
        block = db.Layout()
        block.read(block_gds)
        partition = db.Layout()
        partition.read(partition_gds)
    except (LefError, OSError, RuntimeError) as error:
        print(f"FAIL read: {error}")
        print("HANDOFF GDS FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Top cell and outline
    # ------------------------------------------------------------------------
    tops = [cell.name for cell in block.top_cells()]
    if tops != [macro.name]:
        fail("top", f"top cells {tops}, expected {macro.name} alone")
        print("HANDOFF GDS FAIL")
        return 1
    top = block.cell(macro.name)
    box = top.dbbox()
    outline = db.DBox(0, 0, macro.size[0], macro.size[1])
    if box != outline:
        fail("outline", f"the layout spans {box}, the abstract {outline}")

    # ------------------------------------------------------------------------
    # Partitions and macros
    # ------------------------------------------------------------------------
    found = placements(block, top)
    if found.get(PARTITION, 0) != PARTITIONS:
        fail("partitions", f"{found.get(PARTITION, 0)} placements of {PARTITION}, expected {PARTITIONS}")
    for name, count in MACROS.items():
        if found.get(name, 0) != count:
            fail("macros", f"{found.get(name, 0)} placements of {name}, expected {count}")

    # The partition's layout must be the one of the partition's own stream,
    # not an abstract or an older run.
    merged = block.cell(PARTITION)
    routed = partition.cell(PARTITION)
    if merged is None or routed is None:
        fail("partition layout", f"{PARTITION} missing from {block_gds if merged is None else partition_gds}")
    else:
        ours = content(block, merged)
        theirs = content(partition, routed)
        if ours != theirs:
            differ = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
            first = differ[0]
            fail("partition layout", f"{len(differ)} counts differ from {partition_gds}, first "
                                     f"{first}: {ours.get(first, 0)} against {theirs.get(first, 0)}")
        if merged.dbbox() != routed.dbbox():
            fail("partition layout", f"{PARTITION} spans {merged.dbbox()}, {routed.dbbox()} in {partition_gds}")

    # ------------------------------------------------------------------------
    # Empty cells
    # ------------------------------------------------------------------------
    empty = sorted(cell.name for cell in block.each_cell() if cell.is_empty() and cell.name not in MACROS)
    if empty:
        fail("empty cells", f"{len(empty)} cells without layout, first {', '.join(empty[:5])}")

    print(f"gds {macro.name}: {block.cells()} cells, outline {box.width():g} x {box.height():g} um, "
          + ", ".join(f"{found.get(name, 0)} {name}" for name in [PARTITION, *MACROS]))
    if FAILURES:
        print(f"HANDOFF GDS FAIL: {len(FAILURES)} items")
        return 1
    print("HANDOFF GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
