#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain of a netlist
# ============================================================================
import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY_KINDS = ("SEQ", "SIMPLE", "INVBUF", "AO", "OA")
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SELF_TEST_CASE = os.path.join("tests", "cases", "scan_shift", "broken_links.toml")
PERIOD_NS = 10
EXTRA_CYCLES = 32
COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 900

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"^\s*module\s+({IDENTIFIER})", re.M)
END_MODULE = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
SPARE_PREFIX = "spare_"
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(L|R|SL)$")
HELD_HIGH = re.compile(r"(rst_n|resetn)$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
BRACE = re.compile(r"[{}]")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        self.text = read_text(path)
        starts = list(MODULE.finditer(self.text))
        if not starts:
            raise CheckError(f"{path}: no module found")
        self.modules = {}
        for match in starts:
            end = END_MODULE.search(self.text, match.end())
            if end is None:
                raise CheckError(f"{path}: module {plain(match.group(1))} has no endmodule")
            self.modules[plain(match.group(1))] = (match.start(), end.start())

        self.instances = {}
        for name, (start, end) in self.modules.items():
            self.instances[name] = {}
            for match in INSTANCE.finditer(self.text, start, end):
                master = plain(match.group(1))
                if master in KEYWORDS:
                    continue
                self.instances[name][plain(match.group(2))] = (master, match.start())

        instantiated = {master for cells in self.instances.values() for master, _ in cells.values()}
        if top is None:
            tops = [name for name in self.modules if name not in instantiated]
            if len(tops) != 1:
                raise CheckError(f"{path}: top module unclear ({' '.join(tops)}), give --top")
            top = tops[0]
        if top not in self.modules:
            raise CheckError(f"{path}: no module {top}")
        self.top = top
        self.masters = sorted(instantiated - set(self.modules))

        start, end = self.modules[top]
        header_end = self.text.find(";", start)
        self.ports = {}
        for match in PORT.finditer(self.text, header_end, end):
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
            for name in match.group(4).split(","):
                self.ports[plain(name.strip())] = (match.group(1), width)

    def instance_block(self, name):
        master, start = self.instances[self.top][name]
        end = self.text.find(");", start)
        return start, end + 2

    def scan_flops(self):
        return {name for name, (master, _) in self.instances[self.top].items() if SCAN_FLOP.match(master)}


# ============================================================================
# Liberty
# ============================================================================
# A group's direct children and attributes. Liberty strings hold no braces, so
# braces alone give the nesting.
def liberty_children(text, start, end):
    groups = []
    flat = []
    depth = 0
    piece = start
    for match in BRACE.finditer(text, start, end):
        position = match.start()
        if match.group() == "{":
            if depth == 0:
                header = max(text.rfind(";", piece, position), text.rfind("}", piece, position), piece - 1) + 1
                flat.append(text[piece:header])
                opening = position
                header_text = text[header:position].strip()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append((header_text, opening + 1, position))
                piece = position + 1
    flat.append(text[piece:end])
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", "".join(flat)))
    return groups, attributes


def read_liberty(masters):
    wanted = set(masters)
    cells = {}
    suffixes = {master.rsplit("_", 1)[-1] for master in masters}
    paths = []
    for suffix in sorted(suffixes):
        if suffix not in VT_OF_SUFFIX:
            continue
        for kind in LIBERTY_KINDS:
            found = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM",
                                                  f"asap7sc7p5t_{kind}_{VT_OF_SUFFIX[suffix]}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no TT Liberty file of {kind} {VT_OF_SUFFIX[suffix]} in {KIT}/lib/NLDM")
            paths.append(found[0])

    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            opening = match.end() - 1
            depth = 0
            for brace in BRACE.finditer(text, opening):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    closing = brace.start()
                    break
            groups, _ = liberty_children(text, opening + 1, closing)
            cell = {"pins": {}, "ff": None, "latch": None, "statetable": False, "source": path}
            for header, start, end in groups:
                kind, _, arguments = header.partition("(")
                kind = kind.strip()
                arguments = [part.strip().strip('"') for part in arguments.rstrip(")").split(",")]
                _, attributes = liberty_children(text, start, end)
                if kind == "pin":
                    cell["pins"][arguments[0]] = attributes
                elif kind in ("ff", "latch"):
                    cell[kind] = (arguments, attributes)
                elif kind == "statetable":
                    cell["statetable"] = True
            cells[name] = cell
    return cells


