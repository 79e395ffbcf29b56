#!/usr/bin/env python3
# ============================================================================
# level_skew.py : clock skew and insertion delay across levels
# ============================================================================
import argparse
import sys
import tomllib
from fnmatch import fnmatch

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
PARTITIONS = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
COLUMNS = ["mode", "corner", "clock", "period", "scope", "kind", "port", "latency", "pin"]
# Port registers must lie within sign-off's port window of their level's mean
# (share of the period, least ps). The same window holds each copy's mean to
# the top's, because each level's port budgets count from its own mean.
WINDOW = {"asap7": (0.05, 30.0)}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
def read_limits(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {path}: {error}")
    kit = limits.get("kit")
    if kit not in WINDOW:
        raise Unreadable(f"limits {path}: no port window is known for kit {kit!r}")
    return limits


def clock_period(limits, path, clock, mode):
    """The first [[timing.clock]] entry that matches binds, as in sign-off."""
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", "*")
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes")
        if not any(fnmatch(clock, name) for name in names):
            continue
        if modes is not None and mode not in modes:
            continue
        if "period_ns" not in entry:
            raise Unreadable(f"limits {path}: the entry for {clock} in {mode} has no period_ns")
        return entry["period_ns"] * 1000.0
    raise Unreadable(f"limits {path}: no clock entry for {clock} in mode {mode}")


def window(limits, period):
    share, floor = WINDOW[limits["kit"]]
    return max(share * period, floor)


# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
def read_sinks(path):
    rows = []
    means = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"sinks {path}: {error}")
    with stream:
        header = None
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# top_mean\t"):
                fields = line.split("\t")
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{number}: unparsed line: {line}")
                means[fields[1]] = float(fields[2])
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise Unreadable(f"{path}:{number}: columns {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["period"] = float(row["period"])
                row["latency"] = float(row["latency"])
                row["port"] = int(row["port"])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            if row["kind"] not in ("flop", "macro"):
                raise Unreadable(f"{path}:{number}: unknown sink kind {row['kind']}")
            rows.append(row)
    if header is None or not rows:
        raise Unreadable(f"sinks {path}: no sink rows")
    return rows, means


def mean(values):
    return sum(values) / len(values)


# ----------------------------------------------------------------------------
# Figures of one session and clock
# ----------------------------------------------------------------------------
def judge_clock(session, clock, rows, top_mean, partitions, levels):
    mode, corner = session
    lines = []
    misses = []
    scopes = {}
    for row in rows:
        scopes.setdefault(row["scope"], []).append(row)
    unknown = sorted(set(scopes) - {"top"} - set(partitions))
    if unknown:
        raise Unreadable(f"{mode} {corner} {clock}: sinks in unknown scopes {unknown}")
    if "top" not in scopes:
        raise Unreadable(f"{mode} {corner} {clock}: the top has no sink")

    flop_means = {}
    for scope in ["top"] + partitions:
        if scope not in scopes:
            if clock == "clk":
                raise Unreadable(f"{mode} {corner}: {scope} has no sink on clk")
            continue
        flops = [row["latency"] for row in scopes[scope] if row["kind"] == "flop"]
        if not flops:
            raise Unreadable(f"{mode} {corner} {clock}: {scope} has no flip-flop")
        flop_means[scope] = mean(flops)

    if top_mean is None:
        raise Unreadable(f"{mode} {corner} {clock}: the session gave no top mean")
    if abs(flop_means["top"] - top_mean) > 0.5:
        raise Unreadable(f"{mode} {corner} {clock}: the top's flip-flops average {flop_means['top']:.1f} ps, "
                         f"but its port budgets counted from {top_mean:.1f} ps")

    for scope in ["top"] + partitions:
        if scope not in scopes:
            continue
        limits, limits_path = levels["top" if scope == "top" else "partition"]
        period = clock_period(limits, limits_path, clock, mode)
        periods = {row["period"] for row in scopes[scope]}
        if periods != {period}:
            raise Unreadable(f"{mode} {corner} {clock}: period {sorted(periods)} ps in the session, "
                             f"{period:.0f} ps in {limits_path}")
        bound = window(limits, period)
        latencies = [row["latency"] for row in scopes[scope]]
        flops = sum(1 for row in scopes[scope] if row["kind"] == "flop")
        macros = len(latencies) - flops
        ports = [row for row in scopes[scope] if row["port"] and row["kind"] == "flop"]
        if not ports:
            raise Unreadable(f"{mode} {corner} {clock}: {scope} has no port register")
        centre = flop_means[scope]
        worst = max(ports, key=lambda row: abs(row["latency"] - centre))
        port_skew = abs(worst["latency"] - centre)
        offset = centre - flop_means["top"]
        lines.append(f"{mode:<6} {corner:<6} {clock:<5} {scope:<13} {flops:6d} {macros:6d} {centre:8.1f} "
                     f"{min(latencies):8.1f} {max(latencies):8.1f} {max(latencies) - min(latencies):8.1f} "
                     f"{len(ports):6d} {port_skew:9.1f} {offset:8.1f} {bound:7.1f}")
        if port_skew > bound:
            misses.append(f"{mode} {corner} {clock} {scope}: port register {worst['pin']} at {worst['latency']:.1f} ps, "
                          f"{port_skew:.1f} ps from the mean {centre:.1f} ps (limit {bound:.1f})")
        if abs(offset) > bound:
            misses.append(f"{mode} {corner} {clock} {scope}: mean {centre:.1f} ps is {offset:+.1f} ps off the top's "
                          f"{flop_means['top']:.1f} ps (limit {bound:.1f})")

    latencies = [row["latency"] for row in rows]
    lines.append(f"{mode:<6} {corner:<6} {clock:<5} {'block':<13} "
                 f"{sum(1 for row in rows if row['kind'] == 'flop'):6d} "
                 f"{sum(1 for row in rows if row['kind'] == 'macro'):6d} {mean(latencies):8.1f} "
                 f"{min(latencies):8.1f} {max(latencies):8.1f} {max(latencies) - min(latencies):8.1f} "
                 f"{'-':>6} {'-':>9} {'-':>8} {'-':>7}")
    return lines, misses


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay across levels")
    parser.add_argument("sinks", nargs="+", help="sink files of flat_timing.tcl")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--sessions", default=",".join(SESSIONS), help="mode_corner list that must be present")
    parser.add_argument("--partitions", default=" ".join(PARTITIONS))
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        levels = {"top": (read_limits(arguments.top_limits), arguments.top_limits),
                  "partition": (read_limits(arguments.partition_limits), arguments.partition_limits)}
        partitions = arguments.partitions.split()
        expected = [tuple(name.split("_", 1)) for name in arguments.sessions.split(",")]
        sessions = {}
        for path in arguments.sinks:
            rows, means = read_sinks(path)
            keys = {(row["mode"], row["corner"]) for row in rows}
            if len(keys) != 1:
                raise Unreadable(f"sinks {path}: rows of several sessions {sorted(keys)}")
            key = keys.pop()
            if key in sessions:
                raise Unreadable(f"sinks {path}: session {key} is given twice")
            sessions[key] = (rows, means)
        missing = [key for key in expected if key not in sessions]
        if missing:
            raise Unreadable(f"no sinks for sessions {missing}")

        for key in expected:
            rows, means = sessions[key]
            for clock in sorted({row["clock"] for row in rows}):
                clock_rows = [row for row in rows if row["clock"] == clock]
                clock_lines, clock_misses = judge_clock(key, clock, clock_rows, means.get(clock), partitions, levels)
                lines.extend(clock_lines)
                misses.extend(clock_misses)
    except Unreadable as error:
        print(f"LEVEL SKEW FAIL: cannot judge: {error}")
        return 1

    title = ("Clock sinks by level (ps, latency midway between early and late). Mean of flip-flops, min, max and "
             "skew over\nall sinks with macros; port skew from the level's mean; offset of a copy's mean from the "
             "top's; limit\nof both, the sign-off port window of the clock period.")
    head = (f"{'mode':<6} {'corner':<6} {'clock':<5} {'scope':<13} {'flops':>6} {'macros':>6} {'mean':>8} "
            f"{'min':>8} {'max':>8} {'skew':>8} {'ports':>6} {'port skew':>9} {'offset':>8} {'limit':>7}")
    text = "\n".join([title, "", head] + lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
            stream.write("".join(f"FAIL: {miss}\n" for miss in misses))
    for miss in misses:
        print(f"LEVEL SKEW FAIL: {miss}")
    if misses:
        return 1
    print(f"LEVEL SKEW PASS: {len(expected)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
