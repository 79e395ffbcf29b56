#!/usr/bin/env python3
# ============================================================================
# xprop_reset.py : unknown control outputs after reset, Icarus
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH  = os.path.join("tests", "xprop_tb.sv")
MODELS = [
    os.path.join("tb", "models", "fakeram7_128x64.sv"),
    os.path.join("tb", "models", "fakeregfile_128x64.sv"),
    os.path.join("tb", "unit", "icg_model.sv"),
    os.path.join("tb", "unit", "tie_high_model.sv"),
    os.path.join("tb", "unit", "tie_low_model.sv"),
]
SELF_TEST_RECIPE = os.path.join("tests", "cases", "xprop", "axi_ready_reset.sed")
RUN_TIMEOUT      = 120
TILE_CYCLES      = 256

# Checked outputs and when each is checked. Edges count from the first rising
# edge of clk (edge 0). The bench starts with every register unknown, holds
# rst_n low at edges 0 to 3 and s_axi_aresetn at the aclk edges 2 and 4, and
# checks from edge 5 on. Edge 4 is the last at which reset acts, on the logic
# behind the rst_n pin register and on the aclk domain.
OUTPUTS = (
    ("det_valid",     "at every edge"),
    ("s_axi_awready", "at every edge"),
    ("s_axi_wready",  "at every edge"),
    ("s_axi_bvalid",  "at every edge"),
    ("s_axi_arready", "at every edge"),
    ("s_axi_rvalid",  "at every edge"),
    ("s_axi_bresp",   "while s_axi_bvalid is high"),
    ("s_axi_rresp",   "while s_axi_rvalid is high"),
    ("scan_out",      "at every edge, tied to 0"),
    ("det_data",      "from the first det_valid cycle"),
)

FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


class CheckError(Exception):
    """A step that could not run or an output that does not parse."""


