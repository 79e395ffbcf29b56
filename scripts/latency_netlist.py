#!/usr/bin/env python3
# ============================================================================
# latency_netlist.py : workload latency on the RTL and the netlists
# ============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "dff.v")
CLOCK_GATE_MODEL = os.path.join("tb", "unit", "icg_model.sv")
# The RTL instantiates the clock gate and, in the revision bits, the tie
# cells; their models join the RTL in a simulation of the RTL.
RTL_CELL_MODELS = (CLOCK_GATE_MODEL, os.path.join("tb", "unit", "tie_high_model.sv"),
                   os.path.join("tb", "unit", "tie_low_model.sv"))
SELF_TEST_CASE = os.path.join("tests", "cases", "latency_netlist", "late_valid.sed")
TEST = "+test=workload"
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1200

# The kit's models hold user primitives for its latches and flip-flops, which
# Verilator cannot read. Each definition sits behind its own guard, so the
# guards are defined, and the flow's dff.v and the project's clock gate model
# stand in for the flip-flops and the clock gate.
PRIMITIVE_GUARDS = ("latch", "latch_r", "latch_s", "latch_sr", "dff", "dff_err", "dff_r", "dff_r_err",
                    "dff_s", "dff_s_err", "dff_sr", "dff_sr_err")

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", re.M)
FIGURE = re.compile(r"^FIGURE latency_cycles (-?\d+)\s*$", re.M)


