# ============================================================================
# make_trace.py : deterministic input traces for the block
# ============================================================================

import argparse
import sys

import numpy as np

from ref_model import (CONTROL_OFFSET, COMMAND_OFFSET, COMMAND_SWAP, InputCycle, LATENCY,
                       PIXELS, TILE_BEATS, TILE_DIES, TILE_ROWS, make_side, output_cycles,
                       pixels_to_int)
from trace import write_input

SCENARIOS    = ("full-rate", "gapped", "bad", "reset", "config")
WRITE_MARGIN = 64
RESET_CYCLES = 4


def tile_pixels(rng):
    """Pixels of one tile as an array (row, die, pixel) with a spread that varies by row."""
    base     = rng.integers(16, 240, size=(TILE_ROWS, 1, PIXELS))
    spread   = rng.choice([0.3, 0.7, 1.5, 4.0, 12.0], size=(TILE_ROWS, 1, 1))
    values   = base + np.rint(rng.normal(0.0, 1.0, size=(TILE_ROWS, TILE_DIES, PIXELS)) * spread)
    outliers = rng.random(values.shape) < 0.004
    values[outliers] = rng.integers(0, 256, size=int(outliers.sum()))
    return np.clip(values, 0, 255).astype(np.uint8)


def region_plan(rng):
    """Region code of every row, in one to three runs of rows."""
    changes = sorted(rng.choice(np.arange(1, TILE_ROWS), size=int(rng.integers(0, 3)), replace=False))
    regions = []
    code = int(rng.integers(0, 16))
    for row in range(TILE_ROWS):
        if row in changes:
            code = (code + int(rng.integers(1, 16))) % 16
        regions.append(code)
    return regions


class TraceBuilder:
    """Builds a list of InputCycle records and counts the tiles and errors it expects."""

    def __init__(self, seed, lanes, gapped=False):
        self.rng        = np.random.default_rng(seed)
        self.lanes      = lanes
        self.spacing    = max(TILE_BEATS, output_cycles(lanes))
        self.gapped     = gapped
        self.cycles     = []
        self.writes     = []
        self.commits    = 0
        self.errors     = 0
        self.number     = int(self.rng.integers(0, 0x10000))
        self.last_commit = None
        self.output_end  = 0

    # ------------------------------------------------------------------------
    # Cycles
    # ------------------------------------------------------------------------

    def append(self, rst_n, valid, side, data):
        self.cycles.append(InputCycle(rst_n, valid, side, data, tuple(self.writes)))
        self.writes = []

    def _garbage(self):
        return int(self.rng.integers(0, 1 << 32)), int.from_bytes(self.rng.bytes(PIXELS), "little")

    def idle(self, count):
        for _ in range(count):
            if self.gapped:
                self.append(1, 0, *self._garbage())
            else:
                self.append(1, 0, 0, 0)

    def reset(self, count=RESET_CYCLES, beats=False):
        """Hold rst_n low; with beats, offer tile starts and random beats meanwhile."""
        for i in range(count):
            if beats:
                side = make_side(0, 0, self.number) if i % 2 == 0 else self._garbage()[0]
                self.append(0, 1, side, self._garbage()[1])
            else:
                self.append(0, 0, 0, 0)

    def gap(self):
        if not self.gapped:
            return
        draw = self.rng.random()
        if draw < 0.6:
            return
        if draw < 0.95:
            self.idle(int(self.rng.integers(1, 4)))
        else:
            self.idle(int(self.rng.integers(8, 41)))

    def write(self, address, data, strobe=0xF):
        self.writes.append((address, data, strobe))

    def drain(self):
        """Idle until every committed tile has left the block."""
        self.idle(max(0, self.output_end - len(self.cycles)))

    # ------------------------------------------------------------------------
    # Tiles
    # ------------------------------------------------------------------------

    def tile(self, beats=TILE_BEATS, fault=None, number=None, write=None):
        """Emit the first beats of a tile.

        fault is (beat index, kind) with kind die, row, number or repeat, at
        an index of row 1 or later. write is (beat index, address, data) for
        a write that arrives with that beat. Returns the tile number.
        """
        rng = self.rng
        if number is None:
            self.number = (self.number + 1) & 0xFFFF
            number = self.number
        pixels  = tile_pixels(rng)
        regions = region_plan(rng)
        commits = beats == TILE_BEATS and fault is None

        for n in range(beats):
            row, die, beat_number = n // TILE_DIES, n % TILE_DIES, number
            if fault is not None and n == fault[0]:
                kind = fault[1]
                if kind == "die":
                    die = (die + int(rng.integers(1, TILE_DIES))) % TILE_DIES
                elif kind == "row":
                    row = int(rng.choice([r for r in range(1, TILE_ROWS) if r != row]))
                elif kind == "number":
                    beat_number = number ^ (1 << int(rng.integers(0, 16)))
                elif kind == "repeat":
                    row, die = (n - 1) // TILE_DIES, (n - 1) % TILE_DIES
                else:
                    raise ValueError(f"unknown fault {kind!r}")

            self.gap()
            if commits and n == TILE_BEATS - 1 and self.last_commit is not None:
                self.idle(max(0, self.last_commit + self.spacing - len(self.cycles)))
            if write is not None and n == write[0]:
                self.write(write[1], write[2])

            region = regions[row] if die == 0 else int(rng.integers(0, 16))
            reserved = int(rng.integers(0, 16)) if self.gapped else 0
            side = make_side(die, row, beat_number, region, reserved)
            self.append(1, 1, side, pixels_to_int(pixels[row, die]))

        if fault is not None:
            self.errors += 1
        if commits:
            self.commits += 1
            self.last_commit = len(self.cycles) - 1
            self.output_end = self.last_commit + LATENCY + output_cycles(self.lanes) + 1
        return number

    def finish(self):
        self.drain()
        self.idle(32)


