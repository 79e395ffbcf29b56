#!/usr/bin/env python3
# ============================================================================
# compare_model.py : RTL against the reference model on generated traces
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ref_model import OKAY, REFERENCE_BITS, SLOT_BITS, unpack_slots  # noqa: E402
from trace import TraceError, data_digits, read_input, read_output  # noqa: E402

# ============================================================================
# Scenarios
# ============================================================================
# Seeds are fixed, so that every run sees the same traces. The tile count
# applies to the full-rate and gapped scenarios only.
SCENARIOS = (
    ("full-rate", 11),
    ("gapped",    12),
    ("bad",       13),
    ("config",    14),
    ("reset",     15),
)
TILES          = 3
LANE_COUNTS    = (4, 3)
JOBS           = 2
SIM_TIMEOUT    = 300
WRITE_MARGIN   = 64
REPORT_LIMIT   = 12
MAX_CYCLES     = 32768
MAX_WRITES     = 1024
COUNTERS       = 1024
BINS           = 64
SELF_TEST_CASE = os.path.join("tests", "cases", "compare_model", "wrong_noise.toml")
CELL_MODELS    = ("icg_model.sv", "tie_high_model.sv", "tie_low_model.sv")

FINISH_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t:|Verilator: )")


class CheckError(Exception):
    """A step that could not run or a file that does not parse."""