# Liberty function grammar: ! and ' invert, then ^, then * & or a blank
# (and), then + | (or).
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed function {expression!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise CheckError(f"unparsed function {expression!r}")
    return tree


def verilog_expression(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_expression(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1])} {operator} {verilog_expression(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ============================================================================
# Cell models
# ============================================================================
def pins_of(cell, direction):
    return sorted(name for name, attributes in cell["pins"].items() if attributes.get("direction") == direction)


def module_header(name, inputs, outputs, registered=()):
    ports = [f"input {pin}" for pin in inputs]
    ports += [f"output {'reg ' if pin in registered else ''}{pin}" for pin in outputs]
    return f"module {name} ({', '.join(ports)});"


def expect_pins(name, cell, inputs, outputs):
    if (pins_of(cell, "input"), pins_of(cell, "output")) != (sorted(inputs), sorted(outputs)):
        raise CheckError(f"{name}: Liberty pins {sorted(cell['pins'])} differ from the hand-written model")


# The scan flop's model is written by hand, and checked here against the
# Liberty next state over all inputs.
def scan_flop_model(name, cell):
    expect_pins(name, cell, ("CLK", "D", "SE", "SI"), ("QN",))
    (state, _), attributes = cell["ff"]
    if attributes.get("clocked_on", "").strip() != "CLK" or cell["pins"]["QN"].get("function") != state:
        raise CheckError(f"{name}: Liberty ff differs from QN = state on the rising CLK edge")
    next_state = parse_function(attributes["next_state"])
    for code in range(8):
        values = {"D": code & 1, "SE": code >> 1 & 1, "SI": code >> 2 & 1}
        if evaluate(next_state, values) != 1 - (values["SI"] if values["SE"] else values["D"]):
            raise CheckError(f"{name}: Liberty next state differs from QN = !(SE ? SI : D) at {values}")
    return "\n".join([
        module_header(name, ("CLK", "D", "SE", "SI"), ("QN",), ("QN",)),
        "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
        "endmodule"])


# The clock gate's statetable is not translated. Its latch is transparent
# while CLK is low, so the enable cannot change while GCLK is high.
def clock_gate_model(name, cell):
    expect_pins(name, cell, ("CLK", "ENA", "SE"), ("GCLK",))
    return "\n".join([
        module_header(name, ("CLK", "ENA", "SE"), ("GCLK",)),
        "  reg open;",
        "  always_latch if (!CLK) open = ENA | SE;",
        "  assign GCLK = CLK & open;",
        "endmodule"])


def edge_of(expression, name):
    node = parse_function(expression)
    if node[0] == "var":
        return "posedge", node[1]
    if node[0] == "not" and node[1][0] == "var":
        return "negedge", node[1][1]
    raise CheckError(f"{name}: clock {expression!r} is not a plain pin")


def liberty_model(name, cell):
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    lines = [module_header(name, inputs, outputs)]
    if cell["statetable"]:
        raise CheckError(f"{name}: statetable cell without a hand-written model")
    for kind in ("ff", "latch"):
        if cell[kind] is None:
            continue
        (state, inverse), attributes = cell[kind]
        if any(key in attributes for key in ("clear", "preset")):
            raise CheckError(f"{name}: asynchronous clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            edge, clock = edge_of(attributes["clocked_on"], name)
            lines.append(f"  always @({edge} {clock}) {state} <= "
                         f"{verilog_expression(parse_function(attributes['next_state']))};")
        else:
            lines.append(f"  always_latch if ({verilog_expression(parse_function(attributes['enable']))}) "
                         f"{state} = {verilog_expression(parse_function(attributes['data_in']))};")
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# Macros, the partition's abstract and physical cells are black boxes with the
# signal pins of their LEF.
def read_lef_pins(paths, masters):
    wanted = set(masters)
    found = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1).lower() if direction else "inout"
            found[name] = pins
    return found


def black_box_model(name, pins):
    buses = {}
    for pin, direction in pins.items():
        match = BIT.match(pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, [direction, -1])
        if index is not None:
            entry[1] = max(entry[1], index)
    ports = []
    for base, (direction, top_bit) in sorted(buses.items()):
        width = f"[{top_bit}:0] " if top_bit >= 0 else ""
        ports.append(f"{direction} {width}{base}")
    return f"module {name} ({', '.join(ports)});\nendmodule"


def write_models(netlist, lef_paths, output):
    masters = netlist.masters
    cells = read_liberty([master for master in masters if master.rsplit("_", 1)[-1] in VT_OF_SUFFIX])
    own = [os.path.join(ROOT, "build", master, f"{master}.lef") for master in masters]
    lef_paths = list(lef_paths) + [path for path in own if os.path.isfile(path)]
    lef_paths += sorted(glob.glob(os.path.join(KIT, "lef", "*.lef")))
    boxes = read_lef_pins(lef_paths, [master for master in masters if master not in cells])

    modules = []
    kinds = {"liberty": 0, "hand-written": 0, "black box": 0}
    for master in masters:
        if master in cells and SCAN_FLOP.match(master):
            modules.append(scan_flop_model(master, cells[master]))
            kinds["hand-written"] += 1
        elif master in cells and CLOCK_GATE.match(master):
            modules.append(clock_gate_model(master, cells[master]))
            kinds["hand-written"] += 1
        elif master in cells:
            modules.append(liberty_model(master, cells[master]))
            kinds["liberty"] += 1
        elif master in boxes:
            modules.append(black_box_model(master, boxes[master]))
            kinds["black box"] += 1
        else:
            raise CheckError(f"no Liberty cell or LEF macro for {master}")

    path = os.path.join(output, "cells.v")
    with open(path, "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py from the ASAP7 Liberty and LEF files\n")
        stream.write("`timescale 1ns/1ps\n")
        stream.write("\n\n".join(modules) + "\n")
    return path, kinds


# ============================================================================
# Chains and testbench
# ============================================================================
def read_chains(path, expected):
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} is missing")
    try:
        with open(path) as stream:
            chains = json.load(stream)
        for chain in chains:
            chain["in_bit"] = int(BIT.match(chain["scan_in"]).group(2))
            chain["out_bit"] = int(BIT.match(chain["scan_out"]).group(2))
            if chain["length"] != len(chain["flops"]) or chain["inverted"] != (chain["length"] % 2 == 1):
                raise CheckError(f"{path}: chain {chain['chain']} length or inversion disagrees with its flops")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckError(f"{path}: unreadable chain list ({error})")
    if len(chains) != expected:
        raise CheckError(f"{path}: {len(chains)} chains, expected {expected}")
    return chains


def write_testbench(netlist, chains, cycles, seed, output):
    ports = netlist.ports
    for name, direction in (("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name, ("", 0))[0] != direction:
            raise CheckError(f"{netlist.top} has no {direction} {name}")
    width_in = max(ports["scan_in"][1], 1)
    width_out = max(ports["scan_out"][1], 1)
    for chain in chains:
        if chain["in_bit"] >= width_in or chain["out_bit"] >= width_out:
            raise CheckError(f"chain {chain['chain']}: {chain['scan_in']} or {chain['scan_out']} is not a port")

    generator = random.Random(seed)
    used = {chain["in_bit"] for chain in chains}
    with open(os.path.join(output, "pattern.mem"), "w") as stream:
        for _ in range(cycles):
            bits = [generator.getrandbits(1) if bit in used else 0 for bit in range(width_in)]
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "clk":
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{{{max(width, 1)}{{1'b{1 if HELD_HIGH.search(name) else 0}}}}}"
        else:
            value = ""
        pin = name if re.match(r"^[A-Za-z_]\w*$", name) else escaped(name)
        connections.append(f"    .{pin}({value})")

    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam integer CHAINS = {len(chains)};",
        "",
        "  reg                clk = 1'b0;",
        f"  reg  [{width_in - 1}:0] scan_in;",
        f"  wire [{width_out - 1}:0] scan_out;",
        f"  reg  [{width_in - 1}:0] pattern [0:CYCLES-1];",
        "  integer            bad_bits [0:CHAINS-1];",
        "  integer            bad_flops [0:CHAINS-1];",
        "  integer            checked [0:CHAINS-1];",
        "  integer            first_cycle [0:CHAINS-1];",
        "  integer            first_flop [0:CHAINS-1];",
        "  integer            chain;",
        "  integer            cycle;",
        "",
        f"  {escaped(netlist.top)} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
        "",
        "  // scan_out after cycle edges carries the bit driven length edges earlier",
        "  task automatic check_output(input integer index, input integer in_bit, input integer out_bit,",
        "                              input integer length);",
        "    reg expected;",
        "    begin",
        "      if (cycle >= length) begin",
        "        expected = pattern[cycle - length][in_bit] ^ length[0];",
        "        checked[index] = checked[index] + 1;",
        "        if (scan_out[out_bit] !== expected) begin",
        "          if (bad_bits[index] == 0)",
        "            first_cycle[index] = cycle;",
        "          bad_bits[index] = bad_bits[index] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // The flop at position k of a chain holds the bit driven k edges ago",
        "  task automatic check_flop(input integer index, input integer in_bit, input integer position,",
        "                            input value);",
        "    begin",
        "      if (value !== (pattern[CYCLES - position][in_bit] ^ position[0])) begin",
        "        if (bad_flops[index] == 0)",
        "          first_flop[index] = position;",
        "        bad_flops[index] = bad_flops[index] + 1;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      bad_bits[chain] = 0;",
        "      bad_flops[chain] = 0;",
        "      checked[chain] = 0;",
        "      first_cycle[chain] = -1;",
        "      first_flop[chain] = -1;",
        "    end",
        "    scan_in = pattern[0];",
        "",
        "    // shift",
        "    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"      check_output({index}, {chain['in_bit']}, {chain['out_bit']}, {chain['length']});")
    lines += [
        "      if (cycle < CYCLES)",
        "        scan_in = pattern[cycle];",
        "    end",
        "",
        "    // chain contents",
    ]
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"    check_flop({index}, {chain['in_bit']}, {position}, "
                         f"dut.{escaped(flop.replace(chr(92), ''))}.QN);")
    lines += [
        "",
        "    // results",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      $display(\"CHAIN %0d %0d %0d %0d %0d %0d\", chain, checked[chain], bad_bits[chain],",
        "               first_cycle[chain], bad_flops[chain], first_flop[chain]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(output, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


# ============================================================================
# Simulation
# ============================================================================
def simulate(netlist_path, chains_path, top, expected, lef_paths, seed, output):
    figures = {}
    start = time.monotonic()
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("iverilog or vvp is not installed")
    chains = read_chains(chains_path, expected)
    netlist = Netlist(netlist_path, top)
    os.makedirs(output, exist_ok=True)

    on_chains = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    missing = sorted(set(on_chains) - netlist.scan_flops())
    if missing:
        raise CheckError(f"{len(missing)} flops of the chain list are no scan flops of the netlist "
                         f"(first {missing[0]})")
    off_chain = sorted(netlist.scan_flops() - set(on_chains))
    if len(set(on_chains)) != len(on_chains):
        raise CheckError("a flop stands on two chains or twice on one")

    models, kinds = write_models(netlist, lef_paths, output)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    bench = write_testbench(netlist, chains, cycles, seed, output)
    figures["models"] = time.monotonic() - start

    binary = os.path.join(output, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", models,
               os.path.abspath(netlist_path), bench]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog did not finish in {COMPILE_TIMEOUT} s")
    with open(os.path.join(output, "compile.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, log {output}/compile.log\n" + "\n".join(result.stderr.splitlines()[:10]))
    figures["compile"] = time.monotonic() - start - figures["models"]

    try:
        result = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=output, capture_output=True,
                                text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp did not finish in {RUN_TIMEOUT} s")
    with open(os.path.join(output, "simulation.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    figures["simulation"] = time.monotonic() - start - figures["models"] - figures["compile"]
    if result.returncode != 0 or "DONE" not in result.stdout.splitlines():
        raise CheckError(f"vvp failed, log {output}/simulation.log\n" + "\n".join(result.stderr.splitlines()[:10]))

    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "CHAIN":
            rows[int(fields[1])] = [int(field) for field in fields[2:]]
    if sorted(rows) != list(range(len(chains))):
        raise CheckError(f"simulation reported chains {sorted(rows)}, expected 0 to {len(chains) - 1}")

    results = []
    for index, chain in enumerate(chains):
        checked, bad_bits, first_cycle, bad_flops, first_flop = rows[index]
        passed = bad_bits == 0 and bad_flops == 0 and checked == cycles - chain["length"] + 1
        detail = f"{checked} bits at scan_out, {bad_bits} wrong"
        if bad_bits:
            detail += f" (first after edge {first_cycle})"
        detail += f", {chain['length'] - bad_flops} of {chain['length']} flops as listed"
        if bad_flops:
            detail += f" (first wrong at position {first_flop}, {chain['flops'][first_flop - 1]})"
        results.append((chain, passed, detail))

    figures.update(cycles=cycles, kinds=kinds, off_chain=off_chain,
                   total=time.monotonic() - start)
    return results, figures


def report(results, figures):
    print(f"cell models: {figures['kinds']['liberty']} from Liberty, {figures['kinds']['hand-written']} "
          f"hand-written, {figures['kinds']['black box']} black boxes")
    print(f"shift cycles {figures['cycles']} at {PERIOD_NS} ns, scan_en 1, resets held inactive")
    for chain, passed, detail in results:
        spares = sum(1 for flop in chain["flops"] if flop.startswith(SPARE_PREFIX))
        print(f"{'PASS' if passed else 'FAIL'} chain {chain['chain']}  {chain['scan_in']} -> {chain['scan_out']}  "
              f"length {chain['length']} ({spares} spare)  {'inverted' if chain['inverted'] else 'not inverted'}  "
              f"{detail}")
    failed = [chain["chain"] for chain, passed, _ in results if not passed]
    if figures["off_chain"]:
        print(f"FAIL {len(figures['off_chain'])} scan flops on no chain (first {figures['off_chain'][0]})")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print(f"run time {figures['total']:.0f} s (models {figures['models']:.0f} s, compile {figures['compile']:.0f} s, "
          f"simulation {figures['simulation']:.0f} s)")
    return failed


# ============================================================================
# Self-test
# ============================================================================
# Each case cuts a chain: "open" leaves the SI of the flop at a position
# unconnected, "bypass" joins the SI of the next flop to the SI of that flop.
def break_links(netlist_path, chains_path, cases, output):
    netlist = Netlist(netlist_path, None)
    with open(chains_path) as stream:
        chains = {chain["chain"]: chain for chain in json.load(stream)}
    text = netlist.text
    edits = []

    def scan_input(flop):
        start, end = netlist.instance_block(flop)
        match = re.search(r"\.SI\((\\\S+ |[^()]*)\)", text[start:end])
        if match is None:
            raise CheckError(f"self-test: no SI connection on {flop}")
        return start + match.start(1), start + match.end(1), match.group(1)

    for case in cases:
        chain = chains[case["chain"]]
        position = case["position"]
        if not 1 <= position < chain["length"]:
            raise CheckError(f"self-test: position {position} is outside chain {case['chain']}")
        flop = chain["flops"][position - 1].replace("\\", "")
        start, end, net = scan_input(flop)
        if case["kind"] == "open":
            edits.append((start, end, ""))
        elif case["kind"] == "bypass":
            following = chain["flops"][position].replace("\\", "")
            edits.append(scan_input(following)[:2] + (net,))
        else:
            raise CheckError(f"self-test: unknown kind {case['kind']}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path = os.path.join(output, "broken.v")
    os.makedirs(output, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def self_test(arguments, chains_path):
    try:
        with open(os.path.join(ROOT, SELF_TEST_CASE), "rb") as stream:
            cases = tomllib.load(stream)["link"]
        output = os.path.join(arguments.output, "self_test")
        broken = break_links(arguments.netlist, chains_path, cases, output)
        results, figures = simulate(broken, chains_path, arguments.top, arguments.expect_chains,
                                    arguments.lef, arguments.seed, output)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL self-test: {error}")
        return 1
    for case in cases:
        print(f"broken: chain {case['chain']} at position {case['position']} ({case['kind']})")
    failed = report(results, figures)
    wanted = sorted({case["chain"] for case in cases})
    if sorted(failed) == wanted:
        print(f"self-test passed: exactly the broken chains {wanted} were reported")
        return 0
    print(f"FAIL self-test: reported chains {sorted(failed)}, broken chains {wanted}")
    return 1


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Shift a pseudo-random pattern through every scan chain of a netlist (Icarus, "
                    "cell models from the ASAP7 Liberty files) and check each scan output and flop.",
        epilog="Command lines: python3 scripts/scan_shift.py (the partition's placed netlist), "
               "python3 scripts/scan_shift.py --netlist build/ref_builder/6_final.v --expect-chains 4, "
               "python3 scripts/scan_shift.py --self-test.")
    parser.add_argument("--netlist", default=os.path.join("build", "ref_partition", "4_place.v"))
    parser.add_argument("--top", help="module to simulate (default the netlist's uninstantiated module)")
    parser.add_argument("--chains", help="chain list (default scan_chains.json beside the netlist)")
    parser.add_argument("--expect-chains", type=int, default=8, help="chain count (8 partition, 4 top)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a black box outside the kit (default build/NAME/NAME.lef is searched)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", help="work folder (default build/scan_shift/NETLIST)")
    parser.add_argument("--self-test", action="store_true",
                        help=f"break the links of {SELF_TEST_CASE} in a copy; passes only if exactly "
                             "those chains fail")
    arguments = parser.parse_args()

    chains_path = arguments.chains or os.path.join(os.path.dirname(arguments.netlist), "scan_chains.json")
    stem = os.path.basename(os.path.dirname(os.path.abspath(arguments.netlist)))
    stem += "_" + os.path.basename(arguments.netlist).split(".")[0]
    arguments.output = os.path.abspath(arguments.output or os.path.join(ROOT, "build", "scan_shift", stem))

    if arguments.self_test:
        return self_test(arguments, chains_path)

    try:
        results, figures = simulate(arguments.netlist, chains_path, arguments.top, arguments.expect_chains,
                                    arguments.lef, arguments.seed, arguments.output)
    except CheckError as error:
        print(f"FAIL {arguments.netlist}: {error}")
        print(f"0 passed, {arguments.expect_chains} failed")
        return 1
    failed = report(results, figures)
    return 1 if failed or figures["off_chain"] else 0


if __name__ == "__main__":
    sys.exit(main())
