# ============================================================================
# cases.py : planted inputs of the hand-off checks
# ============================================================================
# Run as: python3 tests/cases/handoff/cases.py OUTPUT_DIR TECH_LEF
#     with OPENROAD_PY naming the OpenROAD Python command, under a Python
#     that has the klayout module.
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
PYTHON = sys.executable
RESULTS = {"passed": 0, "failed": 0}


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    return path


# Runs a check and holds it to the expected outcome: a pass, or a failure
# whose output holds the expected text.
def expect(name, command, failure=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.startswith(("FAIL", "HANDOFF", "parasitics:"))]
    if failure is None:
        good = result.returncode == 0 and not any(re.match(r"(FAIL|HANDOFF \w+ FAIL|parasitics: FAIL)", line)
                                                  for line in lines)
    else:
        good = result.returncode != 0 and any(failure in line for line in lines)
    RESULTS["passed" if good else "failed"] += 1
    wanted = "pass" if failure is None else f"fail with '{failure}'"
    print(f"{'ok ' if good else 'BAD'} {name}: must {wanted}")
    if not good:
        print("    " + "\n    ".join(output.strip().splitlines()[-8:]))


# ----------------------------------------------------------------------------
# Abstract against a small layout database
# ----------------------------------------------------------------------------
ABSTRACT_PINS = [
    # name, direction, layer, rect in um
    ("a", "INPUT", "M4", (0.0, 4.992, 0.192, 5.016)),
    ("b", "INPUT", "M5", (9.984, 0.0, 10.008, 0.192)),
    ("y", "OUTPUT", "M6", (19.808, 9.984, 20.0, 10.016)),
]


def abstract_lef(pins, size=(20.0, 20.0)):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO case_block", "  CLASS BLOCK ;", "  FOREIGN case_block 0 0 ;",
             f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, direction, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:g}" for value in rect) + " ;",
                  "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M4 ;", f"     RECT 0 0 {size[0]} {size[1]} ;", "  END",
              "END case_block", "END LIBRARY", ""]
    return "\n".join(lines)


def abstract_cases(out, tech_lef):
    folder = os.path.join(out, "abstract")
    os.makedirs(folder, exist_ok=True)
    pins = []
    for name, direction, layer, rect in ABSTRACT_PINS:
        x1, y1, x2, y2 = (int(round(value * 1000)) for value in rect)
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction}\n"
                    f"      + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} ) + FIXED ( 0 0 ) N ;")
    nets = "\n".join(f"    - {name} ( PIN {name} ) ;" for name, *_ in ABSTRACT_PINS)
    design = write(os.path.join(folder, "case_block.def"),
                   "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case_block ;\n"
                   "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
                   f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n"
                   f"NETS {len(ABSTRACT_PINS)} ;\n{nets}\nEND NETS\nEND DESIGN\n")
    command = shlex.split(os.environ["OPENROAD_PY"]) + [os.path.join(SCRIPTS, "handoff_check_abstract.py"), design]
    moved = [pin if pin[0] != "y" else ("y", "OUTPUT", "M6", (19.808, 12.0, 20.0, 12.032)) for pin in ABSTRACT_PINS]
    cases = [
        ("abstract good", abstract_lef(ABSTRACT_PINS), None),
        ("abstract size", abstract_lef(ABSTRACT_PINS, (20.0, 24.0)), "FAIL size"),
        ("abstract moved pin", abstract_lef(moved), "FAIL shapes"),
        ("abstract missing pin", abstract_lef(ABSTRACT_PINS[:2]), "FAIL pins"),
    ]
    for name, text, failure in cases:
        lef = write(os.path.join(folder, name.replace(" ", "_") + ".lef"), text)
        expect(name, command + [lef, tech_lef], failure)


# ----------------------------------------------------------------------------
# Timing models against an abstract
# ----------------------------------------------------------------------------
LIBERTY_HEADER = """library (%s) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (case_block) {
"""