# ============================================================================
# Scenarios
# ============================================================================

def full_rate_tiles(builder, tiles):
    builder.reset()
    builder.idle(8)
    for _ in range(tiles):
        builder.tile()


def gapped_tiles(builder, tiles):
    builder.reset()
    builder.idle(int(builder.rng.integers(1, 20)))
    for _ in range(tiles):
        builder.tile()
        builder.idle(int(builder.rng.integers(0, 200)))


def bad_tiles(builder, tiles):
    builder.reset()
    builder.idle(5)

    # stray beats while waiting
    for row, die in ((4, 1), (0, 5), (31, 7)):
        builder.append(1, 1, make_side(die, row, builder.number, 3), 0)
    builder.tile()

    # short tile, ended by the next tile's first beat
    builder.tile(beats=200)
    builder.errors += 1
    builder.tile()

    builder.tile(fault=(37, "die"))
    builder.tile()
    builder.tile(fault=(130, "row"))
    builder.tile(fault=(201, "number"))
    builder.tile()
    builder.tile(fault=(60, "repeat"))

    # restart of a tile with its own number
    number = builder.tile(beats=90)
    builder.errors += 1
    builder.tile(number=number)

    builder.tile()


def reset_tiles(builder, tiles):
    builder.reset()
    builder.idle(3)
    builder.tile()

    # reset inside a tile, whose later beats are then ignored
    number = builder.tile(beats=100)
    builder.reset(beats=True)
    builder.idle(2)
    for n in range(100, TILE_BEATS):
        builder.append(1, 1, make_side(n % TILE_DIES, n // TILE_DIES, number), 0)
    builder.tile()

    # reset while a tile's output runs
    builder.tile()
    builder.idle(max(0, builder.last_commit + LATENCY + 50 - len(builder.cycles)))
    builder.reset(6)
    builder.output_end = 0
    builder.last_commit = None
    builder.idle(10)
    builder.tile()


def config_tiles(builder, tiles):
    builder.reset()
    builder.idle(4)
    builder.tile()

    builder.write(CONTROL_OFFSET, 0x0301)
    builder.idle(WRITE_MARGIN)
    builder.tile()

    # written inside a tile, loaded by the next one
    builder.tile(write=(128, CONTROL_OFFSET, 0x0500))
    builder.idle(WRITE_MARGIN)
    builder.tile()

    # written twice before a load
    builder.idle(8)
    builder.write(CONTROL_OFFSET, 0x0F01)
    builder.idle(WRITE_MARGIN)
    builder.write(CONTROL_OFFSET, 0x0201)
    builder.idle(WRITE_MARGIN)
    builder.tile()

    # swap with the input idle
    builder.drain()
    builder.idle(WRITE_MARGIN)
    builder.write(COMMAND_OFFSET, COMMAND_SWAP)
    builder.idle(WRITE_MARGIN)
    builder.tile()
    builder.tile()


BUILDERS = {
    "full-rate": (full_rate_tiles, False),
    "gapped":    (gapped_tiles,    True),
    "bad":       (bad_tiles,       True),
    "reset":     (reset_tiles,     True),
    "config":    (config_tiles,    True),
}


def make_scenario(name, seed, lanes=4, tiles=4):
    """Return (metadata, list of InputCycle) of a scenario."""
    if name not in BUILDERS:
        raise ValueError(f"unknown scenario {name!r}; known: {', '.join(SCENARIOS)}")
    function, gaps = BUILDERS[name]
    builder = TraceBuilder(seed, lanes, gapped=gaps)
    function(builder, tiles)
    builder.finish()
    metadata = {
        "scenario":         name,
        "seed":             seed,
        "lanes":            lanes,
        "expected_commits": builder.commits,
        "expected_errors":  builder.errors,
    }
    return metadata, builder.cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a deterministic input trace of the block.")
    parser.add_argument("scenario", choices=SCENARIOS)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(3, 4), default=4)
    parser.add_argument("--tiles", type=int, default=4, help="tiles of the full-rate and gapped scenarios")
    args = parser.parse_args(argv)

    metadata, cycles = make_scenario(args.scenario, args.seed, args.lanes, args.tiles)
    write_input(args.output, cycles, metadata)
    print(f"{args.output}: {len(cycles)} cycles, {metadata['expected_commits']} tiles, "
          f"{metadata['expected_errors']} errors expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
