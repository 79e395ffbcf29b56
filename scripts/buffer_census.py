#!/usr/bin/env python3
# ============================================================================
# buffer_census.py : summary tables of the buffer census
# ============================================================================
import argparse
import csv
import os
import statistics
import sys
from collections import Counter, defaultdict

HOLD_CLASSES = ["scan shift", "register to register", "macro input", "input port", "output port",
                "partition pin", "other"]
REPAIR_CLASSES = ["port isolation", "placement tree", "placement single", "slew or capacitance",
                  "long wire", "fanout", "setup", "other"]
PREFIXES = ["eco_hold_", "hold", "input", "output", "scan_port_buffer_", "place", "load_slew", "wire",
            "rebuffer", "split", "gain", "scan_enable_buffer_", "scan_enable_leaf_", "scan_enable_root_"]
STAGES = ["4_1_global", "4_2_scan", "4_place", "5_1_tree", "5_2_hold", "5_3_hold", "5_4_hold", "5_cts",
          "6_1_global_route", "6_2_detail_route", "6_3_eco", "6_4_eco", "6_5_eco", "6_final"]
BINS = [(None, -50), (-50, -20), (-20, 0), (0, 10), (10, 20), (20, None)]
MODES = ["func", "shift"]


class CensusError(Exception):
    pass


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:+.1f}"


