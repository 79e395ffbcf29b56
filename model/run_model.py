# ============================================================================
# run_model.py : expected output trace from an input trace
# ============================================================================

import argparse
import sys

from ref_model import Block, ScheduleError
from trace import TraceError, read_input, write_output


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on an input trace.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--lanes", type=int, choices=(3, 4),
                        help="LANES of the block (default: the trace's lanes entry, else 4)")
    args = parser.parse_args(argv)

    try:
        metadata, cycles = read_input(args.input)
    except (OSError, TraceError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    lanes = args.lanes or int(metadata.get("lanes", 4))
    block = Block(lanes)
    try:
        outputs = block.run(cycles)
    except ScheduleError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    written = {key: value for key, value in metadata.items() if not key.startswith("expected_")}
    write_output(args.output, outputs, lanes, block.registers(), block.histogram, written)
    print(f"{args.output}: {len(outputs)} cycles, {len(block.commits)} tiles committed, "
          f"{len(block.drops)} dropped, ERRORS {block.errors}")

    # the generator's own count of what the trace holds
    failures = 0
    for key, figure in (("expected_commits", len(block.commits)), ("expected_errors", block.errors)):
        if key in metadata and int(metadata[key]) != figure:
            print(f"error: {key} is {metadata[key]} in the trace, the model gives {figure}",
                  file=sys.stderr)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
