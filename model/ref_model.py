# ============================================================================
# ref_model.py : reference model of the reference builder block
# ============================================================================

from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional, Tuple

import numpy as np


# ============================================================================
# Block constants
# ============================================================================

LATENCY          = 17
PIXELS           = 128
PARTITIONS       = 4
TILE_ROWS        = 32
TILE_DIES        = 8
TILE_BEATS       = TILE_ROWS * TILE_DIES
POSITIONS        = 1024
ROW_PIXELS       = 32
SLOT_BITS        = 26
REFERENCE_BITS   = 10
NOISE_MAX        = 0xFFFF
REGIONS          = 16
UNCOUNTED_REGION = 15
BINS             = 64
COUNTER_MAX      = 0xFFFFFFFF
ERRORS_MAX       = 0xFFFF
CLEAR_CYCLES     = 128

ID_OFFSET        = 0x000
CONTROL_OFFSET   = 0x004
COMMAND_OFFSET   = 0x008
STATUS_OFFSET    = 0x00C
ERRORS_OFFSET    = 0x010
HISTOGRAM_BASE   = 0x1000
HISTOGRAM_LAST   = 0x1FFC
ADDRESS_MASK     = 0x1FFC

ID_BASE          = 0x52420300

OKAY             = 0
SLVERR           = 2
DECERR           = 3

CONTROL_TRIM     = 0x001
CONTROL_SHIFT    = 0xF00
COMMAND_SWAP     = 0x1
COMMAND_CLEAR    = 0x2

STATUS_SWAP_PENDING  = 1 << 0
STATUS_COUNTING_COPY = 1 << 1
STATUS_CLEAR_BUSY    = 1 << 2
STATUS_TILE_ERROR    = 1 << 3
STATUS_LOAD_PENDING  = 1 << 4
STATUS_WORKING_TRIM  = 1 << 5
STATUS_SHIFT_LSB     = 8

REGISTER_OFFSETS = (ID_OFFSET, CONTROL_OFFSET, COMMAND_OFFSET, STATUS_OFFSET, ERRORS_OFFSET)


class ScheduleError(Exception):
    """Raised when committed tiles lie closer than the lane schedule allows."""


# ============================================================================
# Compare lane
# ============================================================================

# Batcher's odd-even merge network for eight inputs, 19 cells in six layers
SORT_LAYERS = (
    ((0, 1), (2, 3), (4, 5), (6, 7)),
    ((0, 2), (1, 3), (4, 6), (5, 7)),
    ((1, 2), (5, 6)),
    ((0, 4), (1, 5), (2, 6), (3, 7)),
    ((2, 4), (3, 5)),
    ((1, 2), (3, 4), (5, 6)),
)


def sort_network(values):
    """Sort eight values with the lane's compare-exchange network."""
    ordered = list(values)
    for layer in SORT_LAYERS:
        for low, high in layer:
            if ordered[low] > ordered[high]:
                ordered[low], ordered[high] = ordered[high], ordered[low]
    return ordered


def _check_trim(trim):
    if trim not in (1, 2):
        raise ValueError(f"trim must be 1 or 2, not {trim!r}")


