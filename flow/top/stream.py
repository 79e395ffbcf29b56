# ============================================================================
# stream.py : GDS of the top with the partition's layout merged
# ============================================================================
import os
import re
import sys

import klayout.db as db

# The kit's fakeram and fakeregfile views have no layout, so their cells stay
# empty.
EMPTY_ALLOWED = re.compile(r"fake.*")
PARTITION = "ref_partition"


def main():
    definition, output, top, partition_gds = sys.argv[1:5]
    platform = os.path.abspath(os.environ["PLATFORM_DIR"])

    # The technology file names its LEF relative to the DEF's folder. Absolute
    # paths are given instead, or the GDS would lose its vias.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split() + os.environ["EXTRA_LEF"].split()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(definition, options)
    top_cell = layout.cell(top)

    # Cell views from LEF are cleared and filled from the cells' GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    sources = sorted(f"{platform}/gds/{name}" for name in os.listdir(f"{platform}/gds") if name.endswith(".gds"))
    for source in sources:
        layout.read(source)

    # The partition's abstract is replaced by its routed layout. Cells that
    # exist already (the kit's cells, and vias whose names give their sizes)
    # are kept, so that they are not drawn twice.
    abstract = layout.cell(PARTITION)
    abstract.name = f"{PARTITION}_abstract"
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(partition_gds, merge)
    routed = layout.cell(PARTITION)
    if routed is None or routed.is_empty():
        print(f"stream: ERROR {partition_gds} holds no {PARTITION} layout")
        return 1
    placed = 0
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = routed.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"stream: {placed} instances of {PARTITION} take {partition_gds}")

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top).copy_tree(top_cell)

    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"stream: {cell.name} has no layout, kept as an empty cell")
            else:
                print(f"stream: ERROR {cell.name} has no GDS cell")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"stream: ERROR orphan cell {cell.name}")
            errors += 1
    stream.write(output)
    print(f"stream: {output}, {stream.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
