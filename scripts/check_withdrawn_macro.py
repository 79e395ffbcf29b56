#!/usr/bin/env python3
# ============================================================================
# check_withdrawn_macro.py : no netlist or macro list names the withdrawn SRAM
# ============================================================================
import argparse
import gzip
import os
import re
import sys

WITHDRAWN = "fakeram_256x64"
NETLIST_TYPES = (".v", ".sv", ".v.gz")
LEF_TYPES = (".lef",)
LIBERTY_TYPES = (".lib", ".lib.gz")
LAYOUT_TYPES = (".gds", ".gds.gz", ".gds2", ".oas")
TEXT_TYPES = (".list", ".mk", ".cfg", ".tcl", ".json", ".sdc", ".def", ".spef")
BINARY_TYPES = (".odb",)

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "initial",
            "parameter", "localparam", "function", "task", "if", "else", "case", "begin", "end", "endmodule",
            "supply0", "supply1", "tri", "generate", "genvar", "for", "integer", "specify", "primitive"}
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)


class Unreadable(Exception):
    pass


def kind_of(path):
    name = path.lower()
    for kind, types in (("netlist", NETLIST_TYPES), ("LEF", LEF_TYPES), ("Liberty", LIBERTY_TYPES),
                        ("GDS", LAYOUT_TYPES), ("text", TEXT_TYPES), ("database", BINARY_TYPES)):
        if name.endswith(types):
            return kind
    return None


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def text_hits(path, text):
    hits = []
    for number, line in enumerate(text.splitlines(), 1):
        if WITHDRAWN in line:
            hits.append(f"{path}:{number}: {line.strip()[:100]}")
    return hits


def named(names):
    return sorted(name for name in names if WITHDRAWN in name)


# ============================================================================
# Readers, one a kind of input
# ============================================================================
# Each returns a line saying what was read and the references found. The
# text of every file is searched as well as its parsed names, so that a
# mention outside a cell name (an escaped name, a comment) is found too.
def read_netlist(path):
    text = read_text(path)
    modules = MODULE.findall(text)
    masters = {}
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            masters[master] = masters.get(master, 0) + 1
    hits = [f"{path}: module {name}" for name in named(modules)]
    hits += [f"{path}: {masters[name]} instances of {name}" for name in named(masters)]
    hits += text_hits(path, text)
    instances = sum(masters.values())
    return f"{len(modules)} modules, {instances} instances of {len(masters)} masters", hits


def read_lef(path):
    text = read_text(path)
    macros = LEF_MACRO.findall(text)
    hits = [f"{path}: MACRO {name}" for name in named(macros)] + text_hits(path, text)
    return f"{len(macros)} macros", hits, macros


def read_liberty(path):
    text = read_text(path)
    cells = LIBERTY_CELL.findall(text)
    hits = [f"{path}: cell {name}" for name in named(cells)] + text_hits(path, text)
    return f"{len(cells)} cells", hits, cells


