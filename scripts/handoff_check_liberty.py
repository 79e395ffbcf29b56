# ============================================================================
# handoff_check_liberty.py : block timing models against its abstract
# ============================================================================
# Run as: python3 scripts/handoff_check_liberty.py ABSTRACT MODEL...
#     Each MODEL is NAME_CORNER.lib, read back by OpenSTA.
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_lef import LefError, name_key, read_macro

STA = os.environ.get("STA_EXE", "sta")

# Ports that are rightly left without an arc in the functional model
UNTIMED = {
    "scan_en": "held at 0 by the functional constraints",
    "fs_side[28]": "reserved sideband bit, not read",
    "fs_side[29]": "reserved sideband bit, not read",
    "fs_side[30]": "reserved sideband bit, not read",
    "fs_side[31]": "reserved sideband bit, not read",
    "s_axi_awaddr[0]": "byte offset within a 32-bit register, not read",
    "s_axi_awaddr[1]": "byte offset within a 32-bit register, not read",
    "s_axi_araddr[0]": "byte offset within a 32-bit register, not read",
    "s_axi_araddr[1]": "byte offset within a 32-bit register, not read",
}

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}

DUMP = r"""
proc dump_cell {cell} {
    puts "CELL [get_name $cell]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                puts "PIN [get_name $member] [sta::liberty_port_direction $member]"
            }
        } else {
            puts "PIN [get_name $port] [sta::liberty_port_direction $port]"
        }
    }
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
        puts "ARC $from [get_name [$arcs to]] [$arcs role]"
    }
}

set known {}
foreach path $models {
    read_liberty $path
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name in $known} continue
        lappend known $name
        puts "LIBRARY $path $name"
        foreach cell [get_lib_cells $name/*] {
            dump_cell $cell
        }
    }
}
puts "DUMP DONE"
"""


def read_models(models):
    if shutil.which(STA) is None:
        raise RuntimeError(f"no OpenSTA executable {STA}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("set models [list " + " ".join("{" + os.path.abspath(path) + "}" for path in models) + "]\n")
        script.write(DUMP)
    try:
        result = subprocess.run([STA, "-no_init", "-exit", script.name], capture_output=True, text=True,
                                timeout=600)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DUMP DONE" not in lines:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
        raise RuntimeError(f"OpenSTA could not read the models: {' '.join(errors[-3:]) or result.returncode}")

    libraries = {}
    current = None
    cell = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LIBRARY":
            current = {"path": words[1], "cells": {}}
            libraries[words[2]] = current
        elif words[0] == "CELL":
            cell = {"pins": {}, "arcs": []}
            current["cells"][words[1]] = cell
        elif words[0] == "PIN":
            cell["pins"][words[1]] = words[2]
        elif words[0] == "ARC":
            cell["arcs"].append((words[1], words[2], " ".join(words[3:])))
    return libraries


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: handoff_check_liberty.py ABSTRACT MODEL...")
    abstract, models = sys.argv[1], sys.argv[2:]
    failures = []

    def fail(item, text):
        failures.append(item)
        print(f"FAIL {item}: {text}")

    try:
        macro = read_macro(abstract)
        libraries = read_models(models)
    except (LefError, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL read: {error}")
        print("HANDOFF LIBERTY FAIL")
        return 1

    power = {name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND")}
    for path in models:
        stem = os.path.splitext(os.path.basename(path))[0]
        corner = stem.rsplit("_", 1)[-1]
        found = [name for name, library in libraries.items() if library["path"] == os.path.abspath(path)]
        if found != [stem]:
            fail(corner, f"{path} holds the libraries {found or 'none'}, expected {stem}")
            continue
        cells = libraries[stem]["cells"]
        if list(cells) != [macro.name]:
            fail(corner, f"{path} holds the cells {list(cells)}, expected {macro.name} alone")
            continue
        cell = cells[macro.name]

        # Pins and directions against the abstract
        pins = cell["pins"]
        missing = sorted(set(macro.pins) - set(pins), key=name_key)
        extra = sorted(set(pins) - set(macro.pins), key=name_key)
        if missing:
            fail(corner, f"{len(missing)} abstract pins missing from the model, first {', '.join(missing[:5])}")
        if extra:
            fail(corner, f"{len(extra)} model pins not in the abstract, first {', '.join(extra[:5])}")
        turned = [f"{name} {pins[name]} for {macro.pins[name].direction}"
                  for name in sorted(set(pins) & set(macro.pins) - power, key=name_key)
                  if DIRECTIONS.get(macro.pins[name].direction) != pins[name]]
        if turned:
            fail(corner, f"{len(turned)} pins differ in direction, first {', '.join(turned[:5])}")

        # Every signal pin takes part in an arc, unless it is listed above
        timed = {name for arc in cell["arcs"] for name in arc[:2]}
        untimed = sorted(set(pins) - power - timed - set(UNTIMED), key=name_key)
        if untimed:
            fail(corner, f"{len(untimed)} pins without an arc, first {', '.join(untimed[:5])}")
        stale = sorted(set(UNTIMED) & timed, key=name_key)
        if stale:
            print(f"note {corner}: {', '.join(stale)} have arcs although listed as untimed")
        roles = {}
        for arc in cell["arcs"]:
            roles[arc[2]] = roles.get(arc[2], 0) + 1
        summary = ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
        print(f"model {stem}: {len(pins)} pins, {len(cell['arcs'])} arc sets ({summary})")

    if failures:
        print(f"HANDOFF LIBERTY FAIL: {len(failures)} items")
        return 1
    print(f"HANDOFF LIBERTY PASS: {len(models)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