def lane(values, trim):
    """Return (reference, noise) of one position.

    values holds the eight 8-bit die values in any order. trim is the number
    of values dropped at each end (1 or 2, that is CONTROL.trim 0 or 1). The
    reference is in quarter grey levels and the noise in grey levels squared.
    """
    values = [int(v) for v in values]
    if len(values) != TILE_DIES:
        raise ValueError(f"a lane takes {TILE_DIES} values, not {len(values)}")
    if any(v < 0 or v > 255 for v in values):
        raise ValueError(f"values must be 8-bit: {values}")
    _check_trim(trim)

    survivors = sort_network(values)[trim:TILE_DIES - trim]
    total = sum(survivors)

    if len(survivors) == 4:
        reference = total
    else:
        reference = (2 * total + 1) // 3

    squares = sum((4 * x - reference) ** 2 for x in survivors)
    noise = min(NOISE_MAX, squares // 16)
    return reference, noise


def lane_array(values, trim):
    """Vector form of lane(): values has shape (N, 8); returns two int64 arrays."""
    _check_trim(trim)
    ordered = np.sort(np.asarray(values, dtype=np.int64), axis=1)
    survivors = ordered[:, trim:TILE_DIES - trim]
    total = survivors.sum(axis=1)

    if survivors.shape[1] == 4:
        reference = total
    else:
        reference = (2 * total + 1) // 3

    deviations = 4 * survivors - reference[:, None]
    squares = (deviations * deviations).sum(axis=1)
    noise = np.minimum(NOISE_MAX, squares // 16)
    return reference, noise


def pack_slot(reference, noise):
    """Return the 26-bit slot field of one lane result."""
    return int(reference) | (int(noise) << REFERENCE_BITS)


def unpack_slots(word, slots):
    """Split a det_data word into a list of (reference, noise) per slot."""
    fields = []
    for s in range(slots):
        slot = (word >> (SLOT_BITS * s)) & ((1 << SLOT_BITS) - 1)
        fields.append((slot & ((1 << REFERENCE_BITS) - 1), slot >> REFERENCE_BITS))
    return fields


# ============================================================================
# Sideband
# ============================================================================

def side_fields(fs_side):
    """Return (die, row, tile number, region) of a sideband word."""
    die    = fs_side & 0x7
    row    = (fs_side >> 3) & 0x1F
    number = (fs_side >> 8) & 0xFFFF
    region = (fs_side >> 24) & 0xF
    return die, row, number, region


def make_side(die, row, number, region=0, reserved=0):
    """Build a sideband word from its fields."""
    return ((die & 0x7)
            | ((row & 0x1F) << 3)
            | ((number & 0xFFFF) << 8)
            | ((region & 0xF) << 24)
            | ((reserved & 0xF) << 28))


def _beat_pixels(fs_data):
    if isinstance(fs_data, (int, np.integer)):
        return np.frombuffer(int(fs_data).to_bytes(PIXELS, "little"), dtype=np.uint8)
    pixels = np.asarray(bytearray(fs_data) if isinstance(fs_data, (bytes, bytearray)) else fs_data,
                        dtype=np.uint8)
    if pixels.shape != (PIXELS,):
        raise ValueError(f"fs_data must hold {PIXELS} pixels")
    return pixels


def pixels_to_int(pixels):
    """Return the fs_data integer of 128 pixels (pixel i in bits 8i+7:8i)."""
    return int.from_bytes(np.asarray(pixels, dtype=np.uint8).tobytes(), "little")


# ============================================================================
# Per-cycle records
# ============================================================================

class InputCycle(NamedTuple):
    """Inputs sampled at one clk edge, with the AXI writes that reach the clk domain then."""
    rst_n:    int = 1
    fs_valid: int = 0
    fs_side:  int = 0
    fs_data:  int = 0
    writes:   Tuple[Tuple[int, int, int], ...] = ()


class OutputCycle(NamedTuple):
    """Outputs launched at one clk edge; det_data is None where it is undefined."""
    det_valid: int
    det_data:  Optional[int]


@dataclass
class Tile:
    """A committed tile with its settings, its output words and its counts."""
    number:             int
    trim:               int
    bin_shift:          int
    regions:            List[int]
    pixels:             np.ndarray
    first_beat_cycle:   int
    commit_cycle:       int = -1
    first_output_cycle: int = -1
    references:         Optional[np.ndarray] = None
    noises:             Optional[np.ndarray] = None
    words:              List[int] = field(default_factory=list)
    count_noise:        List[int] = field(default_factory=list)
    count_region:       List[int] = field(default_factory=list)


def output_cycles(lanes):
    """Number of output cycles of one tile."""
    return -(-POSITIONS // lanes)


# ============================================================================
# Block
# ============================================================================

class Block:
    """Cycle model of ref_builder.

    step() takes the inputs sampled at one clk edge and returns the det_valid
    and det_data launched at the same edge, so that a tile whose last beat is
    sampled in cycle n gives its first output in cycle n + LATENCY. The AXI
    slave is modeled at the level of completed transfers: write() and read()
    act between two steps, and a write reaches the clk domain in the cycle of
    the next step. A new Block is in the state that follows the release of
    rst_n, with the histogram clear running.
    """

    def __init__(self, lanes=4):
        if lanes not in (3, 4):
            raise ValueError(f"LANES must be 3 or 4, not {lanes!r}")
        self.lanes   = lanes
        self.slots   = PARTITIONS * lanes
        self.cycles  = output_cycles(lanes)
        self.spacing = max(TILE_BEATS, self.cycles)
        self.cycle   = 0
        self.commits: List[Tile] = []
        self.drops:   List[int] = []
        self._reset_state()
        self.in_reset = False

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def _reset_state(self):
        self.filling: Optional[Tile] = None
        self.accepted  = 0
        self.schedule: List[Tile] = []
        self.held: Optional[int] = None

        self.control       = 0
        self.control_core  = 0
        self.load_request  = False
        self.working_trim  = 0
        self.working_shift = 0

        self.errors     = 0
        self.tile_error = False

        self.counters        = np.zeros((2, REGIONS, BINS), dtype=np.uint64)
        self.counting_copy   = 0
        self.swap_pending    = False
        self.clear_remaining = CLEAR_CYCLES
        self.clear_arriving  = False
        self._arrivals = []

    def axi_reset(self):
        """Apply s_axi_aresetn alone."""
        self.control = 0
        self.load_request = False
        self._arrivals = [a for a in self._arrivals if a[0] != "control"]

    # ------------------------------------------------------------------------
    # Clock cycle
    # ------------------------------------------------------------------------

    def step(self, fs_valid=0, fs_side=0, fs_data=0, rst_n=1):
        """Advance one clk cycle; returns OutputCycle(det_valid, det_data)."""
        cycle = self.cycle
        self.cycle += 1
        arrivals, self._arrivals = self._arrivals, []

        # the reset reaches the logic behind the pin registers one edge later
        if not rst_n:
            output = self._output(cycle, count=False)
            self._reset_state()
            self.in_reset = True
            return output
        self.in_reset = False

        if any(a[0] == "errors" for a in arrivals):
            self.errors = 0
            self.tile_error = False

        if fs_valid:
            self._beat(cycle, fs_side, fs_data)

        # a clear request arriving in this cycle holds a pending swap
        self.clear_arriving = any(a[0] == "command" and a[2] for a in arrivals)
        output = self._output(cycle, count=True)

        if self.clear_remaining > 0:
            self.clear_remaining -= 1

        for arrival in arrivals:
            if arrival[0] == "control":
                self.control_core = arrival[1]
                self.load_request = True
            elif arrival[0] == "command":
                swap, clear = arrival[1], arrival[2]
                if clear and self.clear_remaining == 0:
                    self.counters[1 - self.counting_copy] = 0
                    self.clear_remaining = CLEAR_CYCLES
                if swap:
                    self.swap_pending = True
        return output

    def run(self, inputs):
        """Apply a sequence of InputCycle records; returns the list of OutputCycle."""
        outputs = []
        for record in inputs:
            for address, data, strobe in record.writes:
                self.write(address, data, strobe)
            outputs.append(self.step(record.fs_valid, record.fs_side, record.fs_data, record.rst_n))
        return outputs

    # ------------------------------------------------------------------------
    # Beat check
    # ------------------------------------------------------------------------

    def _start_tile(self, cycle, number):
        if self.load_request:
            self.working_trim  = self.control_core & CONTROL_TRIM
            self.working_shift = (self.control_core & CONTROL_SHIFT) >> 8
            self.load_request  = False
        self.filling = Tile(number=number,
                            trim=self.working_trim + 1,
                            bin_shift=self.working_shift,
                            regions=[0] * TILE_ROWS,
                            pixels=np.zeros((TILE_ROWS, TILE_DIES, PIXELS), dtype=np.uint8),
                            first_beat_cycle=cycle)
        self.accepted = 0

    def _beat(self, cycle, fs_side, fs_data):
        die, row, number, region = side_fields(fs_side)
        start = row == 0 and die == 0

        if self.filling is None:
            if not start:
                return
            self._start_tile(cycle, number)
        else:
            n = self.accepted
            match = row == n // TILE_DIES and die == n % TILE_DIES and number == self.filling.number
            if not match:
                self.filling = None
                self.drops.append(cycle)
                self.tile_error = True
                self.errors = min(ERRORS_MAX, self.errors + 1)
                if not start:
                    return
                self._start_tile(cycle, number)

        tile = self.filling
        tile.pixels[row, die] = _beat_pixels(fs_data)
        if die == 0:
            tile.regions[row] = region
        self.accepted += 1

        if self.accepted == TILE_BEATS:
            self._commit(cycle, tile)
            self.filling = None
            self.accepted = 0

    # ------------------------------------------------------------------------
    # Commit and lane results
    # ------------------------------------------------------------------------

    def _commit(self, cycle, tile):
        tile.commit_cycle = cycle
        tile.first_output_cycle = cycle + LATENCY
        if self.schedule:
            previous = self.schedule[-1]
            if tile.first_output_cycle < previous.first_output_cycle + self.cycles:
                raise ScheduleError(
                    f"tile {tile.number} committed in cycle {cycle}, "
                    f"{cycle - previous.commit_cycle} cycles after the previous commit; "
                    f"LANES = {self.lanes} needs {self.cycles}")

        # values[q, p, d] of position p in partition q
        positions = np.arange(POSITIONS)
        rows      = positions // ROW_PIXELS
        columns   = positions % ROW_PIXELS
        values    = np.stack([tile.pixels[rows, :, ROW_PIXELS * q + columns] for q in range(PARTITIONS)])
        references, noises = lane_array(values.reshape(-1, TILE_DIES), tile.trim)
        tile.references = references.reshape(PARTITIONS, POSITIONS)
        tile.noises     = noises.reshape(PARTITIONS, POSITIONS)

        # a lane without a position holds its last result
        wanted  = self.lanes * np.arange(self.cycles)[:, None] + np.arange(self.lanes)[None, :]
        carries = wanted < POSITIONS
        taken   = np.where(carries, wanted, wanted - self.lanes)

        fields = tile.references[:, taken] | (tile.noises[:, taken] << REFERENCE_BITS)
        slot_noise = np.where(carries[None, :, :], tile.noises[:, taken], -1)
        for c in range(self.cycles):
            word = 0
            for q in range(PARTITIONS):
                for k in range(self.lanes):
                    word |= int(fields[q, c, k]) << (SLOT_BITS * (self.lanes * q + k))
            tile.words.append(word)
            tile.count_noise.append(int(slot_noise[:, c, :].max()))
            tile.count_region.append(tile.regions[(self.lanes * c) // ROW_PIXELS])

        self.commits.append(tile)
        self.schedule.append(tile)

    # ------------------------------------------------------------------------
    # Output and histogram
    # ------------------------------------------------------------------------

    def _output(self, cycle, count):
        while self.schedule and cycle >= self.schedule[0].first_output_cycle + self.cycles:
            self.schedule.pop(0)

        tile = None
        if self.schedule and cycle >= self.schedule[0].first_output_cycle:
            tile = self.schedule[0]

        if tile is None:
            if count:
                self._swap_if_idle()
            return OutputCycle(0, self.held)

        c = cycle - tile.first_output_cycle
        if count:
            self._count(tile, c)
        self.held = tile.words[c]
        return OutputCycle(1, self.held)

    def _swap_if_idle(self):
        if self.swap_pending and self.clear_remaining == 0 and not self.clear_arriving:
            self.counting_copy = 1 - self.counting_copy
            self.swap_pending = False

    def _count(self, tile, c):
        # a pending swap takes the first output cycle, also in region 15
        if c == 0:
            self._swap_if_idle()
        region = tile.count_region[c]
        if region == UNCOUNTED_REGION:
            return
        bin_index = min(BINS - 1, tile.count_noise[c] >> tile.bin_shift)
        copy = self.counting_copy
        if self.counters[copy, region, bin_index] < COUNTER_MAX:
            self.counters[copy, region, bin_index] += 1

    @property
    def histogram(self):
        """Counters as an array (copy, region, bin)."""
        return self.counters.copy()

    @property
    def frozen_copy(self):
        return 1 - self.counting_copy

    @property
    def clear_busy(self):
        queued = any(a[0] == "command" and a[2] for a in self._arrivals)
        return self.clear_remaining > 0 or queued

    # ------------------------------------------------------------------------
    # AXI4-Lite register file
    # ------------------------------------------------------------------------

    @property
    def id_value(self):
        return ID_BASE | (PARTITIONS * self.lanes)

    @staticmethod
    def _mapped(address):
        return address in REGISTER_OFFSETS or HISTOGRAM_BASE <= address <= HISTOGRAM_LAST

    def status(self):
        """Return the STATUS register value."""
        queued_swap    = any(a[0] == "command" and a[1] for a in self._arrivals)
        queued_control = any(a[0] == "control" for a in self._arrivals)
        queued_errors  = any(a[0] == "errors" for a in self._arrivals)

        value = 0
        if self.swap_pending or queued_swap:
            value |= STATUS_SWAP_PENDING
        if self.counting_copy:
            value |= STATUS_COUNTING_COPY
        if self.clear_busy:
            value |= STATUS_CLEAR_BUSY
        if self.tile_error and not queued_errors:
            value |= STATUS_TILE_ERROR
        if self.load_request or queued_control:
            value |= STATUS_LOAD_PENDING
        if self.working_trim:
            value |= STATUS_WORKING_TRIM
        value |= self.working_shift << STATUS_SHIFT_LSB
        return value

    def read(self, address):
        """Complete an AXI read; returns (response, data)."""
        address &= ADDRESS_MASK
        if address == ID_OFFSET:
            return OKAY, self.id_value
        if not self._mapped(address):
            return DECERR, 0
        if self.in_reset:
            return SLVERR, 0

        if address == CONTROL_OFFSET:
            return OKAY, self.control
        if address == COMMAND_OFFSET:
            return OKAY, 0
        if address == STATUS_OFFSET:
            return OKAY, self.status()
        if address == ERRORS_OFFSET:
            if any(a[0] == "errors" for a in self._arrivals):
                return OKAY, 0
            return OKAY, self.errors

        if self.clear_busy:
            return SLVERR, 0
        index = (address - HISTOGRAM_BASE) >> 2
        return OKAY, int(self.counters[self.frozen_copy, index // BINS, index % BINS])

    def write(self, address, data, strobe=0xF):
        """Complete an AXI write; returns the response."""
        address &= ADDRESS_MASK
        if not self._mapped(address):
            return DECERR
        if self.in_reset:
            return SLVERR
        if address >= HISTOGRAM_BASE:
            return SLVERR

        if address == CONTROL_OFFSET:
            value = self.control
            if strobe & 0x1:
                value = (value & ~CONTROL_TRIM) | (data & CONTROL_TRIM)
            if strobe & 0x2:
                value = (value & ~CONTROL_SHIFT) | (data & CONTROL_SHIFT)
            self.control = value
            self._arrivals.append(("control", value))
        elif address == COMMAND_OFFSET:
            swap  = bool(strobe & 0x1) and bool(data & COMMAND_SWAP)
            clear = bool(strobe & 0x1) and bool(data & COMMAND_CLEAR)
            if swap or clear:
                self._arrivals.append(("command", swap, clear))
        elif address == ERRORS_OFFSET:
            self._arrivals.append(("errors",))
        return OKAY

    def registers(self):
        """Return {offset: (response, data)} for ID, CONTROL, STATUS and ERRORS."""
        return {offset: self.read(offset)
                for offset in (ID_OFFSET, CONTROL_OFFSET, STATUS_OFFSET, ERRORS_OFFSET)}
