#!/usr/bin/env python3
# ============================================================================
# mutants.py : survivor mutants on the bench, and their proofs
# ============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.join("tests", "cases", "mutants")
PROOFS_DIR = os.path.join(HERE, "proofs")
DEFAULT_OUT = os.path.join("build", "tbmut2")

RUN_TIMEOUT = 300
PROOF_TIMEOUT = 1800


class CheckError(Exception):
    """A step that could not run or a result that does not parse."""


# ============================================================================
# Mutants
# ============================================================================
# An edit replaces text that must occur exactly once in its file. A clone
# appends a renamed copy of the file's module with one replacement in it.
def edit(path, old, new):
    return ("edit", path, old, new)


def clone(path, module, name, old, new):
    return ("clone", path, module, name, old, new)


SORT_CELL = "assign swap = a > b;"
SORT_CELL_BIT1 = "assign swap = (a ^ WIDTH'(2)) > b;"

MUTANTS = {
    # Survivors of the recorded draws
    "cycle_bit5": [
        edit("rtl/tile_control.sv", "cycle <= next_cycle;", "cycle <= next_cycle ^ CYCLE_BITS'(32);"),
    ],
    "idle_read": [
        edit("rtl/tile_control.sv", "= next_reading && next_last_position", "= 1'b1 && next_last_position"),
    ],
    "input_valid_reset": [
        edit("rtl/partition_input.sv", "if (!rst_n) begin\n            beat_valid <= 1'b0;",
             "if (!1'b1) begin\n            beat_valid <= 1'b0;"),
    ],
    "sort_cell_3_12": [
        clone("rtl/compare_exchange.sv", "compare_exchange", "compare_exchange_bit1", SORT_CELL, SORT_CELL_BIT1),
        edit("rtl/sort_network.sv", "compare_exchange u_cell_3_12", "compare_exchange_bit1 u_cell_3_12"),
    ],
    "macro_clock": [
        edit("rtl/sram_128x64.sv", ".clk     (clk),", ".clk     (~clk),"),
    ],
    "request_pending_reset": [
        edit("rtl/control_registers.sv", "if (!rst_n || slave_reset) begin\n            request_pending <= 1'b0;",
             "if (1'b0 || slave_reset) begin\n            request_pending <= 1'b0;"),
    ],

    # Changes that each proof must find, so that a proof is seen to fail
    "cycle_bit0": [
        edit("rtl/tile_control.sv", "cycle <= next_cycle;", "cycle <= next_cycle ^ CYCLE_BITS'(1);"),
    ],
    "no_read": [
        edit("rtl/tile_control.sv", "= next_reading && next_last_position", "= 1'b0 && next_last_position"),
    ],
    "ungated_beat": [
        edit("rtl/input_stage.sv", "assign beat_live  = beat_valid & reset_n;", "assign beat_live  = beat_valid;"),
    ],
    "sort_cell_6_12": [
        clone("rtl/compare_exchange.sv", "compare_exchange", "compare_exchange_bit1", SORT_CELL, SORT_CELL_BIT1),
        edit("rtl/sort_network.sv", "compare_exchange u_cell_6_12", "compare_exchange_bit1 u_cell_6_12"),
    ],
    "port_read_enable": [
        edit("rtl/ref_partition.sv", "        .read_enable   (read_enable),\n        .read_buffer   (read_buffer),\n"
             "        .read_address  (read_address),\n        .held_words    (held_words[0])",
             "        .read_enable   (read_enable | in_valid),\n        .read_buffer   (read_buffer),\n"
             "        .read_address  (read_address),\n        .held_words    (held_words[0])"),
    ],
    "short_tile": [
        edit("rtl/input_stage.sv", "assign last_beat  = &beat_count;", "assign last_beat  = &beat_count[6:0];"),
    ],
}

SURVIVORS = ["cycle_bit5", "idle_read", "input_valid_reset", "sort_cell_3_12", "macro_clock",
             "request_pending_reset"]

# ============================================================================
# Proofs
# ============================================================================
# mutant: applied to a copy whose modules get the suffix _mutant.
# environment: applied to both copies. rtl_checks: keep the RTL's own
# assertions as properties (else they are removed, since the harness drives
# inputs that the block never drives). expect: "pass" for a proof, "fail"
# for a change that the proof must find.
BLOCK_WRITE_SIDE = ["rtl/input_stage.sv", "rtl/partition_input.sv", "rtl/write_crossbar.sv",
                    "rtl/tile_control.sv", "rtl/clock_gate.sv"]