# ============================================================================
# Build and run
# ============================================================================
def rtl_files(folder="rtl"):
    result = subprocess.run([sys.executable, os.path.join("flow", "rtl_files.py"), folder, "ref_builder"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise CheckError(f"flow/rtl_files.py {folder} ref_builder: {result.stderr.strip() or 'no files'}")
    return result.stdout.split()


def source_files(rtl):
    files = rtl + MODELS + [BENCH]
    missing = [path for path in files if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        raise CheckError(f"missing file {', '.join(missing)}")
    return files


def build_and_run(files, work):
    """Compile and simulate; returns the lines that the bench printed."""
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    program = os.path.join(work, "xprop.vvp")
    build_log = os.path.join(work, "build.log")
    run_log = os.path.join(work, "run.log")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    if os.path.exists(os.path.join(ROOT, program)):
        os.remove(os.path.join(ROOT, program))
    command = ["iverilog", "-g2012", "-s", "xprop_tb", "-o", program] + files
    with open(os.path.join(ROOT, build_log), "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(os.path.join(ROOT, program)):
        raise CheckError(f"build failed, see {build_log}")

    command = ["vvp", "-n", program]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation still running after {RUN_TIMEOUT} s")
    with open(os.path.join(ROOT, run_log), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {run_log}")
    return (result.stdout + result.stderr).splitlines()


# ============================================================================
# Bench output
# ============================================================================
def parse(lines):
    """Sort the bench's lines; a line that is not understood is an error."""
    parsed = {"checks": {}, "early": None, "axi": [], "done": None, "errors": []}
    for line in lines:
        fields = line.split()
        try:
            if not fields:
                continue
            if fields[0] == "CHECK" and len(fields) == 5:
                parsed["checks"][fields[1]] = tuple(int(text) for text in fields[2:])
            elif fields[0] == "EARLY" and len(fields) == 6:
                parsed["early"] = tuple(int(text) for text in fields[2:])
            elif fields[0] == "AXI" and len(fields) == 6:
                parsed["axi"].append((fields[1], int(fields[2], 16), int(fields[3], 16), fields[4], int(fields[5])))
            elif fields[0] == "DONE" and len(fields) == 5:
                parsed["done"] = tuple(int(text) for text in fields[1:])
            elif fields[0] == "HARNESS":
                parsed["errors"].append(line[len("HARNESS "):])
            elif not FINISH_LINE.match(line):
                raise ValueError
        except ValueError:
            parsed["errors"].append(f"unparsed line: {line}")
    return parsed


def evaluate(parsed):
    """Print one line per output and the run's errors; returns (passed, failed, unknown outputs)."""
    passed = 0
    failed = 0
    unknown = {}
    for name, condition in OUTPUTS:
        if name not in parsed["checks"]:
            print(f"FAIL {name:14} no result from the bench")
            failed += 1
            continue
        checked, bad, first = parsed["checks"][name]
        if checked == 0:
            print(f"FAIL {name:14} never checked ({condition})")
            failed += 1
        elif bad:
            what = "not 0" if name == "scan_out" else "X"
            print(f"FAIL {name:14} {what} first at edge {first}, at {bad} of {checked} edges checked {condition}")
            failed += 1
            unknown[name] = first
        else:
            print(f"pass {name:14} known at all {checked} edges checked {condition}")
            passed += 1

    early = parsed["early"]
    if early is None:
        parsed["errors"].append("no det_data result before the first valid cycle")
    elif early[0]:
        count, first, last, first_valid = early
        before = f"the first det_valid cycle at edge {first_valid}" if first_valid >= 0 else "any det_valid cycle"
        print(f"note {'det_data':14} X at {count} edges from {first} to {last}, before {before}, allowed")

    writes = [record for record in parsed["axi"] if record[0] == "write"]
    reads = [record for record in parsed["axi"] if record[0] == "read"]
    for kind, address, data, response, edge in parsed["axi"]:
        print(f"note {'AXI ' + kind:14} 0x{address:03X} data 0x{data:08X} answered {response} at edge {edge}")
    if not writes:
        parsed["errors"].append("the AXI write got no response")
    if not reads:
        parsed["errors"].append("the AXI read got no response")

    done = parsed["done"]
    if done is None:
        parsed["errors"].append("the bench did not finish")
    else:
        check_from, last_edge, valid_cycles, aclk_rises = done
        print(f"note {'run':14} edges {check_from} to {last_edge} checked, det_valid high at {valid_cycles} edges, "
              f"aclk rose {aclk_rises} times")
        if valid_cycles != TILE_CYCLES:
            parsed["errors"].append(f"det_valid high at {valid_cycles} edges, one tile gives {TILE_CYCLES}")
        if aclk_rises == 0:
            parsed["errors"].append("aclk never rose")

    for text in parsed["errors"]:
        print(f"FAIL {'run':14} {text}")
        failed += 1
    return passed, failed, unknown


def check(files, work):
    """Build, run and report; returns (failed, unknown outputs)."""
    lines = build_and_run(files, work)
    passed, failed, unknown = evaluate(parse(lines))
    print(f"{passed} passed, {failed} failed")
    return failed, unknown


# ============================================================================
# Self-test
# ============================================================================
def read_recipe(path):
    """Return the target file and the outputs expected to show X."""
    target = None
    expected = []
    with open(os.path.join(ROOT, path)) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["#", "target"] and len(fields) == 3:
                target = fields[2]
            elif fields[:2] == ["#", "expect"]:
                expected += fields[2:]
    if target is None or not expected:
        raise CheckError(f"{path}: no '# target FILE' or '# expect OUTPUT' line")
    return target, expected


def self_test(output):
    """Check a copy of the RTL with one reset removed; passes only if X is reported."""
    work = os.path.join(output, "self_test")
    copy = os.path.join(work, "rtl")
    try:
        if not os.path.isfile(os.path.join(ROOT, SELF_TEST_RECIPE)):
            raise CheckError(f"missing file {SELF_TEST_RECIPE}")
        target, expected = read_recipe(SELF_TEST_RECIPE)
        rtl = rtl_files()
        if target not in rtl:
            raise CheckError(f"{SELF_TEST_RECIPE}: {target} is not in the RTL of ref_builder")
        source_files(rtl)

        # copy of the RTL, the target through the recipe
        if os.path.isdir(os.path.join(ROOT, copy)):
            shutil.rmtree(os.path.join(ROOT, copy))
        os.makedirs(os.path.join(ROOT, copy))
        copied = []
        for path in rtl:
            destination = os.path.join(copy, os.path.basename(path))
            if path == target:
                with open(os.path.join(ROOT, destination), "w") as stream:
                    result = subprocess.run(["sed", "-f", SELF_TEST_RECIPE, path], cwd=ROOT, stdout=stream)
                if result.returncode != 0:
                    raise CheckError(f"sed -f {SELF_TEST_RECIPE} {path} failed")
                with open(os.path.join(ROOT, path)) as original, open(os.path.join(ROOT, destination)) as changed:
                    if original.read() == changed.read():
                        raise CheckError(f"{SELF_TEST_RECIPE} leaves {path} unchanged")
            else:
                shutil.copyfile(os.path.join(ROOT, path), os.path.join(ROOT, destination))
            copied.append(destination)

        print(f"self-test: {target} through {SELF_TEST_RECIPE}, copy in {copy}")
        failed, unknown = check(source_files(copied), work)
    except (CheckError, OSError) as error:
        print(f"FAIL self-test: {error}")
        return 1

    caught = [name for name in expected if name in unknown]
    if failed and caught:
        edges = ", ".join(f"{name} at edge {unknown[name]}" for name in caught)
        print(f"self-test passed: the removed reset shows as X ({edges})")
        return 0
    print(f"FAIL self-test: no X reported on {', '.join(expected)}")
    return 1


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Simulate ref_builder in Icarus from an unknown start through both resets, one tile "
                    "and one AXI4-Lite write and read, and fail on any unknown control output.")
    parser.add_argument("--self-test", action="store_true",
                        help=f"check a copy of the RTL changed by {SELF_TEST_RECIPE}; "
                             "passes only if the check reports an X")
    parser.add_argument("--output", default=os.path.join("build", "xprop"),
                        help="work folder below the repository (default build/xprop)")
    parser.add_argument("--rtl", default="rtl",
                        help="RTL folder below the repository (default rtl)")
    arguments = parser.parse_args()

    start = time.monotonic()
    if arguments.self_test:
        status = self_test(arguments.output)
    else:
        try:
            failed, _ = check(source_files(rtl_files(arguments.rtl)), arguments.output)
            status = 1 if failed else 0
        except (CheckError, OSError) as error:
            print(f"FAIL: {error}")
            status = 1
    print(f"run time {time.monotonic() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
