# ============================================================================
# test_model.py : checks of the reference model against the specification
# ============================================================================

import math
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

SPEC_LATENCY = 17
MODEL = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL))

import make_trace                                                    # noqa: E402
import run_model                                                     # noqa: E402
from ref_model import (COMMAND_CLEAR, COMMAND_OFFSET, COMMAND_SWAP, CONTROL_OFFSET,  # noqa: E402
                       COUNTER_MAX, DECERR, ERRORS_OFFSET, HISTOGRAM_BASE, ID_OFFSET,
                       OKAY, SLVERR, STATUS_OFFSET, UNCOUNTED_REGION, Block, InputCycle,
                       ScheduleError, lane,
                       lane_array, make_side, pixels_to_int, sort_network, SORT_LAYERS,
                       unpack_slots)
from trace import TraceError, read_input, read_output, write_input, write_output  # noqa: E402


# ============================================================================
# Helpers
# ============================================================================

def random_pixels(rng, spread=None):
    if spread is None:
        return rng.integers(0, 256, size=(32, 8, 128), dtype=np.uint8)
    base = rng.integers(20, 236, size=(32, 1, 128))
    noise = rng.integers(-spread, spread + 1, size=(32, 8, 128))
    return np.clip(base + noise, 0, 255).astype(np.uint8)


def tile_beats(pixels, number=1, regions=None, rng=None, first=0, last=256):
    """Input cycles of beats first..last-1 of a tile, with random gaps when rng is given."""
    regions = regions or [0] * 32
    cycles = []
    for n in range(first, last):
        row, die = divmod(n, 8)
        if rng is not None:
            cycles += [InputCycle(1, 0, int(rng.integers(0, 1 << 32)), 0)] * int(rng.integers(0, 3))
        region = regions[row] if die == 0 else (regions[row] + 7) % 16
        cycles.append(InputCycle(1, 1, make_side(die, row, number, region), pixels_to_int(pixels[row, die])))
    return cycles


def idle(count):
    return [InputCycle()] * count


def fresh_block(lanes=4):
    """A block after a minimum-length reset and the histogram clear that follows it."""
    block = Block(lanes)
    block.run([InputCycle(rst_n=0)] * 4 + idle(130))
    return block


def valid_runs(outputs):
    """List of (first cycle, length) of the runs of det_valid."""
    runs = []
    start = None
    for n, record in enumerate(outputs + [None]):
        valid = record is not None and record.det_valid
        if valid and start is None:
            start = n
        if not valid and start is not None:
            runs.append((start, n - start))
            start = None
    return runs