PROOFS = {
    "cycle_bit5": dict(
        harness="tile_control_miter.sv", rtl=["rtl/tile_control.sv"],
        mutant="cycle_bit5", mode="prove", engine="abc pdr", expect="pass"),
    "cycle_bit0": dict(
        harness="tile_control_miter.sv", rtl=["rtl/tile_control.sv"],
        mutant="cycle_bit0", mode="prove", engine="abc pdr", expect="fail"),
    "idle_read": dict(
        harness="idle_read_block.sv", rtl=BLOCK_WRITE_SIDE,
        models=["icg_open.sv"], mutant="idle_read", mode="prove", engine="abc pdr", expect="pass"),
    "no_read": dict(
        harness="idle_read_block.sv", rtl=BLOCK_WRITE_SIDE,
        models=["icg_open.sv"], mutant="no_read", mode="prove", engine="abc pdr", expect="fail"),
    "idle_read_partition": dict(
        harness="idle_read_miter.sv", rtl=["rtl/tile_control.sv"],
        mutant="idle_read", mode="prove", engine="abc pdr", expect="fail"),
    "input_valid_reset": dict(
        harness="input_valid_miter.sv",
        rtl=["rtl/input_stage.sv", "rtl/partition_input.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], mutant="input_valid_reset", mode="prove", engine="abc pdr", expect="pass"),
    "ungated_beat": dict(
        harness="input_valid_miter.sv",
        rtl=["rtl/input_stage.sv", "rtl/partition_input.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], mutant="input_valid_reset", environment=["ungated_beat"],
        mode="prove", engine="abc pdr", expect="fail"),
    "sort_cell_3_12": dict(
        harness="sort_miter.sv", rtl=["rtl/sort_network.sv", "rtl/compare_exchange.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], mutant="sort_cell_3_12", mode="prove", engine="abc pdr",
        expect="pass"),
    "sort_cell_6_12": dict(
        harness="sort_miter.sv", rtl=["rtl/sort_network.sv", "rtl/compare_exchange.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], mutant="sort_cell_6_12", mode="prove", engine="abc pdr",
        expect="fail"),
    "read_spacing": dict(
        harness="read_spacing.sv",
        rtl=["rtl/input_stage.sv", "rtl/partition_input.sv", "rtl/tile_control.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], rtl_checks=True, mode="prove", engine="abc pdr", expect="pass"),
    "short_tile": dict(
        harness="read_spacing.sv",
        rtl=["rtl/input_stage.sv", "rtl/partition_input.sv", "rtl/tile_control.sv", "rtl/clock_gate.sv"],
        models=["icg_open.sv"], environment=["short_tile"], rtl_checks=True, mode="prove",
        engine="abc pdr", expect="fail"),
    "request_pending_reset": dict(
        harness="request_pending_miter.sv", rtl=["rtl/control_registers.sv"],
        mutant="request_pending_reset", mode="prove", engine="abc pdr", expect="pass"),
    "request_pending_short_reset": dict(
        harness="request_pending_miter.sv", rtl=["rtl/control_registers.sv"],
        mutant="request_pending_reset", parameters={"MIN_RESET_CYCLES": 1}, mode="prove",
        engine="abc pdr", expect="fail"),
}


# ============================================================================
# RTL copies
# ============================================================================
def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise CheckError(f"{where}: '{old}' occurs {count} times, expected once")
    return text.replace(old, new)


def copy_rtl(target, names):
    """Copies rtl/ to target/rtl and applies the edits of the named mutants."""
    rtl = os.path.join(target, "rtl")
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name in names:
        for change in MUTANTS[name]:
            path = os.path.join(target, change[1])
            with open(path) as handle:
                text = handle.read()
            if change[0] == "edit":
                text = replace_once(text, change[2], change[3], f"{name}, {change[1]}")
            else:
                module, new_name, old, new = change[2:]
                copy = replace_once(read(change[1]), f"module {module}", f"module {new_name}", f"{name}, {change[1]}")
                copy = replace_once(copy, old, new, f"{name}, {change[1]}")
                text = text + "\n" + copy
            with open(path, "w") as handle:
                handle.write(text)
    return rtl


def rename_modules(rtl, files, suffix):
    """Gives every module of the copied files the suffix, in all of them."""
    paths = [os.path.join(rtl, os.path.basename(f)) for f in files]
    modules = set()
    for path in paths:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + suffix, text))
    return paths


# ============================================================================
# Bench
# ============================================================================
def bench_files():
    with open(os.path.join(ROOT, "designs", "ref_builder.json")) as handle:
        design = json.load(handle)
    return design["files"], design["bench"]["files"], design["bench"]["plusargs"], design["bench"]["top"]


def judge_log(path):
    """pass, bench (a bench check failed), assertion (only an RTL assertion) or crash."""
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    text = "\n".join(lines)
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text or re.search(r"%Error: tb/ref_builder_tb\.sv", text):
        return "bench"
    if "Assertion failed" in text or "%Error" in text:
        return "assertion"
    if printed and printed[-1].strip() == "BENCH PASS":
        return "pass"
    return "crash"


ASSERTION = re.compile(r"^[ \t]*assert\b.*?;[ \t]*\n", re.M | re.S)


def strip_assertions(rtl):
    """Removes the RTL's assertions, as from the mutated netlist that signoff simulates."""
    for path in sorted(os.listdir(rtl)):
        path = os.path.join(rtl, path)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(ASSERTION.sub("", text))


def run_bench(name, out, runs):
    work = os.path.join(ROOT, out, "bench", name)
    os.makedirs(work, exist_ok=True)
    rtl = copy_rtl(work, [] if name == "original" else [name])
    if name != "original":
        strip_assertions(rtl)
    rtl_list, bench_list, plusargs, top = bench_files()
    sources = [os.path.join(rtl, os.path.basename(f)) for f in rtl_list]
    sources += [os.path.join(ROOT, f) for f in bench_list]
    sources[:0] = [os.path.join(ROOT, "tb", "unit", name)
                   for name in ("icg_model.sv", "tie_high_model.sv", "tie_low_model.sv")]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", "1", "--top-module", top,
               "--Mdir", obj, "-o", "bench"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"{name}: Verilator build failed, see {work}/build.log")
    results = {}
    for plusarg in plusargs:
        if runs and plusarg.split("=", 1)[1] not in runs:
            continue
        label = plusarg.lstrip("+").replace(" +", ",")
        log_path = os.path.join(work, f"run.{label}.log")
        with open(log_path, "w") as log:
            try:
                subprocess.run([os.path.join(obj, "bench")] + plusarg.split() + ["+period_ns=1.0"], cwd=ROOT,
                               stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
            except subprocess.TimeoutExpired:
                log.write("\ntime-out\n")
        results[label] = judge_log(log_path)
        print(f"{name:24s} {label:20s} {results[label]}", flush=True)
    return results


# ============================================================================
# Proofs
# ============================================================================
def run_proof(name, out):
    proof = PROOFS[name]
    work = os.path.join(ROOT, out, "proofs", name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    environment = proof.get("environment", [])
    original_rtl = copy_rtl(os.path.join(work, "original"), environment)
    sources = [os.path.join(original_rtl, os.path.basename(f)) for f in proof["rtl"]]
    if proof.get("mutant"):
        mutant_rtl = copy_rtl(os.path.join(work, "mutant"), environment + [proof["mutant"]])
        sources += rename_modules(mutant_rtl, proof["rtl"], "_mutant")
    sources += [os.path.join(ROOT, PROOFS_DIR, model) for model in proof.get("models", [])]
    sources.append(os.path.join(ROOT, PROOFS_DIR, proof["harness"]))
    top = os.path.splitext(proof["harness"])[0]

    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    script = [f"read_slang -j 1 --top {top} {parameters} " + " ".join(sources), f"prep -top {top}"]
    # read_slang flattens the hierarchy, so the RTL's own checks are found by
    # their source file
    if not proof.get("rtl_checks"):
        script.append("chformal -remove a:src=*/rtl/*")
    script.append("setundef -zero -init")
    options = [f"mode {proof['mode']}"]
    if "depth" in proof:
        options.append(f"depth {proof['depth']}")
    text = "[options]\n" + "\n".join(options) + "\n\n[engines]\n" + proof["engine"] + "\n\n[script]\n"
    text += "\n".join(script) + "\n"
    sby = os.path.join(work, f"{name}.sby")
    with open(sby, "w") as handle:
        handle.write(text)
    with open(os.path.join(work, "sby.log"), "w") as log:
        try:
            subprocess.run(["sby", "-f", sby], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                           timeout=PROOF_TIMEOUT)
        except subprocess.TimeoutExpired:
            log.write("\ntime-out\n")
    with open(os.path.join(work, "sby.log")) as handle:
        log_text = handle.read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", log_text)
    verdict = status[-1].lower() if status else "error"
    judged = "as expected" if verdict == proof["expect"] else "NOT AS EXPECTED"
    failed = sorted({os.path.basename(place) for place in re.findall(r"failed assertion \S+ at (\S+?)\.\d", log_text)})
    print(f"{name:28s} {proof['mode']:5s} {proof['engine']:11s} {verdict:6s} (expected {proof['expect']}) "
          f"{judged}" + (f"; failed: {', '.join(failed)}" if failed else ""), flush=True)
    return verdict == proof["expect"]


# ============================================================================
# Structure: inputs of every macro come from rising-edge registers
# ============================================================================
# The input cone of the macros' ce_in, we_in, addr_in and wd_in pins, through
# combinational cells only, must hold no port of the partition, and every
# cell that drives it must be a flip-flop on the rising edge of clk or of a
# clock gate's output.
STRUCTURE_SCRIPT = """
hierarchy -top ref_partition
proc
flatten
opt_clean
select -set macros t:fakeram7_128x64
select -assert-count 16 @macros
select -set pins @macros %x:+[ce_in,we_in,addr_in,wd_in] @macros %d
select -set cone @pins %cie*
select -set drivers @cone %ci1 @cone %d
select -set flops @drivers t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe %u %u %u %u %u %u %i
select -set clocks @flops %x:+[CLK] @flops %d
select -set gates t:ICGx1_ASAP7_75t_R
select -set gated @gates %x:+[GCLK] @gates %d
select -count @pins
select -count @cone
select -count @drivers
select -count @flops
select -assert-none @cone i:* %i
select -assert-none @drivers @flops %d
select -assert-none @flops r:CLK_POLARITY=0 %i
select -assert-none @clocks w:clk @gated %u %d
select -assert-none @gates %x:+[CLK] @gates %d w:clk %d
"""


def check_structure(out, names):
    """Passes on the RTL; with a change named, shows whether the check finds it."""
    work = os.path.join(ROOT, out, "proofs", "macro_inputs" + "".join("_" + name for name in names))
    os.makedirs(work, exist_ok=True)
    rtl = copy_rtl(work, names)
    with open(os.path.join(ROOT, "designs", "ref_partition.json")) as handle:
        files = [os.path.join(rtl, os.path.basename(f)) for f in json.load(handle)["files"]]
    stubs = os.path.join(work, "stubs.sv")
    with open(stubs, "w") as handle:
        handle.write("(* blackbox *)\nmodule fakeram7_128x64 (input logic clk, input logic ce_in, input logic we_in,\n"
                     "    input logic [6:0] addr_in, input logic [63:0] wd_in, output logic [63:0] rd_out);\n"
                     "endmodule\n(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA,\n"
                     "    input logic SE, input logic CLK);\nendmodule\n")
    script = os.path.join(work, "macro_inputs.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang -j 1 --top ref_partition {stubs} " + " ".join(files) + "\n" + STRUCTURE_SCRIPT)
    with open(os.path.join(work, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-s", script], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "yosys.log")) as handle:
        counts = re.findall(r"^(\d+) objects\.$", handle.read(), re.M)
    verdict = "pass" if result.returncode == 0 else "fail"
    expect = "fail" if names else "pass"
    print(f"structure {' '.join(names) or 'RTL'}: {verdict} (expected {expect}); pins, cone, drivers, flip-flops: "
          f"{', '.join(counts)}; see {work}/yosys.log")
    return verdict == expect


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Survivor mutants on the bench, and their proofs")
    parser.add_argument("step", choices=["bench", "prove", "structure"])
    parser.add_argument("names", nargs="*", help="mutants (bench) or proofs (prove); default all")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs by test name; default all")
    args = parser.parse_args()
    try:
        if args.step == "bench":
            for name in args.names or ["original"] + SURVIVORS:
                if name != "original" and name not in MUTANTS:
                    raise CheckError(f"unknown mutant {name}")
                run_bench(name, args.out, args.runs)
            return 0
        if args.step == "structure":
            results = [check_structure(args.out, [])] + [check_structure(args.out, [n]) for n in args.names]
            return 0 if all(results) else 1
        failed = [name for name in (args.names or list(PROOFS)) if not run_proof(name, args.out)]
        print(f"{len(args.names or PROOFS) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