# ============================================================================
# Build
# ============================================================================
def rtl_files(level):
    result = subprocess.run([sys.executable, "flow/rtl_files.py", "rtl", level], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise CheckError(f"flow/rtl_files.py rtl {level}: {result.stderr.strip() or 'no files'}")
    return result.stdout.split()


def lane_config(lanes, work):
    """Return the configuration package to compile for a lane count."""
    original = os.path.join("rtl", "ref_config.sv")
    with open(os.path.join(ROOT, original)) as stream:
        text = stream.read()
    pattern = re.compile(r"localparam int LANES = \d+;")
    if len(pattern.findall(text)) != 1:
        raise CheckError(f"{original}: no single 'localparam int LANES = N;' line")
    if f"localparam int LANES = {lanes};" in text:
        return original
    copy = os.path.join(work, "ref_config.sv")
    with open(os.path.join(ROOT, copy), "w") as stream:
        stream.write(pattern.sub(f"localparam int LANES = {lanes};", text))
    return copy


def build(lanes, work):
    """Verilate the harness with the block; returns the binary's path."""
    config = lane_config(lanes, work)
    files = []
    for path in rtl_files("ref_builder") + rtl_files("ref_partition"):
        if path not in files:
            files.append(path)
    files = [config if path == os.path.join("rtl", "ref_config.sv") else path for path in files]
    models = sorted(os.path.join("tb", "models", name)
                    for name in os.listdir(os.path.join(ROOT, "tb", "models")) if name.endswith(".sv"))
    files += models + [os.path.join("tb", "unit", name) for name in CELL_MODELS]
    files.append(os.path.join("tests", "compare_tb.sv"))
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"missing source {path}")

    objects = os.path.join(work, "obj")
    log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "compare_tb",
               "-Mdir", objects] + files
    with open(os.path.join(ROOT, log), "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"verilator: {error}")
    binary = os.path.join(objects, "Vcompare_tb")
    if result.returncode != 0 or not os.path.isfile(os.path.join(ROOT, binary)):
        raise CheckError(f"build failed, see {log}")
    return binary


# ============================================================================
# Traces
# ============================================================================
def run_tool(command, log):
    with open(os.path.join(ROOT, log), "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command[1:3])} failed, see {log}")


def make_traces(name, seed, lanes, work):
    """Write the input trace and the model's output trace; returns their paths."""
    stem = os.path.join(work, name)
    input_trace = stem + ".input.trace"
    expected = stem + ".expected.trace"
    run_tool([sys.executable, "model/make_trace.py", name, input_trace, "--seed", str(seed),
              "--lanes", str(lanes), "--tiles", str(TILES)], stem + ".make_trace.log")
    run_tool([sys.executable, "model/run_model.py", input_trace, expected, "--lanes", str(lanes)],
             stem + ".run_model.log")
    return input_trace, expected


def write_stimulus(cycles, stem):
    """Write the harness's $readmemh files; returns (cycle file, write file, writes)."""
    if len(cycles) > MAX_CYCLES:
        raise CheckError(f"{len(cycles)} cycles, the harness holds {MAX_CYCLES}")
    writes = [(n, address, data, strobe) for n, record in enumerate(cycles)
              for address, data, strobe in record.writes]
    if len(writes) > MAX_WRITES:
        raise CheckError(f"{len(writes)} writes, the harness holds {MAX_WRITES}")

    cycle_file = stem + ".cycles.hex"
    with open(os.path.join(ROOT, cycle_file), "w") as stream:
        for record in cycles:
            flags = (record.rst_n << 1) | record.fs_valid
            stream.write(f"{flags:x}{record.fs_side:08x}{record.fs_data:0256x}\n")
    write_file = stem + ".writes.hex"
    with open(os.path.join(ROOT, write_file), "w") as stream:
        for n, address, data, strobe in writes:
            stream.write(f"{n:08x}{address:04x}{data:08x}{strobe:x}\n")
    return cycle_file, write_file, writes


# ============================================================================
# Harness output
# ============================================================================
def parse_harness(lines, digits):
    """Sort the harness's lines into records; an unknown line is an error."""
    parsed = {"V": {}, "B": [], "R": {}, "C": [], "H": [], "S": [], "DONE": None, "errors": []}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind = fields[0] if fields else ""
            if kind == "V" and len(fields) == 3 and len(fields[2]) == digits:
                cycle = int(fields[1])
                if cycle in parsed["V"]:
                    raise ValueError("cycle printed twice")
                parsed["V"][cycle] = int(fields[2], 16)
            elif kind == "B" and len(fields) == 3:
                parsed["B"].append((int(fields[1]), int(fields[2])))
            elif kind == "R" and len(fields) == 4:
                parsed["R"][int(fields[1], 16)] = (int(fields[2]), int(fields[3], 16))
            elif kind == "C" and len(fields) == 4:
                parsed["C"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif kind == "H" and len(fields) == 6:
                parsed["H"].append(tuple(int(text) for text in fields[1:]))
            elif kind == "S" and len(fields) == 2:
                parsed["S"].append(int(fields[1]))
            elif kind == "DONE" and len(fields) == 3:
                parsed["DONE"] = (int(fields[1]), int(fields[2]))
            elif kind == "HARNESS":
                parsed["errors"].append(line)
            elif not FINISH_LINE.match(line):
                raise ValueError("unknown line")
        except ValueError as error:
            parsed["errors"].append(f"line {number}: {error}: {line!r}")
    return parsed


def slot_text(value):
    return f"reference {value & ((1 << REFERENCE_BITS) - 1)} noise {value >> REFERENCE_BITS}"


def compare(parsed, expected_path, cycles, writes, lanes):
    """Return the list of differences between the harness output and the model."""
    problems = list(parsed["errors"])
    try:
        metadata, outputs, registers, counters = read_output(os.path.join(ROOT, expected_path))
    except (OSError, TraceError) as error:
        return problems + [f"expected trace: {error}"]
    if int(metadata.get("lanes", 0)) != lanes:
        problems.append(f"expected trace is for lanes {metadata.get('lanes')}, not {lanes}")
    if len(outputs) != len(cycles):
        problems.append(f"expected trace has {len(outputs)} cycles, the input {len(cycles)}")

    # output stream
    slots = 4 * lanes
    expected_valid = {n: record.det_data for n, record in enumerate(outputs) if record.det_valid}
    for cycle in sorted(set(expected_valid) | set(parsed["V"])):
        if cycle not in parsed["V"]:
            problems.append(f"cycle {cycle}: det_valid expected, not seen")
            continue
        if cycle not in expected_valid:
            problems.append(f"cycle {cycle}: det_valid seen, not expected")
            continue
        got = unpack_slots(parsed["V"][cycle], slots)
        want = unpack_slots(expected_valid[cycle], slots)
        for slot in range(slots):
            if got[slot] != want[slot]:
                expected_field = want[slot][0] | (want[slot][1] << REFERENCE_BITS)
                got_field = got[slot][0] | (got[slot][1] << REFERENCE_BITS)
                problems.append(f"cycle {cycle} slot {slot}: expected {slot_text(expected_field)}, "
                                f"got {slot_text(got_field)}")

    # trace writes, answered OKAY when rst_n stays high while they can arrive
    if [n for n, _ in parsed["B"]] != [n for n, *_ in writes]:
        problems.append(f"write responses for cycles {[n for n, _ in parsed['B']]}, "
                        f"trace writes at {[n for n, *_ in writes]}")
    for n, response in parsed["B"]:
        window = cycles[n:n + WRITE_MARGIN + 1]
        if not all(record.rst_n for record in window):
            problems.append(f"write at cycle {n}: rst_n falls while it can arrive, response not determined")
        elif response != OKAY:
            problems.append(f"write at cycle {n}: response {response}, expected {OKAY}")

    # registers
    for offset in sorted(registers):
        if offset not in parsed["R"]:
            problems.append(f"register {offset:04x}: not read")
        elif parsed["R"][offset] != registers[offset]:
            response, value = registers[offset]
            got_response, got_value = parsed["R"][offset]
            problems.append(f"register {offset:04x}: expected response {response} data {value:08x}, "
                            f"got response {got_response} data {got_value:08x}")

    # histogram, frozen copy first, the other one after the swap
    copies = [copy for copy, _, _ in parsed["C"]]
    if sorted(copies) != [0, 1]:
        problems.append(f"histogram copies read: {copies}, expected 0 and 1")
    for copy, response, status in parsed["C"]:
        if response != OKAY:
            problems.append(f"STATUS before reading copy {copy}: response {response}")
    if parsed["S"] != [OKAY]:
        problems.append(f"swap write responses {parsed['S']}, expected [{OKAY}]")
    seen = {}
    for copy, region, bin_index, response, count in parsed["H"]:
        key = (copy, region, bin_index)
        if key in seen:
            problems.append(f"counter copy {copy} region {region} bin {bin_index}: read twice")
        if response != OKAY:
            problems.append(f"counter copy {copy} region {region} bin {bin_index}: response {response}")
        seen[key] = count
    for copy in set(copies):
        for index in range(COUNTERS):
            key = (copy, index // BINS, index % BINS)
            want = counters.get(key, 0)
            if key not in seen:
                problems.append(f"counter copy {copy} region {key[1]} bin {key[2]}: not read")
            elif seen[key] != want:
                problems.append(f"counter copy {copy} region {key[1]} bin {key[2]}: expected {want}, "
                                f"got {seen[key]}")

    if parsed["DONE"] != (len(cycles), len(writes)):
        problems.append(f"harness end record {parsed['DONE']}, expected {(len(cycles), len(writes))}")
    return problems


def simulate(binary, cycle_file, write_file, cycles, writes, log):
    command = [binary, f"+stimulus={cycle_file}", f"+cycles={len(cycles)}",
               f"+writes={write_file}", f"+write_count={len(writes)}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {SIM_TIMEOUT} s")
    with open(os.path.join(ROOT, log), "w") as stream:
        stream.write(result.stdout)
        stream.write(result.stderr)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    if result.returncode != 0:
        lines.append(f"HARNESS exit code {result.returncode}")
    return lines


# ============================================================================
# One scenario
# ============================================================================
def run_scenario(binary, name, seed, lanes, work, expected_override=None):
    """Run one scenario; returns (list of problems, summary figures)."""
    input_trace, expected = make_traces(name, seed, lanes, work)
    if expected_override is not None:
        expected = expected_override(expected)
    try:
        _, cycles = read_input(os.path.join(ROOT, input_trace))
    except (OSError, TraceError) as error:
        raise CheckError(f"input trace: {error}")
    stem = os.path.join(work, name)
    cycle_file, write_file, writes = write_stimulus(cycles, stem)
    lines = simulate(binary, cycle_file, write_file, cycles, writes, stem + ".sim.log")
    parsed = parse_harness(lines, data_digits(lanes))
    problems = compare(parsed, expected, cycles, writes, lanes)
    counted = sum(1 for *_, count in parsed["H"] if count)
    figures = f"{len(cycles)} cycles, {len(parsed['V'])} output cycles, {len(writes)} writes, {counted} non-zero counters"
    return problems, figures


def report(label, problems, figures):
    if problems:
        print(f"FAIL {label}: {len(problems)} mismatches ({figures})")
        for text in problems[:REPORT_LIMIT]:
            print(f"    {text}")
        if len(problems) > REPORT_LIMIT:
            print(f"    ... {len(problems) - REPORT_LIMIT} more")
    else:
        print(f"pass {label}: {figures}")


def run_lanes(lanes, names, output):
    """Build and run every scenario for one lane count; returns (passed, failed)."""
    work = os.path.join(output, f"lanes{lanes}")
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    start = time.monotonic()
    try:
        binary = build(lanes, work)
    except CheckError as error:
        for name in names:
            print(f"FAIL lanes {lanes} {name}: {error}")
        return 0, len(names)
    print(f"built lanes {lanes} in {time.monotonic() - start:.0f} s")

    passed = failed = 0
    for name, seed in SCENARIOS:
        if name not in names:
            continue
        label = f"lanes {lanes} {name:<9}"
        start = time.monotonic()
        try:
            problems, figures = run_scenario(binary, name, seed, lanes, work)
        except CheckError as error:
            problems, figures = [str(error)], "not run"
        report(label, problems, f"{figures}, {time.monotonic() - start:.0f} s")
        if problems:
            failed += 1
        else:
            passed += 1
    return passed, failed


# ============================================================================
# Self-test
# ============================================================================
def self_test(output):
    """Compare against a wrong expected trace; passes only if exactly that mismatch is reported."""
    try:
        with open(os.path.join(ROOT, SELF_TEST_CASE), "rb") as stream:
            case = tomllib.load(stream)
        name, seed, lanes = case["scenario"], int(case["seed"]), int(case["lanes"])
        valid_index, slot, noise_xor = int(case["valid_cycle"]), int(case["slot"]), int(case["noise_xor"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL self-test: {SELF_TEST_CASE}: {error}")
        return 1
    work = os.path.join(output, "self_test")
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    target = {}

    def spoil(expected):
        wrong = os.path.join(work, f"{name}.wrong.trace")
        with open(os.path.join(ROOT, expected)) as stream:
            lines = stream.read().splitlines()
        valid = [i for i, line in enumerate(lines) if re.match(r"^\d+ 1 ", line)]
        if valid_index >= len(valid) or slot >= 4 * lanes or not 0 < noise_xor < 1 << 16:
            raise CheckError(f"{SELF_TEST_CASE}: cycle, slot or noise change out of range")
        cycle, flag, data = lines[valid[valid_index]].split()
        word = int(data, 16) ^ (noise_xor << (SLOT_BITS * slot + REFERENCE_BITS))
        lines[valid[valid_index]] = f"{cycle} {flag} {word:0{len(data)}x}"
        target["text"] = f"cycle {cycle} slot {slot}: "
        with open(os.path.join(ROOT, wrong), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return wrong

    # The build of the normal run is reused when it is up to date.
    build_work = os.path.join(output, f"lanes{lanes}")
    os.makedirs(os.path.join(ROOT, build_work), exist_ok=True)
    try:
        binary = build(lanes, build_work)
        problems, figures = run_scenario(binary, name, seed, lanes, work, spoil)
    except CheckError as error:
        print(f"FAIL self-test: {error}")
        return 1
    print(f"self-test lanes {lanes} {name}: the comparison reported {len(problems)} mismatches ({figures})")
    for text in problems[:REPORT_LIMIT]:
        print(f"    {text}")
    if len(problems) == 1 and problems[0].startswith(target["text"]):
        print(f"self-test passed: the comparison reported the changed slot ({target['text'].rstrip(': ')})")
        return 0
    print("FAIL self-test: expected exactly one mismatch, "
          f"at {target.get('text', 'the changed slot').rstrip(': ')}")
    return 1


# ============================================================================
# Main
# ============================================================================
def main(argv=None):
    names = [name for name, _ in SCENARIOS]
    parser = argparse.ArgumentParser(
        description="Compare the RTL of ref_builder with the reference model on generated traces, "
                    "for LANES = 4 and 3.",
        epilog="Command line: python3 scripts/compare_model.py "
               "(all scenarios, both lane counts, about a minute on 2 threads with the builds), or "
               "python3 scripts/compare_model.py --self-test. Output goes to build/compare/.")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, action="append",
                        help="lane count to run (repeatable; default both)")
    parser.add_argument("--scenario", choices=names, action="append",
                        help="scenario to run (repeatable; default all)")
    parser.add_argument("--self-test", action="store_true",
                        help=f"run against the wrong expected trace of {SELF_TEST_CASE}; "
                             "passes only if the comparison reports that mismatch")
    parser.add_argument("--output", default=os.path.join("build", "compare"),
                        help="work folder below the repository root (default build/compare)")
    args = parser.parse_args(argv)

    start = time.monotonic()
    if args.self_test:
        status = self_test(args.output)
        print(f"run time {time.monotonic() - start:.0f} s")
        return status

    passed = failed = 0
    for lanes in args.lanes or LANE_COUNTS:
        good, bad = run_lanes(lanes, args.scenario or names, args.output)
        passed += good
        failed += bad
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
