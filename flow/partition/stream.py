# ============================================================================
# stream.py : GDS of a routed level from its DEF and the cells' GDS
# ============================================================================
import os
import re
import sys

import klayout.db as db

# The kit's fakeram views have no layout, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"fake.*")


def main():
    definition, output, top = sys.argv[1], sys.argv[2], sys.argv[3]
    platform = os.path.abspath(os.environ["PLATFORM_DIR"])

    # The technology file names its LEF relative to the DEF's folder. Absolute
    # paths are given instead, or the GDS would lose its vias.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(definition, options)
    top_index = layout.cell(top).cell_index()

    # Cell views from LEF are cleared and filled from the cells' GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    sources = sorted(f"{platform}/gds/{name}" for name in os.listdir(f"{platform}/gds") if name.endswith(".gds"))
    for source in sources:
        layout.read(source)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top).copy_tree(layout.cell(top))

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