LIBERTY_PINS = {
    "clk": """    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
""",
    "d_in": """    pin (d_in) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
""",
    "d_bus": """    bus (d_bus) {
      bus_type : bus2;
      direction : output;
      pin (d_bus[1]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("50"); }
          cell_fall (scalar) { values ("50"); }
          rise_transition (scalar) { values ("5"); }
          fall_transition (scalar) { values ("5"); }
        }
      }
      pin (d_bus[0]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("50"); }
          cell_fall (scalar) { values ("50"); }
          rise_transition (scalar) { values ("5"); }
          fall_transition (scalar) { values ("5"); }
        }
      }
    }
""",
}

LIBERTY_LEF_PINS = [
    ("clk", "INPUT", "M5", (9.984, 0.0, 10.008, 0.192)),
    ("d_in", "INPUT", "M4", (0.0, 4.992, 0.192, 5.016)),
    ("d_bus[0]", "OUTPUT", "M4", (19.808, 4.992, 20.0, 5.016)),
    ("d_bus[1]", "OUTPUT", "M4", (19.808, 6.048, 20.0, 6.072)),
]


def model(library, pins):
    return LIBERTY_HEADER % library + "".join(pins) + "  }\n}\n"


def liberty_cases(out):
    folder = os.path.join(out, "liberty")
    os.makedirs(folder, exist_ok=True)
    lef = write(os.path.join(folder, "case_block.lef"), abstract_lef(LIBERTY_LEF_PINS))
    good = list(LIBERTY_PINS.values())
    untimed_input = LIBERTY_PINS["d_in"].split("      timing")[0] + "    }\n"
    turned = LIBERTY_PINS["d_in"].replace("direction : input", "direction : output")
    cases = [
        ("liberty good", {}, None),
        ("liberty pin missing at tt", {"tt": model("case_block_tt", good[:2])}, "FAIL tt"),
        ("liberty untimed input at ff", {"ff": model("case_block_ff", [good[0], untimed_input, good[2]])},
         "without an arc"),
        ("liberty direction at ss", {"ss": model("case_block_ss", [good[0], turned, good[2]])}, "direction"),
        ("liberty corner label", {"ff": model("case_block_tt", good)}, "FAIL ff"),
        ("liberty unreadable", {"ss": model("case_block_ss", good).replace("cell (case_block) {", "cell (case_block)")},
         "FAIL read"),
    ]
    for name, changes, failure in cases:
        case = os.path.join(folder, name.replace(" ", "_"))
        os.makedirs(case, exist_ok=True)
        models = []
        for corner in ("ss", "tt", "ff"):
            text = changes.get(corner, model(f"case_block_{corner}", good))
            models.append(write(os.path.join(case, f"case_block_{corner}.lib"), text))
        expect(name, [PYTHON, os.path.join(SCRIPTS, "handoff_check_liberty.py"), lef] + models, failure)


# ----------------------------------------------------------------------------
# Pin order against the specification
# ----------------------------------------------------------------------------
# Two pixels, four sideband bits and two detector slots stand for the block's
# 128 pixels, 32 sideband bits and 16 slots.
def pin_list():
    pins = []
    west = [f"fs_data[{bit}]" for bit in range(16)] + [f"fs_side[{bit}]" for bit in range(4)] + ["fs_valid"]
    for index, name in enumerate(west):
        pins.append([name, "input", "west", "M4" if index % 2 == 0 else "M6", 0.096, 2.0 + 0.48 * index])
    east = [f"det_data[{bit}]" for bit in range(52)] + ["det_valid"]
    for index, name in enumerate(east):
        pins.append([name, "output", "east", "M4" if index % 2 == 0 else "M6", 39.904, 2.0 + 0.48 * index])
    for index, name in enumerate(["s_axi_awvalid", "s_axi_awready"]):
        pins.append([name, "input" if index == 0 else "output", "north", "M5", 10.0 + 0.96 * index, 39.904])
    for index, name in enumerate(["clk", "scan_en"]):
        pins.append([name, "input", "south", "M5", 10.0 + 0.96 * index, 0.096])
    return pins


