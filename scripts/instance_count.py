# ============================================================================
# instance_count.py : placed instances of the block by kind
# ============================================================================
# Run as: openroad -python scripts/instance_count.py --partition DATABASE --top DATABASE
import argparse
import os
import re
import sys

import odb

FILL = re.compile(r"^(FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
TAP = re.compile(r"^TAPCELL")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_MASTER = re.compile(r"^HB")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"(^|/)(eco_)?hold_?\d+$")

# Buffers that the flow's own scripts place carry the source type NONE like
# synthesized cells, so they are known by name.
FLOW_BUFFER_NAME = re.compile(r"(^|/)(scan_port_buffer_|scan_enable_buffer_)")

KINDS = (
    ("flops", "logic: flip-flops"),
    ("clock_gates", "logic: clock gates"),
    ("logic", "logic: other cells"),
    ("clock", "clock buffers and inverters"),
    ("hold", "hold buffers"),
    ("repair", "port and repair buffers"),
    ("tie", "tie cells"),
    ("tap", "taps and row ends"),
    ("macro", "SRAM and register file macros"),
    ("partition", "partition copies"),
    ("fill", "fill and decap cells"),
)
LOGIC = ("flops", "clock_gates", "logic")
INSERTED = ("clock", "hold", "repair")
PHYSICAL = ("tie", "tap")


class CountError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CountError(f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CountError(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block is None:
        raise CountError(f"{path} holds no block")
    return database, block


def input_on_clock(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if term.isInputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def kind_of(inst, partition_name):
    master = inst.getMaster()
    name = master.getName()
    kind = master.getType()
    if kind == "CORE_SPACER" or FILL.match(name):
        return "fill"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or TAP.match(name):
        return "tap"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or TIE.match(name):
        return "tie"
    if master.isBlock():
        return "partition" if name == partition_name else "macro"
    if kind != "CORE":
        raise CountError(f"{inst.getName()} ({name}) is of the class {kind}, which is not counted")
    if REPEATER.match(name):
        if input_on_clock(inst):
            return "clock"
        if HOLD_MASTER.match(name) or HOLD_NAME.search(inst.getName()):
            return "hold"
        if inst.getSourceType() == "TIMING" or FLOW_BUFFER_NAME.search(inst.getName()):
            return "repair"
        return "logic"
    if FLOP.match(name):
        return "flops"
    if CLOCK_GATE.match(name):
        return "clock_gates"
    return "logic"


def count(block, partition_name):
    counts = dict.fromkeys(name for name, _ in KINDS)
    counts = {name: 0 for name in counts}
    unplaced = []
    for inst in block.getInsts():
        counts[kind_of(inst, partition_name)] += 1
        if not inst.isPlaced():
            unplaced.append(inst.getName())
    if unplaced:
        raise CountError(f"{block.getName()}: {len(unplaced)} instances are not placed, first {unplaced[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="placed instances of the block by kind")
    parser.add_argument("--partition", default="build/ref_partition/6_final.odb")
    parser.add_argument("--top", default="build/ref_builder/6_final.odb")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--planned", type=int, default=108000)
    arguments = parser.parse_args()

    try:
        _, partition = load(arguments.partition)
        _, top = load(arguments.top)
        partition_name = partition.getName()
        inner = count(partition, None)
        outer = count(top, partition_name)
    except CountError as error:
        print(f"INSTANCE COUNT FAIL: {error}")
        return 1

    copies = outer["partition"]
    print(f"partition  {arguments.partition} ({partition_name}, {len(partition.getInsts())} instances)")
    print(f"top        {arguments.top} ({top.getName()}, {len(top.getInsts())} instances,"
          f" {copies} copies of {partition_name})")
    print()

    def line(label, values):
        print(f"{label:<34}" + "".join(f"{value:>12}" for value in values))

    def figures(kinds):
        one = sum(inner[kind] for kind in kinds)
        own = sum(outer[kind] for kind in kinds if kind != "partition")
        return [f"{one:,}", f"{one * copies:,}", f"{own:,}", f"{one * copies + own:,}"]

    line("kind", ["partition", f"x {copies}", "top's own", "block"])
    for kind, label in KINDS:
        if kind == "partition":
            line(label, ["-", "-", f"{copies:,}", "-"])
            continue
        line(label, figures([kind]))
    print()
    counted = [kind for kind, _ in KINDS if kind not in ("partition", "fill")]
    line("logic cells", figures(LOGIC))
    line("logic and inserted buffers", figures(LOGIC + INSERTED))
    line("placed, without fill", figures(counted))
    line("placed, with fill", figures(counted + ["fill"]))
    print()

    total = sum(inner[kind] for kind in counted) * copies + sum(outer[kind] for kind in counted)
    logic = sum(inner[kind] for kind in LOGIC) * copies + sum(outer[kind] for kind in LOGIC)
    for label, value in (("logic cells", logic), ("placed instances without fill", total)):
        print(f"{label}: {value:,} against the planned about {arguments.planned:,}"
              f" ({100.0 * (value - arguments.planned) / arguments.planned:+.1f}%)")

    if copies != arguments.copies:
        print(f"INSTANCE COUNT FAIL: {arguments.top} holds {copies} copies of {partition_name},"
              f" expected {arguments.copies}")
        return 1
    print(f"INSTANCE COUNT DONE: {total:,} placed instances without fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
