#!/usr/bin/env python3
# ============================================================================
# handoffs.py : hand-off folders for the withdrawn macro cases
# ============================================================================
# Run as: python3 tests/cases/withdrawn_macro/handoffs.py OUTPUT_DIR
# Writes a clean hand-off, one copy of it for each view with the withdrawn
# macro planted in that view, and one without its GDS. The GDS files are
# written here with klayout, so that no layout is kept in the repository.
import os
import shutil
import sys

import klayout.db

CASES = os.path.dirname(os.path.abspath(__file__))
VIEWS = {"netlist": "ref_builder.v", "lef": "ref_builder.lef", "liberty": "ref_builder_ss.lib",
         "gds": "ref_builder.gds"}
SOURCES = {"netlist": "{}.v", "lef": "{}.lef", "liberty": "{}.lib"}


def write_layout(path, planted):
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ref_builder")
    layer = layout.layer(10, 0)
    top.shapes(layer).insert(klayout.db.Box(0, 0, 288960, 375360))
    macro = layout.create_cell("fakeram_256x64" if planted else "fakeram7_128x64")
    macro.shapes(layer).insert(klayout.db.Box(0, 0, 16720, 21600))
    top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans(24000, 0)))
    layout.write(path)


def write_handoff(folder, planted=None, without=None):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for view, name in VIEWS.items():
        if view == without:
            continue
        target = os.path.join(folder, name)
        if view == "gds":
            write_layout(target, planted == view)
        else:
            source = SOURCES[view].format("planted" if planted == view else "clean")
            shutil.copy(os.path.join(CASES, source), target)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: handoffs.py OUTPUT_DIR")
    output = sys.argv[1]
    write_handoff(os.path.join(output, "handoff_clean"))
    for view in VIEWS:
        write_handoff(os.path.join(output, f"handoff_{view}"), planted=view)
    write_handoff(os.path.join(output, "handoff_partial"), without="gds")
    absent = os.path.join(output, "handoff_absent")
    if os.path.isdir(absent):
        shutil.rmtree(absent)
    print(f"handoffs: clean, {len(VIEWS)} planted and one partial hand-off under {output}")


if __name__ == "__main__":
    main()