def pin_rect(pin):
    name, direction, edge, layer, x, y = pin
    half = 0.012 if layer in ("M4", "M5") else 0.016
    if edge in ("west", "east"):
        return (x - 0.096, y - half, x + 0.096, y + half)
    return (x - half, y - 0.096, x + half, y + 0.096)


def pin_file(pins):
    edges = ("west", "east", "north", "south")
    rows = sorted(pins, key=lambda pin: (edges.index(pin[2]), pin[5] if pin[2] in ("west", "east") else pin[4]))
    lines = ["# planted pin order", "port direction edge order layer x_um y_um"]
    order = dict.fromkeys(edges, 0)
    for name, direction, edge, layer, x, y in rows:
        order[edge] += 1
        lines.append(f"{name} {direction} {edge} {order[edge]} {layer} {x:.3f} {y:.3f}")
    return "\n".join(lines) + "\n"


def swap(pins, first, second):
    pins = [list(pin) for pin in pins]
    one = next(pin for pin in pins if pin[0] == first)
    two = next(pin for pin in pins if pin[0] == second)
    one[3:], two[3:] = two[3:], one[3:]
    return pins


def pins_cases(out):
    folder = os.path.join(out, "pins")
    os.makedirs(folder, exist_ok=True)
    good = pin_list()
    lef_pins = [(name, direction.upper(), layer, pin_rect([name, direction, edge, layer, x, y]))
                for name, direction, edge, layer, x, y in good]
    lef = write(os.path.join(folder, "case_block.lef"), abstract_lef(lef_pins, (40.0, 40.0)))
    moved = [list(pin) for pin in good]
    moved[0][4] += 0.1
    north = [list(pin) for pin in good]
    side = next(pin for pin in north if pin[0] == "fs_side[0]")
    side[2], side[4], side[5] = "north", 20.0, 39.904
    cases = [
        ("pins good", pin_file(good), False, None),
        ("pins pixel order", pin_file(swap(good, "fs_data[3]", "fs_data[12]")), False, "pixel 1 does not follow pixel 0"),
        ("pins valid before sideband", pin_file(swap(good, "fs_valid", "fs_side[1]")), False,
         "fs_valid does not follow fs_side"),
        ("pins slot order", pin_file(swap(good, "det_data[0]", "det_data[30]")), False, "slot 1 does not follow"),
        ("pins sideband on north", pin_file(north), False, "FAIL edge"),
        ("pins against abstract", pin_file(moved), True, "FAIL abstract"),
    ]
    for name, text, with_lef, failure in cases:
        path = write(os.path.join(folder, name.replace(" ", "_") + ".pins"), text)
        command = [PYTHON, os.path.join(SCRIPTS, "handoff_check_pins.py"), path]
        expect(name, command + (["--abstract", lef] if with_lef or failure is None else []), failure)