class CheckError(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


# ============================================================================
# Cell models
# ============================================================================
# The kit ships RVT models only. The LVT and SLVT cells have the same
# functions, so copies with the suffix renamed are written under the run's
# folder for them.
def cell_models(work):
    sources = [require(os.path.join(CELL_MODELS, name)) for name in KIT_FILES]
    sources.append(require(os.path.join(ROOT, CLOCK_GATE_MODEL)))
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    models = list(sources)
    for suffix in ("L", "SL"):
        for source in sources:
            with open(source) as stream:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", stream.read())
            copy = os.path.join(folder, f"{suffix}_{os.path.basename(source)}")
            with open(copy, "w") as stream:
                stream.write(text)
            models.append(copy)
    return models


def check_cells(netlists, models):
    defined = set()
    for path in models:
        with open(path) as stream:
            defined.update(match.group(1) for match in MODULE.finditer(stream.read()))
    missing = set()
    for path in netlists:
        with open(path) as stream:
            missing.update(master for master in INSTANCE.findall(stream.read()) if master not in defined)
    if missing:
        raise CheckError(f"no model for the cells {' '.join(sorted(missing))}")


# ============================================================================
# Build and run
# ============================================================================
def verilator(name, files, defines, top, work, jobs, timescale):
    folder = os.path.join(work, name)
    log = os.path.join(work, f"{name}_build.log")
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    shutil.rmtree(folder, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", timescale, "--top-module", top, "--build-jobs", str(jobs), "-j", str(jobs),
               "-Mdir", folder] + [f"+define+{define}" for define in defines] + files
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: build took over {BUILD_TIMEOUT} s, see {log}")
    program = os.path.join(folder, f"V{top}")
    if result.returncode != 0 or not os.path.isfile(program):
        raise CheckError(f"{name}: build failed, see {log}")
    return program, time.time() - start


def run(name, program, period_ns, work):
    log = os.path.join(work, f"{name}_workload.log")
    command = [program, TEST, f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: the workload ran over {RUN_TIMEOUT} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    return judge(name, text, result.returncode, log), time.time() - start


# The bench passes when its last line is BENCH PASS (Verilator's own closing
# lines start with '- ') and nothing reports an error.
def judge(name, text, status, log):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("the last line is not BENCH PASS")
    errors = [line for line in text.splitlines() if "BENCH FAIL" in line or "%Error" in line]
    if errors:
        problems.append(f"the bench reports: {errors[0].strip()}")
    figures = FIGURE.findall(text)
    if len(figures) != 1:
        problems.append(f"{len(figures)} latency_cycles figures printed, expected one")
    latency = int(figures[0]) if len(figures) == 1 else None
    return {"name": name, "latency": latency, "problems": problems, "log": log}


# ============================================================================
# Main
# ============================================================================
def measure(arguments, work):
    with open(require(os.path.join(ROOT, "designs", "ref_builder.json"))) as stream:
        design = json.load(stream)
    bench = design["bench"]
    if TEST not in bench["plusargs"]:
        raise CheckError(f"the bench has no run {TEST}")
    period_ns = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"
    rtl = [require(os.path.join(ROOT, path)) for path in design["files"]]
    bench_files = [require(os.path.join(ROOT, path)) for path in bench["files"]]
    netlists = [require(arguments.partition_netlist), require(arguments.top_netlist)]
    os.makedirs(work, exist_ok=True)

    models = cell_models(work)
    check_cells(netlists, models)
    guards = [f"_udp_def_altos_{name}_" for name in PRIMITIVE_GUARDS]
    rtl_models = [require(os.path.join(ROOT, path)) for path in RTL_CELL_MODELS]

    results = []
    rtl_program, rtl_build = verilator("rtl", rtl + rtl_models + bench_files, [], bench["top"], work,
                                       arguments.jobs, timescale)
    gate_program, gate_build = verilator("netlist", models + netlists + bench_files, guards, bench["top"], work,
                                         arguments.jobs, timescale)
    for name, program, build in (("rtl", rtl_program, rtl_build), ("netlist", gate_program, gate_build)):
        result, seconds = run(name, program, period_ns, work)
        result["build"] = build
        result["run"] = seconds
        results.append(result)
    return results


def report(results, arguments, work):
    rtl, netlist = results
    if rtl["latency"] is not None and netlist["latency"] is not None and rtl["latency"] != netlist["latency"]:
        netlist["problems"].append(f"latency {netlist['latency']} differs from the RTL's {rtl['latency']}")
    lines = [f"Workload ({TEST}) on the RTL and on the synthesized netlists",
             f"top netlist        {arguments.top_netlist}",
             f"partition netlist  {arguments.partition_netlist}",
             "",
             f"{'run':<9} {'latency':>8} {'build s':>8} {'run s':>7}  verdict"]
    for result in results:
        latency = "-" if result["latency"] is None else str(result["latency"])
        verdict = "pass" if not result["problems"] else "FAIL: " + "; ".join(result["problems"])
        lines.append(f"{result['name']:<9} {latency:>8} {result['build']:>8.0f} {result['run']:>7.1f}  {verdict}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    failed = [result for result in results if result["problems"]]
    for result in failed:
        print(f"log {result['log']}")
    return not failed


def self_test(arguments):
    # The bad netlist delays det_valid by one register, so the bench must
    # fail and the netlist's latency must differ from the RTL's.
    work = os.path.join(arguments.out, "self_test")
    os.makedirs(work, exist_ok=True)
    case = require(os.path.join(ROOT, SELF_TEST_CASE))
    bad = os.path.join(work, "late_valid_1_synth.v")
    with open(bad, "w") as stream:
        subprocess.run(["sed", "-f", case, require(arguments.top_netlist)], stdout=stream, check=True)
    with open(bad) as stream:
        if "late_valid_reg" not in stream.read():
            raise CheckError(f"{SELF_TEST_CASE} changed nothing in {arguments.top_netlist}")
    arguments.top_netlist = bad
    results = measure(arguments, work)
    if report(results, arguments, work):
        print("latency_netlist.py passed the late det_valid netlist")
        return False
    # The bench stops at its first mismatch, here the missing first det_valid
    # cycle, before it prints the latency figure.
    rtl, netlist = results
    late = [problem for problem in netlist["problems"] if "differs from the RTL" in problem or "det_valid" in problem]
    if rtl["problems"] or not late:
        print("latency_netlist.py failed the late det_valid netlist, but not on its output timing")
        return False
    print(f"latency_netlist.py failed the late det_valid netlist as it must ({late[0]})")
    return True


def main():
    parser = argparse.ArgumentParser(description="workload latency on the RTL and the netlists")
    parser.add_argument("--top-netlist", default="build/ref_builder/1_synth.v")
    parser.add_argument("--partition-netlist", default="build/ref_partition/1_synth.v")
    parser.add_argument("--out", default="build/latency")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    label = "LATENCY SELF-TEST" if arguments.self_test else "LATENCY"
    try:
        if arguments.self_test:
            passed = self_test(arguments)
        else:
            passed = report(measure(arguments, arguments.out), arguments, arguments.out)
    except CheckError as error:
        print(f"{label} FAIL: {error}")
        return 1
    print(f"{label} PASS" if passed else f"{label} FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
