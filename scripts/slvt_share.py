#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or database
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys

CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}


# Hierarchical netlist: cell counts of each module, multiplied down from the top.
def count_netlist(path, top):
    cells = {}
    children = {}
    module = None
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                cells[module] = collections.Counter()
                children[module] = collections.Counter()
                continue
            if module is None:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if CELL.search(master):
                cells[module][master] += 1
            else:
                children[module][master] += 1
    if not cells:
        raise SystemExit(f"FAIL {path}: no module found")
    if top is None:
        instantiated = {child for counts in children.values() for child in counts}
        tops = [name for name in cells if name not in instantiated]
        if len(tops) != 1:
            raise SystemExit(f"FAIL {path}: top module unclear ({', '.join(tops)}); give --top")
        top = tops[0]

    def flatten(name):
        total = collections.Counter(cells.get(name, {}))
        for child, number in children.get(name, {}).items():
            if child in cells:
                for master, count in flatten(child).items():
                    total[master] += count * number
        return total

    return flatten(top)


def count_database(path):
    code = (
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {path!r})\n"
        "for inst in db.getChip().getBlock().getInsts():\n"
        "    print('MASTER', inst.getMaster().getName())\n"
    )
    script = os.path.join(os.path.dirname(os.path.abspath(path)), ".slvt_share_dump.py")
    with open(script, "w") as stream:
        stream.write(code)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", script],
                            capture_output=True, text=True)
    os.remove(script)
    if result.returncode != 0:
        raise SystemExit(f"FAIL {path}: openroad could not read it\n{result.stderr}")
    total = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            total[line.split()[1]] += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or OpenDB database")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        print(f"FAIL {arguments.design}: missing")
        return 1
    if arguments.design.endswith(".odb"):
        masters = count_database(arguments.design)
    else:
        masters = count_netlist(arguments.design, arguments.top)

    flavours = collections.Counter()
    for master, count in masters.items():
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += count
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL {arguments.design}: no standard cell found")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"cells {cells}  LVT {flavours['L']}  RVT {flavours['R']}  SLVT {flavours['SL']}  "
          f"SLVT share {share:.1f}%  limit {arguments.limit:.1f}%")
    if share > arguments.limit:
        print(f"FAIL {arguments.design}: SLVT share {share:.1f}% over {arguments.limit:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