def read_layout(path):
    try:
        import klayout.db
    except ImportError:
        raise Unreadable(f"{path}: the klayout module is missing from {sys.executable}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    cells = [cell.name for cell in layout.each_cell()]
    if not cells:
        raise Unreadable(f"{path}: no cells")
    hits = [f"{path}: GDS cell {name}" for name in named(cells)]
    return f"{len(cells)} cells", hits, cells


def read_macro_list(path):
    text = read_text(path)
    entries = [line.split()[0] for line in text.splitlines() if line.strip() and not line.startswith("#")]
    hits = [f"{path}: entry {name}" for name in named(entries)] + text_hits(path, text)
    return f"{len(entries)} macros ({' '.join(entries)})", hits


# Read line by line, since a hand-off SPEF can be large
def read_plain(path):
    hits = []
    count = 0
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            for count, line in enumerate(stream, 1):
                if WITHDRAWN in line:
                    hits.append(f"{path}:{count}: {line.strip()[:100]}")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return f"{count} lines", hits


def read_database(path):
    with open(path, "rb") as stream:
        found = WITHDRAWN.encode() in stream.read()
    return f"{os.path.getsize(path)} bytes", [f"{path}: the database names it"] if found else []


def read_file(path):
    kind = kind_of(path)
    if path.endswith(".list"):
        return "macro list", *read_macro_list(path)
    if kind == "netlist":
        return kind, *read_netlist(path)
    if kind == "LEF":
        return kind, *read_lef(path)[:2]
    if kind == "Liberty":
        return kind, *read_liberty(path)[:2]
    if kind == "GDS":
        return kind, *read_layout(path)[:2]
    if kind == "text":
        return kind, *read_plain(path)
    if kind == "database":
        return kind, *read_database(path)
    return None, None, None


def walk(folder):
    names = []
    files = []
    for root, directories, entries in os.walk(folder, followlinks=True):
        directories.sort()
        for name in directories + sorted(entries):
            names.append(os.path.join(root, name))
        files += [os.path.join(root, name) for name in sorted(entries)]
    return names, files


# ============================================================================
# Run-time platform
# ============================================================================
# The macro list and the kit's configuration must be there. Every file name
# is checked, and the macro names of every LEF, Liberty, Verilog model and
# GDS file are read.
def read_platform(folder, report):
    for required in ("macros.list", "config.mk"):
        if not os.path.isfile(os.path.join(folder, required)):
            raise Unreadable(f"{folder}: no {required}")
    names, files = walk(folder)
    hits = [f"{name}: file name" for name in names if WITHDRAWN in os.path.basename(name)]
    totals = {}
    for path in files:
        relative = os.path.relpath(path, folder)
        kind = kind_of(path)
        if relative == "macros.list":
            summary, found = read_macro_list(path)
            report("platform", path, summary, found)
            hits += found
            continue
        if relative == "config.mk":
            summary, found = read_plain(path)
            report("platform", path, summary, found)
            hits += found
            continue
        if kind == "LEF":
            _, found, items = read_lef(path)
        elif kind == "Liberty":
            _, found, items = read_liberty(path)
        elif kind == "GDS":
            _, found, items = read_layout(path)
        elif kind == "netlist":
            text = read_text(path)
            items = MODULE.findall(text)
            found = [f"{path}: module {name}" for name in named(items)] + text_hits(path, text)
        else:
            continue
        count, entries = totals.get(kind, (0, 0))
        totals[kind] = (count + 1, entries + len(items))
        hits += found
    for kind in ("LEF", "Liberty", "netlist", "GDS"):
        count, entries = totals.get(kind, (0, 0))
        label = {"LEF": "macros", "Liberty": "cells", "netlist": "modules", "GDS": "cells"}[kind]
        report("platform", f"{folder} {kind} files", f"{count} files, {entries} {label}", [])
    if not totals.get("LEF") or not totals.get("Liberty"):
        raise Unreadable(f"{folder}: no LEF or no Liberty files")
    report("platform", f"{folder} file names", f"{len(names)} names", [])
    return hits


# ============================================================================
# Hand-off
# ============================================================================
# A hand-off that exists must hold a netlist, a LEF, a Liberty model and a
# GDS file, since the check cannot speak for a view that is not there.
def read_handoff(folder, required, report):
    if not os.path.isdir(folder):
        report("hand-off", folder, "absent, not read", [])
        if required:
            raise Unreadable(f"{folder}: hand-off absent")
        return []
    names, files = walk(folder)
    hits = [f"{name}: file name" for name in names if WITHDRAWN in os.path.basename(name)]
    seen = set()
    for path in files:
        kind, summary, found = read_file(path)
        if kind in ("netlist", "LEF", "Liberty", "GDS"):
            seen.add(kind)
            report(f"hand-off {kind}", path, summary, found)
            hits += found
        elif kind is not None:
            report(f"hand-off {kind}", path, summary, found)
            hits += found
    missing = [kind for kind in ("netlist", "LEF", "Liberty", "GDS") if kind not in seen]
    if missing:
        raise Unreadable(f"{folder}: hand-off without {', '.join(missing)}")
    return hits


def main():
    parser = argparse.ArgumentParser(description=f"finds the withdrawn macro {WITHDRAWN}")
    parser.add_argument("paths", nargs="*", help="netlists, LEF, Liberty, GDS, macro lists, databases or folders")
    parser.add_argument("--platform", help="run-time platform folder")
    parser.add_argument("--handoff", help="hand-off folder, read when it exists")
    parser.add_argument("--require-handoff", action="store_true", help="fail when the hand-off folder is absent")
    arguments = parser.parse_args()
    if not arguments.paths and not arguments.platform and not arguments.handoff:
        parser.error("nothing to read")

    findings = []
    read = 0

    def report(kind, path, summary, hits):
        nonlocal read
        read += 1
        print(f"read {kind:<17} {path}: {summary}, {len(hits)} references")

    print(f"withdrawn macro {WITHDRAWN}")
    try:
        for path in arguments.paths:
            if not os.path.lexists(path):
                raise Unreadable(f"{path}: missing")
            if os.path.isdir(path):
                names, files = walk(path)
                findings += [f"{name}: file name" for name in names if WITHDRAWN in os.path.basename(name)]
                for name in files:
                    kind, summary, found = read_file(name)
                    if kind is not None:
                        report(kind, name, summary, found)
                        findings += found
                continue
            kind, summary, found = read_file(path)
            if kind is None:
                raise Unreadable(f"{path}: not a netlist, view, layout, database or macro list")
            report(kind, path, summary, found)
            findings += found
        if arguments.platform:
            findings += read_platform(arguments.platform, report)
        if arguments.handoff:
            findings += read_handoff(arguments.handoff, arguments.require_handoff, report)
    except Unreadable as error:
        for finding in findings:
            print(f"FAIL {finding}")
        print(f"WITHDRAWN FAIL: cannot read {error}")
        return 1

    if not read:
        print("WITHDRAWN FAIL: nothing was read")
        return 1
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"WITHDRAWN FAIL: {len(findings)} references to {WITHDRAWN} in {read} inputs")
        return 1
    print(f"WITHDRAWN PASS: {WITHDRAWN} in none of {read} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