def table(header, rows, labels=1):
    cells = [header] + [[number(cell) if isinstance(cell, (int, float)) else cell for cell in row]
                        for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        line = "  ".join(cell.ljust(width) if column < labels else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths)))
        lines.append(line.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def figure(text):
    return float(text) if text else None


def mean(values):
    return statistics.fmean(values) if values else None


def ordered(names, order):
    return [name for name in order if name in names] + sorted(set(names) - set(order))


def read_table(path):
    if not os.path.isfile(path):
        raise CensusError(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise CensusError(f"{path} holds no rows")
    return rows


# Each hold chain takes the mode whose estimate without it is lower.
def merge_modes(census, level):
    tables = {mode: read_table(os.path.join(census, f"{level}.{mode}.csv")) for mode in MODES}
    names = [{row["instance"] for row in rows} for rows in tables.values()]
    if any(other != names[0] for other in names[1:]):
        raise CensusError(f"the modes of {level} list different instances")

    chosen = {}
    for mode, rows in tables.items():
        for row in rows:
            if row["family"] != "hold":
                continue
            estimate = figure(row["without_ps"])
            estimate = float("inf") if estimate is None else estimate
            if row["chain"] not in chosen or estimate < chosen[row["chain"]][0]:
                chosen[row["chain"]] = (estimate, mode)

    merged = []
    by_mode = {mode: {row["instance"]: row for row in rows} for mode, rows in tables.items()}
    for row in tables[MODES[0]]:
        mode = chosen[row["chain"]][1] if row["family"] == "hold" else MODES[0]
        merged.append(by_mode[mode][row["instance"]])
    with open(os.path.join(census, f"{level}.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(merged[0]))
        writer.writeheader()
        writer.writerows(merged)
    return merged


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
def hold_tables(rows, stages):
    holds = [row for row in rows if row["family"] == "hold"]
    chains = {}
    for row in holds:
        chains.setdefault(row["chain"], row)
    counts = Counter((row["class"], row["stage"]) for row in holds)
    used = [stage for stage in stages if any(key[1] == stage for key in counts)]
    by_class = defaultdict(list)
    for chain in chains.values():
        by_class[chain["class"]].append(chain)

    placed = []
    for name in ordered(by_class, HOLD_CLASSES):
        members = by_class[name]
        placed.append([name] + [counts[(name, stage)] for stage in used]
                      + [sum(int(chain["chain_buffers"]) for chain in members), len(members),
                         f"{mean([int(chain['chain_buffers']) for chain in members]):.2f}",
                         f"{mean([int(chain['path_buffers']) for chain in members]):.2f}"])
    placed.append(["total"] + [sum(counts[(name, stage)] for name in by_class) for stage in used]
                  + [len(holds), len(chains), f"{len(holds) / max(len(chains), 1):.2f}", ""])
    first = table(["Class"] + used + ["Buffers", "Chains", "A chain", "On path"], placed)

    estimates = []
    for name in ordered(by_class, HOLD_CLASSES):
        members = by_class[name]
        without = [figure(chain["without_ps"]) for chain in members if chain["without_ps"]]
        skews = [figure(chain["capture_ps"]) - figure(chain["launch_ps"])
                 for chain in members if chain["launch_ps"] and chain["capture_ps"]]
        delays = [figure(chain["chain_delay_ps"]) for chain in members if chain["chain_delay_ps"]]
        slacks = [min(value for value in (figure(chain["slack_ps"]), figure(chain["signoff_slack_ps"]))
                      if value is not None) for chain in members if chain["slack_ps"]]
        bins = [sum(1 for value in without if (low is None or value >= low) and (high is None or value < high))
                for low, high in BINS]
        spare = sum(int(chain["spare"]) for chain in members if chain["spare"])
        estimates.append([name, len(members), min(slacks) if slacks else "",
                          mean(delays) if delays else "", mean(skews) if skews else ""]
                         + bins + [sum(bins[3:]), spare])
    second = table(["Class", "Chains", "Slack min", "Delay mean", "Skew mean", "< -50", "-50 to -20",
                    "-20 to 0", "0 to 10", "10 to 20", ">= 20", "Pass", "Spare"], estimates)
    others = [chain["chain"] for chain in chains.values() if chain["class"] == "other"]
    return first, second, others


# ----------------------------------------------------------------------------
# Port, repair and clock buffers
# ----------------------------------------------------------------------------
def prefix(instance):
    leaf = instance.rsplit("/", 1)[-1]
    return next((name for name in PREFIXES if leaf.startswith(name)), "")


def repair_table(rows, stages):
    kept = [row for row in rows if row["family"] in ("port", "repair", "clock")]
    groups = defaultdict(list)
    for row in kept:
        if row["family"] == "clock":
            groups[("clock", "clock tree", row["class"])].append(row)
        else:
            groups[(row["family"], row["class"], prefix(row["instance"]))].append(row)
    used = [stage for stage in stages if any(row["stage"] == stage for row in kept)]
    lines = []
    for family in ("port", "repair", "clock"):
        keys = [key for key in groups if key[0] == family]
        for name in ordered({key[1] for key in keys}, REPAIR_CLASSES):
            for key in sorted(key for key in keys if key[1] == name):
                members = groups[key]
                stage_counts = Counter(row["stage"] for row in members)
                lines.append([family, name, f"``{key[2]}``"] + [stage_counts[stage] for stage in used]
                             + [len(members), f"{mean([int(row['loads']) for row in members]):.1f}"])
    return table(["Family", "Class", "Prefix"] + used + ["Buffers", "Loads"], lines, labels=3)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Summary tables of the buffer census.")
    parser.add_argument("census", help="folder of the census tables, LEVEL.MODE.csv")
    parser.add_argument("levels", nargs="+", help="levels in the order of the report")
    parser.add_argument("--rst", help="file for the tables in reStructuredText")
    arguments = parser.parse_args()

    text = []
    others = 0
    try:
        for level in arguments.levels:
            rows = merge_modes(arguments.census, level)
            holds, estimates, other_chains = hold_tables(rows, STAGES)
            text += [level, "=" * len(level), "",
                     "Hold buffers by the class of path they fix and the stage that inserted them, with "
                     "their chains and the mean buffers a chain and on its worst path:", ""]
            text += holds + ["", "Hold chains at FF in the mode that binds each, in ps: the lower of the "
                             "census and sign-off slack, the chain's delay and clock skew (capture less "
                             "launch) on the worst path, the chains by their estimated slack without "
                             "the chain, those that pass without it, and the spare buffers:", ""]
            text += estimates + ["", "Port, repair and clock tree buffers by class and stage, with their "
                                 "mean loads:", ""]
            text += repair_table(rows, STAGES) + [""]
            if other_chains:
                others += len(other_chains)
                text += [f"{len(other_chains)} hold chains of {level} fit no class: "
                         + ", ".join(other_chains[:10]), ""]
    except CensusError as error:
        print(f"BUFFER CENSUS FAIL: {error}")
        return 1

    print("\n".join(text))
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            stream.write("\n".join(text))
    print(f"BUFFER CENSUS DONE: {len(arguments.levels)} levels, {others} hold chains of no class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