def expected_words(pixels, trim, lanes):
    """Output words of a tile, from the position and slot rules with the scalar lane."""
    words = []
    for c in range(-(-1024 // lanes)):
        word = 0
        for q in range(4):
            for k in range(lanes):
                p = lanes * c + k
                if p >= 1024:
                    p -= lanes
                row, column = divmod(p, 32)
                values = [int(pixels[row, d, 32 * q + column]) for d in range(8)]
                reference, noise = lane(values, trim)
                word |= (reference | noise << 10) << (26 * (lanes * q + k))
        words.append(word)
    return words


def brute_lane(values, trim):
    remaining = list(values)
    for _ in range(trim):
        remaining.remove(min(remaining))
        remaining.remove(max(remaining))
    quarters = Fraction(4 * sum(remaining), len(remaining))
    low = math.floor(quarters)
    assert quarters - low != Fraction(1, 2)
    reference = low if quarters - low < Fraction(1, 2) else low + 1
    squares = sum((4 * x - reference) ** 2 for x in remaining)
    return reference, min(65535, squares // 16)


# ============================================================================
# Lane
# ============================================================================

SPEC_EXAMPLES = [
    # values (survivors with dropped ends), trim, reference, noise
    ([100, 100, 100, 164, 164, 164, 90, 200], 1, 528, 6144),
    ([0, 0, 0, 255, 255, 255, 0, 255],        1, 510, 65535),
    ([7, 7, 7, 7, 0, 1, 250, 255],            2, 28, 0),
    ([10, 11, 12, 13, 2, 3, 14, 200],         2, 46, 5),
]


@pytest.mark.parametrize("values, trim, reference, noise", SPEC_EXAMPLES)
def test_spec_examples(values, trim, reference, noise):
    rng = np.random.default_rng(5)
    for _ in range(8):
        order = [int(v) for v in rng.permutation(values)]
        assert lane(order, trim) == (reference, noise)
    out_reference, out_noise = lane_array(np.array([values]), trim)
    assert (int(out_reference[0]), int(out_noise[0])) == (reference, noise)


def test_sort_network_shape_and_zero_one_inputs():
    assert sum(len(layer) for layer in SORT_LAYERS) == 19
    assert len(SORT_LAYERS) == 6
    for layer in SORT_LAYERS:
        wires = [wire for cell in layer for wire in cell]
        assert len(wires) == len(set(wires))
    for pattern in range(256):
        bits = [(pattern >> i) & 1 for i in range(8)]
        assert sort_network(bits) == sorted(bits)


def test_lane_sorted_against_brute_force():
    rng = np.random.default_rng(11)
    vectors = [[int(v) for v in rng.integers(0, 256, size=8)] for _ in range(1500)]
    vectors += [[int(v) for v in rng.choice([0, 1, 127, 128, 254, 255], size=8)] for _ in range(500)]
    vectors += [[255] * 8, [0] * 8, [0] * 4 + [255] * 4, [0, 255] * 4]
    for trim in (1, 2):
        references, noises = lane_array(np.array(vectors), trim)
        for values, reference, noise in zip(vectors, references, noises):
            expected = brute_lane(values, trim)
            assert lane(values, trim) == expected, (values, trim)
            assert (int(reference), int(noise)) == expected, (values, trim)


def test_lane_limits():
    assert lane([255] * 8, 1) == (1020, 0)
    assert lane([255] * 8, 2) == (1020, 0)
    assert lane([0] * 8, 1) == (0, 0)
    with pytest.raises(ValueError):
        lane([1] * 8, 0)
    with pytest.raises(ValueError):
        lane([1] * 7, 1)
    with pytest.raises(ValueError):
        lane([256] + [1] * 7, 1)


# ============================================================================
# Output stream and latency
# ============================================================================

@pytest.mark.parametrize("lanes", [4, 3])
@pytest.mark.parametrize("gapped", [False, True])
def test_tile_stream_latency_and_slots(lanes, gapped):
    rng = np.random.default_rng(20 + lanes)
    pixels = random_pixels(rng)
    block = fresh_block(lanes)
    start = block.cycle

    inputs = tile_beats(pixels, number=0x1234, rng=rng if gapped else None) + idle(400)
    outputs = block.run(inputs)
    last_beat = max(n for n, record in enumerate(inputs) if record.fs_valid)

    cycles = 256 if lanes == 4 else 342
    assert valid_runs(outputs) == [(last_beat + SPEC_LATENCY, cycles)]
    assert block.commits[0].commit_cycle == start + last_beat

    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(pixels, 1, lanes)
    assert all(w < 1 << (26 * 4 * lanes) for w in words)

    # held value while det_valid is low
    after = outputs[last_beat + SPEC_LATENCY + cycles:]
    assert all(record.det_data == words[-1] for record in after)
    assert all(record.det_data is None for record in outputs[:last_beat + SPEC_LATENCY])


def test_lanes3_last_cycle_holds_lanes():
    rng = np.random.default_rng(3)
    pixels = random_pixels(rng)
    block = fresh_block(3)
    outputs = block.run(tile_beats(pixels) + idle(400))
    words = [record.det_data for record in outputs if record.det_valid]
    last, before = unpack_slots(words[341], 12), unpack_slots(words[340], 12)
    for q in range(4):
        assert last[3 * q + 1] == before[3 * q + 1]
        assert last[3 * q + 2] == before[3 * q + 2]
        values = [int(pixels[31, d, 32 * q + 31]) for d in range(8)]
        assert last[3 * q] == lane(values, 1)


@pytest.mark.parametrize("lanes", [4, 3])
def test_back_to_back_tiles_run_without_gap(lanes):
    rng = np.random.default_rng(8)
    tiles = [random_pixels(rng, spread=6) for _ in range(3)]
    block = fresh_block(lanes)
    inputs = []
    for number, pixels in enumerate(tiles):
        beats = tile_beats(pixels, number=number)
        if lanes == 3 and number:
            beats = beats[:-1] + idle(86) + beats[-1:]
        inputs += beats
    outputs = block.run(inputs + idle(400))

    cycles = 256 if lanes == 4 else 342
    first = block.commits[0].commit_cycle - block.commits[0].first_beat_cycle + SPEC_LATENCY
    assert valid_runs(outputs) == [(first, 3 * cycles)]
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == sum((expected_words(p, 1, lanes) for p in tiles), [])


def test_lanes3_tiles_too_close():
    rng = np.random.default_rng(9)
    block = fresh_block(3)
    with pytest.raises(ScheduleError):
        block.run(tile_beats(random_pixels(rng)) + tile_beats(random_pixels(rng), number=2))


def test_spec_example_in_block_and_bin_shift():
    values = [200, 100, 164, 100, 90, 164, 100, 164]
    pixels = np.zeros((32, 8, 128), dtype=np.uint8)
    for d in range(8):
        pixels[:, d, :] = values[d]
    block = fresh_block()
    block.write(CONTROL_OFFSET, 0x0700)
    outputs = block.run(idle(2) + tile_beats(pixels, regions=[9] * 32) + idle(300))
    words = [record.det_data for record in outputs if record.det_valid]
    assert all(unpack_slots(w, 16) == [(528, 6144)] * 16 for w in words)
    assert int(block.histogram[0, 9, 6144 >> 7]) == 256
    assert int(block.histogram.sum()) == 256


# ============================================================================
# Beat check and errors
# ============================================================================

def run_case(inputs, lanes=4):
    block = fresh_block(lanes)
    outputs = block.run(inputs + idle(400))
    return block, outputs


def test_stray_beats_while_waiting_are_ignored():
    rng = np.random.default_rng(1)
    pixels = random_pixels(rng)
    stray = [InputCycle(1, 1, make_side(d, r, 5), 0) for r, d in ((3, 1), (0, 4), (31, 7))]
    block, outputs = run_case(stray + tile_beats(pixels))
    assert block.errors == 0 and not block.tile_error
    assert len(block.commits) == 1


def test_short_tile_then_good_tile():
    rng = np.random.default_rng(2)
    short, good = random_pixels(rng), random_pixels(rng)
    block, outputs = run_case(tile_beats(short, number=1, last=200) + tile_beats(good, number=2))
    assert block.errors == 1 and block.tile_error
    assert [tile.number for tile in block.commits] == [2]
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(good, 1, 4)


@pytest.mark.parametrize("kind", ["die", "row", "number"])
def test_mismatching_beat_drops_tile(kind):
    rng = np.random.default_rng(4)
    pixels = random_pixels(rng)
    beats = tile_beats(pixels, number=7)
    n = 77
    die, row = n % 8, n // 8
    side = {"die":    make_side((die + 3) % 8, row, 7),
            "row":    make_side(die, row + 1, 7),
            "number": make_side(die, row, 8)}[kind]
    beats[n] = beats[n]._replace(fs_side=side)
    block, outputs = run_case(beats)
    assert block.errors == 1 and block.tile_error
    assert block.commits == []
    assert valid_runs(outputs) == []
    assert int(block.histogram.sum()) == 0
    assert block.read(STATUS_OFFSET)[1] & 0x8


def test_early_row0_die0_beat_restarts_tile():
    rng = np.random.default_rng(6)
    first, second = random_pixels(rng), random_pixels(rng)
    beats = tile_beats(first, number=3, last=131) + tile_beats(second, number=3)
    block, outputs = run_case(beats)
    assert block.errors == 1
    assert len(block.commits) == 1
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(second, 1, 4)


def test_restart_with_other_number_then_old_beats():
    rng = np.random.default_rng(7)
    pixels = random_pixels(rng)
    beats = tile_beats(pixels, number=3, last=40)
    beats += tile_beats(pixels, number=4, last=1)
    beats += tile_beats(pixels, number=3, first=1)
    block, outputs = run_case(beats)
    assert block.errors == 2
    assert block.commits == []


def test_error_counter_saturates():
    rng = np.random.default_rng(12)
    pixels = random_pixels(rng)
    block = fresh_block()
    block.errors = 0xFFFE
    block.run(tile_beats(pixels, last=9) + tile_beats(pixels, last=9) + tile_beats(pixels, last=9) + idle(3))
    assert block.read(ERRORS_OFFSET) == (OKAY, 0xFFFF)


def test_reset_in_mid_tile_loses_tile_without_error():
    rng = np.random.default_rng(13)
    lost, good = random_pixels(rng), random_pixels(rng)
    beats = tile_beats(lost, number=1, last=100)
    beats += [InputCycle(0, 1, make_side(0, 0, 1), 0)] * 4
    beats += tile_beats(lost, number=1, first=100)
    beats += tile_beats(good, number=2)
    block = Block(4)
    outputs = block.run(beats + idle(300))
    assert block.errors == 0 and not block.tile_error
    assert [tile.number for tile in block.commits] == [2]
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(good, 1, 4)


def test_reset_in_mid_output():
    rng = np.random.default_rng(14)
    block = fresh_block()
    outputs = block.run(tile_beats(random_pixels(rng)))
    tile = block.commits[0]
    outputs = block.run(idle(tile.first_output_cycle + 50 - block.cycle))
    outputs = block.run([InputCycle(rst_n=0)] * 4 + idle(400))
    assert outputs[0].det_valid == 1
    assert all(record.det_valid == 0 and record.det_data is None for record in outputs[1:])
    assert int(block.histogram.sum()) == 0
    assert block.read(STATUS_OFFSET) == (OKAY, 0)


# ============================================================================
# Configuration
# ============================================================================

def test_control_written_during_tile_loads_at_next_tile():
    rng = np.random.default_rng(15)
    first, second = random_pixels(rng, spread=5), random_pixels(rng, spread=5)
    block = fresh_block()
    block.run(tile_beats(first, number=1, last=100))
    assert block.write(CONTROL_OFFSET, 0x0401) == OKAY
    assert block.read(STATUS_OFFSET)[1] & 0x10
    outputs = block.run(tile_beats(first, number=1, first=100) + tile_beats(second, number=2) + idle(300))
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(first, 1, 4) + expected_words(second, 2, 4)
    assert [tile.bin_shift for tile in block.commits] == [0, 4]
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0420)


def test_control_write_in_first_beat_cycle_waits_for_next_tile():
    rng = np.random.default_rng(16)
    pixels = random_pixels(rng, spread=5)
    block = fresh_block()
    beats = tile_beats(pixels, number=1)
    block.run(beats[:1])
    block.write(CONTROL_OFFSET, 0x0001)
    block.run(beats[1:] + idle(10))
    assert block.commits[0].trim == 1

    block.write(CONTROL_OFFSET, 0x0001)
    beats = tile_beats(pixels, number=2)
    block.run(beats[:1])
    block.write(CONTROL_OFFSET, 0x0300)
    block.run(beats[1:] + idle(10) + tile_beats(pixels, number=3))
    assert [(tile.trim, tile.bin_shift) for tile in block.commits] == [(1, 0), (2, 0), (1, 3)]


def test_control_written_twice_and_strobes():
    block = fresh_block()
    block.write(CONTROL_OFFSET, 0xFFFF_FF01)
    block.write(CONTROL_OFFSET, 0x0000_0A00, strobe=0x2)
    assert block.read(CONTROL_OFFSET) == (OKAY, 0x0A01)
    block.write(CONTROL_OFFSET, 0x0000_0000, strobe=0x1)
    assert block.read(CONTROL_OFFSET) == (OKAY, 0x0A00)
    block.run(idle(1) + tile_beats(random_pixels(np.random.default_rng(0)), last=1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0A00)


def test_axi_reset_alone_keeps_working_copies():
    block = fresh_block()
    block.write(CONTROL_OFFSET, 0x0501)
    block.run(idle(1) + tile_beats(random_pixels(np.random.default_rng(0)), last=1))
    block.write(CONTROL_OFFSET, 0x0200)
    block.axi_reset()
    assert block.read(CONTROL_OFFSET) == (OKAY, 0)
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0520)

    block.run([InputCycle(rst_n=0)] * 4 + idle(1))
    assert block.read(STATUS_OFFSET)[1] & 0xF30 == 0


# ============================================================================
# Histogram
# ============================================================================

@pytest.mark.parametrize("lanes, first_half", [(4, 128), (3, 171)])
def test_region_change_inside_tile(lanes, first_half):
    rng = np.random.default_rng(17)
    block = fresh_block(lanes)
    regions = [2] * 16 + [5] * 16
    block.run(tile_beats(random_pixels(rng, spread=3), regions=regions) + idle(400))
    counts = block.histogram[0].sum(axis=1)
    total = 256 if lanes == 4 else 342
    assert int(counts[2]) == first_half
    assert int(counts[5]) == total - first_half
    assert int(counts.sum()) == total


def test_histogram_bins_are_max_noise_of_cycle():
    rng = np.random.default_rng(18)
    pixels = random_pixels(rng, spread=2)
    block = fresh_block()
    block.write(CONTROL_OFFSET, 0x0100)
    block.run(idle(1) + tile_beats(pixels, regions=list(range(16)) * 2) + idle(300))
    expected = np.zeros((16, 64), dtype=np.int64)
    words = block.commits[0].words
    for c, word in enumerate(words):
        noise = max(n for _, n in unpack_slots(word, 16))
        if (c // 8) % 16 != UNCOUNTED_REGION:
            expected[(c // 8) % 16, min(63, noise >> 1)] += 1
    assert np.array_equal(block.histogram[0].astype(np.int64), expected)
    for region, bin_index in ((3, 0), (3, 5), (11, 63)):
        address = HISTOGRAM_BASE + 4 * (64 * region + bin_index)
        assert block.read(address) == (OKAY, 0)
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    for region, bin_index in ((3, 0), (3, 5), (11, 63)):
        address = HISTOGRAM_BASE + 4 * (64 * region + bin_index)
        assert block.read(address) == (OKAY, int(expected[region, bin_index]))


def test_swap_while_counting_waits_for_next_tile():
    rng = np.random.default_rng(19)
    block = fresh_block()
    block.run(tile_beats(random_pixels(rng), number=1))
    block.run(tile_beats(random_pixels(rng), number=2)[:100])
    assert block.schedule and block.cycle > block.commits[0].first_output_cycle
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(tile_beats(random_pixels(rng), number=2)[100:])
    assert block.read(STATUS_OFFSET)[1] & 0x3 == 0x1
    block.run(idle(SPEC_LATENCY + 1))
    assert block.read(STATUS_OFFSET)[1] & 0x3 == 0x2
    block.run(idle(300))
    assert int(block.histogram[0].sum()) == 256
    assert int(block.histogram[1].sum()) == 256


def test_swap_idle_takes_effect_at_once():
    block = fresh_block()
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    assert block.read(STATUS_OFFSET) == (OKAY, 0x1)
    block.run(idle(2))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
    block.write(COMMAND_OFFSET, COMMAND_SWAP, strobe=0x2)
    block.run(idle(2))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)


def test_clear_and_swap_with_clear():
    rng = np.random.default_rng(21)
    block = fresh_block()
    block.run(tile_beats(random_pixels(rng)) + idle(300))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    assert int(block.histogram[0].sum()) == 256 and block.counting_copy == 1

    block.write(COMMAND_OFFSET, COMMAND_SWAP | COMMAND_CLEAR)
    block.run(idle(1))
    assert int(block.histogram.sum()) == 0
    assert block.read(STATUS_OFFSET) == (OKAY, 0x7)
    assert block.read(HISTOGRAM_BASE) == (SLVERR, 0)
    block.run(idle(60))
    block.write(COMMAND_OFFSET, COMMAND_CLEAR)
    block.run(idle(67))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x7)
    block.run(idle(1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x3)
    block.run(idle(1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0)
    assert block.read(HISTOGRAM_BASE) == (OKAY, 0)


def test_counter_stops_at_maximum():
    values = [10, 10, 10, 10, 10, 10, 10, 10]
    pixels = np.zeros((32, 8, 128), dtype=np.uint8) + np.array(values, dtype=np.uint8)[None, :, None]
    block = fresh_block()
    block.counters[0, 4, 0] = COUNTER_MAX - 3
    block.run(tile_beats(pixels, regions=[4] * 32) + idle(300))
    assert int(block.histogram[0, 4, 0]) == COUNTER_MAX


def test_reset_clears_histogram_and_swap():
    rng = np.random.default_rng(22)
    block = fresh_block()
    block.run(tile_beats(random_pixels(rng)) + idle(300))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run([InputCycle(rst_n=0)] * 4 + idle(1))
    assert int(block.histogram.sum()) == 0
    assert block.read(STATUS_OFFSET) == (OKAY, 0x4)
    block.run(idle(128))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0)


@pytest.mark.parametrize("lanes", [4, 3])
def test_region_15_adds_no_count(lanes):
    rng = np.random.default_rng(24)
    pixels = random_pixels(rng, spread=3)
    block = fresh_block(lanes)
    regions = [UNCOUNTED_REGION if row % 2 else 4 for row in range(32)]
    outputs = block.run(tile_beats(pixels, regions=regions) + idle(400))
    words = [record.det_data for record in outputs if record.det_valid]
    assert words == expected_words(pixels, 1, lanes)
    cycles = 256 if lanes == 4 else 342
    counted = sum(((lanes * c) // 32) % 2 == 0 for c in range(cycles))
    assert int(block.histogram[0, 4].sum()) == counted
    assert int(block.histogram[0, UNCOUNTED_REGION].sum()) == 0
    assert int(block.histogram.sum()) == counted


def test_swap_at_first_output_cycle_in_region_15():
    rng = np.random.default_rng(25)
    block = fresh_block()
    block.run(tile_beats(random_pixels(rng), number=1, regions=[3] * 32))
    second = tile_beats(random_pixels(rng), number=2, regions=[UNCOUNTED_REGION] * 8 + [12] * 24)
    block.run(second[:100])
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(second[100:])
    tile = block.commits[1]
    block.run(idle(tile.first_output_cycle - block.cycle))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x1)
    block.run(idle(1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
    block.run(idle(300))
    assert int(block.histogram[0, 3].sum()) == 256
    assert int(block.histogram[0].sum()) == 256
    assert int(block.histogram[1, 12].sum()) == 192
    assert int(block.histogram[1].sum()) == 192


@pytest.mark.parametrize("lanes", [4, 3])
@pytest.mark.parametrize("command", [COMMAND_SWAP | COMMAND_CLEAR, COMMAND_CLEAR])
@pytest.mark.parametrize("site", ["idle", "first output", "first output in region 15"])
def test_clear_in_the_cycle_of_a_swap_runs_first(site, command, lanes):
    rng = np.random.default_rng(28)
    block = fresh_block(lanes)
    cycles = block.cycles
    block.run(tile_beats(random_pixels(rng), number=1, regions=[3] * 32) + idle(cycles + 40))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)

    # Tile A in copy 1 with a swap pending, and tile B right behind it
    start = block.cycle
    beats = tile_beats(random_pixels(rng), number=2, regions=[4] * 32)
    if site == "idle":
        beats += idle(SPEC_LATENCY + 60)
    else:
        regions = [5] * 32 if site == "first output" else [UNCOUNTED_REGION] * 8 + [5] * 24
        beats += idle(block.spacing - 256) + tile_beats(random_pixels(rng), number=3, regions=regions)
    swap_at = start + 255 + SPEC_LATENCY + 40
    block.run(beats[:swap_at - start])
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(beats[swap_at - start:])
    if site == "idle":
        meeting = block.commits[-1].first_output_cycle + cycles
    else:
        meeting = block.commits[-1].first_output_cycle
    block.run(idle(meeting - block.cycle))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x3)

    # The write reaches the clk domain in the cycle that would take the swap
    block.write(COMMAND_OFFSET, command)
    block.run(idle(1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x7)
    assert int(block.histogram[0].sum()) == 0
    block.run(idle(cycles + 140))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x0)
    assert int(block.histogram[1, 4].sum()) == cycles
    if site != "idle":
        counted = sum(region != UNCOUNTED_REGION for region in block.commits[-1].count_region)
        assert int(block.histogram[1, 5].sum()) == counted
    assert int(block.histogram[1].sum()) == int(block.histogram[1, 4:6].sum())
    assert int(block.histogram[0].sum()) == 0

    # The cleared copy counts the next tile alone
    block.run(tile_beats(random_pixels(rng), number=4, regions=[6] * 32) + idle(cycles + 40))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    assert int(block.histogram[0, 6].sum()) == cycles
    assert int(block.histogram[0].sum()) == cycles


def test_swap_waits_for_end_of_region_15_tile():
    rng = np.random.default_rng(26)
    block = fresh_block()
    block.run(tile_beats(random_pixels(rng), regions=[UNCOUNTED_REGION] * 32))
    tile = block.commits[0]
    block.run(idle(tile.first_output_cycle + 40 - block.cycle))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(tile.first_output_cycle + 256 - block.cycle))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x1)
    block.run(idle(1))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
    assert int(block.histogram.sum()) == 0


def test_clear_after_region_15_traffic():
    rng = np.random.default_rng(27)
    block = fresh_block()
    regions = [UNCOUNTED_REGION if row % 4 == 1 else row % 15 for row in range(32)]
    block.run(tile_beats(random_pixels(rng), regions=regions) + idle(300))
    block.write(COMMAND_OFFSET, COMMAND_SWAP)
    block.run(idle(2))
    assert int(block.histogram[0].sum()) == 192
    uncounted = [HISTOGRAM_BASE + 4 * (64 * UNCOUNTED_REGION + b) for b in range(64)]
    assert all(block.read(address) == (OKAY, 0) for address in uncounted)

    block.write(COMMAND_OFFSET, COMMAND_CLEAR)
    block.run(idle(140))
    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
    assert int(block.histogram.sum()) == 0
    assert all(block.read(HISTOGRAM_BASE + 4 * index) == (OKAY, 0) for index in range(1024))


# ============================================================================
# Register file
# ============================================================================

@pytest.mark.parametrize("lanes, value", [(4, 0x52420310), (3, 0x5242030C)])
def test_id_register(lanes, value):
    block = fresh_block(lanes)
    assert block.read(ID_OFFSET) == (OKAY, value)
    block.step(rst_n=0)
    assert block.read(ID_OFFSET) == (OKAY, value)


def test_responses():
    block = fresh_block()
    assert block.read(COMMAND_OFFSET) == (OKAY, 0)
    assert block.read(0x014) == (DECERR, 0)
    assert block.write(0x0FFC, 1) == DECERR
    assert block.write(HISTOGRAM_BASE + 8, 1) == SLVERR
    assert block.write(STATUS_OFFSET, 0xFF) == OKAY
    assert block.read(STATUS_OFFSET) == (OKAY, 0)
    assert block.read(CONTROL_OFFSET | 0x3) == (OKAY, 0)

    block.step(rst_n=0)
    assert block.read(CONTROL_OFFSET) == (SLVERR, 0)
    assert block.read(STATUS_OFFSET) == (SLVERR, 0)
    assert block.read(HISTOGRAM_BASE) == (SLVERR, 0)
    assert block.write(CONTROL_OFFSET, 1) == SLVERR
    assert block.write(ID_OFFSET, 1) == SLVERR
    block.run(idle(1))
    assert block.read(CONTROL_OFFSET) == (OKAY, 0)


def test_errors_write_and_drop_in_one_cycle():
    rng = np.random.default_rng(23)
    pixels = random_pixels(rng)
    block = fresh_block()
    beats = tile_beats(pixels, last=20)
    block.run(beats[:10] + [beats[12]])
    assert block.read(ERRORS_OFFSET) == (OKAY, 1)
    block.write(ERRORS_OFFSET, 0, strobe=0)
    assert block.read(ERRORS_OFFSET) == (OKAY, 0)
    assert block.read(STATUS_OFFSET)[1] & 0x8 == 0
    block.run(idle(1))

    block.run(beats[:10])
    block.write(ERRORS_OFFSET, 0)
    block.run([beats[12]])
    assert block.read(ERRORS_OFFSET) == (OKAY, 1)
    assert block.read(STATUS_OFFSET)[1] & 0x8


# ============================================================================
# Traces
# ============================================================================

def test_input_trace_round_trip(tmp_path):
    metadata, cycles = make_trace.make_scenario("config", seed=3)
    path = tmp_path / "config.in"
    write_input(path, cycles, metadata)
    read_metadata, read_cycles = read_input(path)
    assert read_cycles == cycles
    assert read_metadata["scenario"] == "config"
    assert sum(len(record.writes) for record in read_cycles) == 5


def test_make_trace_is_deterministic(tmp_path):
    first, second, other = tmp_path / "a", tmp_path / "b", tmp_path / "c"
    assert make_trace.main(["gapped", str(first), "--seed", "4", "--tiles", "1"]) == 0
    assert make_trace.main(["gapped", str(second), "--seed", "4", "--tiles", "1"]) == 0
    assert make_trace.main(["gapped", str(other), "--seed", "5", "--tiles", "1"]) == 0
    assert first.read_text() == second.read_text()
    assert first.read_text() != other.read_text()


@pytest.mark.parametrize("scenario, lanes", [("bad", 4), ("reset", 4), ("config", 3)])
def test_scenario_counts(scenario, lanes):
    metadata, cycles = make_trace.make_scenario(scenario, seed=2, lanes=lanes)
    block = Block(lanes)
    block.run(cycles)
    assert len(block.commits) == metadata["expected_commits"]
    assert block.errors == metadata["expected_errors"]


def test_run_model_command_line(tmp_path):
    source, result = tmp_path / "bad.in", tmp_path / "bad.out"
    assert make_trace.main(["bad", str(source), "--seed", "9"]) == 0
    process = subprocess.run([sys.executable, str(MODEL / "run_model.py"), str(source), str(result)],
                             capture_output=True, text=True, timeout=60)
    assert process.returncode == 0, process.stderr

    metadata, outputs, registers, counters = read_output(result)
    _, cycles = read_input(source)
    block = Block(4)
    assert outputs == block.run(cycles)
    assert registers[ERRORS_OFFSET] == (OKAY, int(metadata.get("expected_errors", block.errors)))
    assert registers[ID_OFFSET] == (OKAY, 0x52420310)
    counted = sum(region != UNCOUNTED_REGION for tile in block.commits for region in tile.count_region)
    assert sum(counters.values()) == counted


def test_run_model_fails_on_bad_input(tmp_path):
    source, result = tmp_path / "one.in", tmp_path / "one.out"
    metadata, cycles = make_trace.make_scenario("full-rate", seed=1, tiles=1)
    write_input(source, cycles, metadata)

    text = source.read_text().splitlines()
    text[20] = text[20][:-1]
    broken = tmp_path / "broken.in"
    broken.write_text("\n".join(text) + "\n")
    with pytest.raises(TraceError):
        read_input(broken)
    assert run_model.main([str(broken), str(result)]) == 2

    wrong = tmp_path / "wrong.in"
    wrong.write_text(source.read_text().replace("expected_commits = 1", "expected_commits = 2"))
    assert run_model.main([str(wrong), str(result)]) == 1


def test_output_trace_round_trip(tmp_path):
    block = fresh_block(3)
    outputs = block.run(tile_beats(random_pixels(np.random.default_rng(1))) + idle(400))
    path = tmp_path / "out"
    write_output(path, outputs, 3, block.registers(), block.histogram)
    _, read_cycles, registers, counters = read_output(path)
    assert read_cycles == outputs
    assert registers == block.registers()
    assert sum(counters.values()) == 342

    lines = path.read_text().splitlines()
    lines.insert(10, "7 1 x")
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(TraceError):
        read_output(path)