# ----------------------------------------------------------------------------
# GDS against the partition's stream and the abstract
# ----------------------------------------------------------------------------
def gds_cases(out):
    folder = os.path.join(out, "gds")
    os.makedirs(folder, exist_ok=True)
    lef = write(os.path.join(folder, "ref_builder.lef"), abstract_lef([], (40.0, 60.0)).replace("case_block", "ref_builder"))

    # The partition's own stream: wires and 16 SRAM placements
    partition = db.Layout()
    partition.dbu = 0.00025
    cell = partition.create_cell("ref_partition")
    metal = partition.layer(20, 0)
    cell.shapes(metal).insert(db.DBox(0, 0, 30, 12))
    cell.shapes(metal).insert(db.DBox(1, 1, 2, 11))
    ram = partition.create_cell("fakeram7_128x64")
    for index in range(16):
        cell.insert(db.DCellInstArray(ram.cell_index(), db.DTrans(1.0 + 1.8 * index, 2.0)))
    partition_gds = os.path.join(folder, "partition.gds")
    partition.write(partition_gds)

    # The block, with the partition either merged or left as an abstract
    def block(partitions, merged, name):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("ref_builder")
        top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 60))
        if merged:
            copy = layout.create_cell("ref_partition")
            copy.copy_tree(cell)
        else:
            copy = layout.create_cell("ref_partition")
            copy.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 12))
        for index in range(partitions):
            top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(5.0, 2.0 + 13.0 * index)))
        regfile = layout.create_cell("fakeregfile_128x64")
        for index in range(8):
            top.insert(db.DCellInstArray(regfile.cell_index(), db.DTrans(2.0 + 4.0 * index, 55.0)))
        path = os.path.join(folder, name)
        layout.write(path)
        return path

    check = [PYTHON, os.path.join(SCRIPTS, "handoff_check_gds.py")]
    merged = block(4, True, "merged.gds")
    unmerged = block(4, False, "unmerged.gds")
    three = block(3, True, "three.gds")
    expect("gds good", check + [merged, partition_gds, lef])
    expect("gds partition abstract", check + [unmerged, partition_gds, lef], "FAIL partition layout")
    expect("gds three partitions", check + [three, partition_gds, lef], "FAIL partitions")
    expect("gds other partition stream", check + [merged, unmerged, lef], "FAIL partition layout")

    # The merge of the hand-off script, then the check on its output
    result = subprocess.run([PYTHON, os.path.join(ROOT, "flow", "handoff", "gds.py"), unmerged, partition_gds,
                             "ref_builder", os.path.join(folder, "remerged.gds")], capture_output=True, text=True)
    if result.returncode != 0:
        print("    " + (result.stdout + result.stderr).strip().replace("\n", "\n    "))
    expect("gds merged by gds.py", check + [os.path.join(folder, "remerged.gds"), partition_gds, lef])


# ----------------------------------------------------------------------------
# Sign-off parasitics and the manifest
# ----------------------------------------------------------------------------
def parasitics_cases(out):
    folder = os.path.join(out, "parasitics")
    run = os.path.join(folder, "run")
    os.makedirs(os.path.join(run, "parasitics"), exist_ok=True)
    database = write(os.path.join(folder, "6_final.odb"), "planted database\n")
    other = write(os.path.join(folder, "other.odb"), "another database\n")
    for corner in ("SS", "TT", "FF"):
        write(os.path.join(run, "parasitics", f"{corner}.spef"), '*SPEF "ieee 1481-1999"\n*DESIGN "case_block"\n')
    digest = hashlib.sha256(open(database, "rb").read()).hexdigest()
    write(os.path.join(run, "report.json"),
          json.dumps({"verdict": "FAIL", "inputs": {"build/case_block/6_final.odb": digest}}))
    script = os.path.join(ROOT, "flow", "handoff", "parasitics.py")
    target = os.path.join(folder, "out")
    os.makedirs(target, exist_ok=True)
    expect("parasitics good", [PYTHON, script, run, database, "case_block", target], None)
    expect("parasitics of another database", [PYTHON, script, run, other, "case_block", target], "judged")
    expect("parasitics of another design", [PYTHON, script, run, database, "ref_builder", target], "is for case_block")


def manifest_cases(out):
    folder = os.path.join(out, "manifest")
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    for name in ("block.lef", "block.v"):
        write(os.path.join(folder, name), f"planted {name}\n")
    script = [PYTHON, os.path.join(SCRIPTS, "handoff_manifest.py")]
    subprocess.run(script + ["write", folder], check=True, capture_output=True)
    expect("manifest good", script + ["check", folder, "--expect", "block.lef", "block.v"])
    expect("manifest expected file", script + ["check", folder, "--expect", "block.gds"], "block.gds is expected")
    write(os.path.join(folder, "block.v"), "planted block.v, changed\n")
    expect("manifest changed file", script + ["check", folder], "block.v has")
    write(os.path.join(folder, "block.sdc"), "planted block.sdc\n")
    expect("manifest unlisted file", script + ["check", folder], "block.sdc is in the folder but not listed")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: cases.py OUTPUT_DIR TECH_LEF")
    out, tech_lef = sys.argv[1:]
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    abstract_cases(out, tech_lef)
    liberty_cases(out)
    pins_cases(out)
    gds_cases(out)
    parasitics_cases(out)
    manifest_cases(out)
    print(f"handoff: {RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
