# ============================================================================
# gds.py : block GDS with the partitions and macros merged
# ============================================================================
# Run as: python3 flow/handoff/gds.py TOP_GDS PARTITION_GDS LEVEL OUTPUT
import shutil
import sys

import klayout.db as db

PARTITION = "ref_partition"
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")


# Own shapes by layer and placements by cell of one cell
def content(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: gds.py TOP_GDS PARTITION_GDS LEVEL OUTPUT")
    top_gds, partition_gds, level, output = sys.argv[1:]

    layout = db.Layout()
    layout.read(top_gds)
    top = layout.cell(level)
    if top is None:
        raise SystemExit(f"gds: FAIL {top_gds} holds no cell {level}")

    # The partition's layout counts as merged when its cell holds the same
    # shapes and placements as the cell of the partition's own stream.
    source = db.Layout()
    source.read(partition_gds)
    routed = source.cell(PARTITION)
    if routed is None or routed.is_empty():
        raise SystemExit(f"gds: FAIL {partition_gds} holds no {PARTITION} layout")
    partition = layout.cell(PARTITION)
    merged = partition is not None and content(layout, partition) == content(source, routed)
    print(f"gds: {top_gds}: {PARTITION} {'holds' if merged else 'lacks'} the layout of {partition_gds}")
    for name in MACROS:
        cell = layout.cell(name)
        if cell is None:
            print(f"gds: {top_gds}: no cell {name}")
        else:
            # The kit's fakeram and fakeregfile views have no layout, so the
            # macros stay empty cells for the chip to fill.
            print(f"gds: {top_gds}: {name} {'empty' if cell.is_empty() else 'holds layout'}, "
                  f"{len(list(cell.each_parent_inst()))} placements in its parents")
    if merged:
        shutil.copyfile(top_gds, output)
        print(f"gds: {output} copied from {top_gds}")
        return 0

    # The partition's layout is read in beside the existing cells. Cells
    # that exist already (the kit's cells and vias) are kept, so that they
    # are not drawn twice, and the instances are moved to the routed cell.
    if partition is None:
        raise SystemExit(f"gds: FAIL {top_gds} places no {PARTITION}")
    partition.name = f"{PARTITION}_abstract"
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(partition_gds, merge)
    routed = layout.cell(PARTITION)
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == partition.cell_index():
            instance.cell_index = routed.cell_index()
            moved += 1
    layout.delete_cell(partition.cell_index())

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(level).copy_tree(top)
    stream.write(output)
    print(f"gds: {output}, {moved} placements of {PARTITION} take {partition_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
