# ============================================================================
# trace.py : text traces of the block's ports
# ============================================================================

"""Text traces of the reference builder's clk-domain ports.

A trace has one line for each clk cycle, numbered from 0 without a gap. The
line of cycle n holds the inputs sampled at clock edge n and the outputs
launched at the same edge, so that a tile whose last beat is on line n has its
first det_valid on line n + 17. A testbench that samples the outputs just
before edge n + 1 writes them on line n.

Fields are separated by single spaces. Lines that begin with ``#`` are
comments, and a comment of the form ``# key = value`` is kept as metadata
(for example ``# lanes = 4``). Any other line that does not parse is an error.

Input trace. A cycle line holds, in this order:

=============  ===========  ==================================================
Field          Format       Content
=============  ===========  ==================================================
cycle          decimal      cycle number n
rst_n          0 or 1       ``rst_n``
fs_valid       0 or 1       ``fs_valid``
fs_side        8 hex        ``fs_side[31:0]``
fs_data        256 hex      ``fs_data[1023:0]``, most significant digit first
=============  ===========  ==================================================

A write line ``W cycle address data strobe`` (address 4 hex, data 8 hex,
strobe 1 hex) is an AXI4-Lite write that reaches the clk domain in that cycle.
It precedes the cycle's own line. The generator places writes so that their
outcome holds for any arrival within 64 cycles after that cycle: a CONTROL
write lies at least 64 cycles before the next tile's first beat, and a
COMMAND write lies where no tile's output runs within the next 64 cycles and
the next tile's first output is further away still.

Output trace. A cycle line holds the cycle number, ``det_valid`` (0 or 1) and
``det_data`` in hex, most significant digit first, 104 digits with
LANES = 4 and 78 with LANES = 3. ``det_data`` is ``x`` where it is undefined,
which is from ``rst_n`` until the first valid cycle after it.

After the cycle lines the output trace holds the state at the end of the
trace:

- ``R address response data``: an AXI4-Lite read of ``ID``, ``CONTROL``,
  ``STATUS`` and ``ERRORS`` (address 4 hex, response decimal, data 8 hex);
- ``H copy region bin count``: every counter of both histogram copies that is
  not zero (decimal).
"""

from typing import Dict, List, Tuple

from ref_model import InputCycle, OutputCycle


class TraceError(ValueError):
    """Raised for a trace line that does not parse or breaks the format."""


def _fail(path, number, text, reason):
    raise TraceError(f"{path}:{number}: {reason}: {text!r}")


def _parse_hex(path, number, line, text, digits=None):
    if digits is not None and len(text) != digits:
        _fail(path, number, line, f"expected {digits} hex digits")
    try:
        return int(text, 16)
    except ValueError:
        _fail(path, number, line, "not a hex number")


def _parse_bit(path, number, line, text):
    if text not in ("0", "1"):
        _fail(path, number, line, "expected 0 or 1")
    return int(text)


def _parse_int(path, number, line, text):
    if not text.isdigit():
        _fail(path, number, line, "expected a decimal number")
    return int(text)


def _metadata(line, metadata):
    body = line[1:].strip()
    if "=" in body:
        key, value = body.split("=", 1)
        key = key.strip()
        if key and " " not in key:
            metadata[key] = value.strip()


def _check_cycle(path, number, line, cycle, expected):
    if cycle != expected:
        _fail(path, number, line, f"cycle {expected} expected")


def data_digits(lanes):
    """Hex digits of det_data."""
    return -(-(4 * lanes * 26) // 4)


# ============================================================================
# Input traces
# ============================================================================

def write_input(path, cycles, metadata=None):
    """Write a list of InputCycle records as an input trace."""
    with open(path, "w") as handle:
        handle.write("# reference builder input trace\n")
        for key, value in (metadata or {}).items():
            handle.write(f"# {key} = {value}\n")
        handle.write("# cycle rst_n fs_valid fs_side fs_data\n")
        for n, record in enumerate(cycles):
            for address, data, strobe in record.writes:
                handle.write(f"W {n} {address:04x} {data:08x} {strobe:x}\n")
            handle.write(f"{n} {record.rst_n:d} {record.fs_valid:d} "
                         f"{record.fs_side:08x} {record.fs_data:0256x}\n")


def read_input(path) -> Tuple[Dict[str, str], List[InputCycle]]:
    """Read an input trace; returns (metadata, list of InputCycle)."""
    metadata: Dict[str, str] = {}
    cycles: List[InputCycle] = []
    writes = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("#"):
                _metadata(line, metadata)
                continue
            fields = line.split(" ")

            if fields[0] == "W":
                if len(fields) != 5:
                    _fail(path, number, line, "a write line has 5 fields")
                _check_cycle(path, number, line, _parse_int(path, number, line, fields[1]), len(cycles))
                address = _parse_hex(path, number, line, fields[2], 4)
                data    = _parse_hex(path, number, line, fields[3], 8)
                strobe  = _parse_hex(path, number, line, fields[4], 1)
                writes.append((address, data, strobe))
                continue

            if len(fields) != 5:
                _fail(path, number, line, "a cycle line has 5 fields")
            _check_cycle(path, number, line, _parse_int(path, number, line, fields[0]), len(cycles))
            cycles.append(InputCycle(rst_n=_parse_bit(path, number, line, fields[1]),
                                     fs_valid=_parse_bit(path, number, line, fields[2]),
                                     fs_side=_parse_hex(path, number, line, fields[3], 8),
                                     fs_data=_parse_hex(path, number, line, fields[4], 256),
                                     writes=tuple(writes)))
            writes = []
    if writes:
        raise TraceError(f"{path}: write lines after the last cycle")
    return metadata, cycles


# ============================================================================
# Output traces
# ============================================================================

def write_output(path, cycles, lanes, registers=None, histogram=None, metadata=None):
    """Write OutputCycle records, register reads {offset: (response, data)} and a histogram array."""
    digits = data_digits(lanes)
    with open(path, "w") as handle:
        handle.write("# reference builder output trace\n")
        handle.write(f"# lanes = {lanes}\n")
        for key, value in (metadata or {}).items():
            if key != "lanes":
                handle.write(f"# {key} = {value}\n")
        handle.write("# cycle det_valid det_data\n")
        for n, record in enumerate(cycles):
            data = "x" if record.det_data is None else f"{record.det_data:0{digits}x}"
            handle.write(f"{n} {record.det_valid:d} {data}\n")
        for offset, (response, value) in (registers or {}).items():
            handle.write(f"R {offset:04x} {response:d} {value:08x}\n")
        if histogram is not None:
            copies, regions, bins = histogram.shape
            for copy in range(copies):
                for region in range(regions):
                    for bin_index in range(bins):
                        count = int(histogram[copy, region, bin_index])
                        if count:
                            handle.write(f"H {copy} {region} {bin_index} {count}\n")


def read_output(path):
    """Read an output trace; returns (metadata, cycles, registers, counters).

    registers maps an offset to (response, data), and counters maps
    (copy, region, bin) to a count.
    """
    metadata: Dict[str, str] = {}
    cycles: List[OutputCycle] = []
    registers = {}
    counters = {}
    digits = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("#"):
                _metadata(line, metadata)
                continue
            fields = line.split(" ")

            if fields[0] == "R":
                if len(fields) != 4:
                    _fail(path, number, line, "a register line has 4 fields")
                offset = _parse_hex(path, number, line, fields[1], 4)
                registers[offset] = (_parse_int(path, number, line, fields[2]),
                                     _parse_hex(path, number, line, fields[3], 8))
                continue
            if fields[0] == "H":
                if len(fields) != 5:
                    _fail(path, number, line, "a histogram line has 5 fields")
                key = tuple(_parse_int(path, number, line, text) for text in fields[1:4])
                counters[key] = _parse_int(path, number, line, fields[4])
                continue

            if registers or counters:
                _fail(path, number, line, "a cycle line after the end records")
            if len(fields) != 3:
                _fail(path, number, line, "a cycle line has 3 fields")
            if digits is None:
                if "lanes" not in metadata:
                    _fail(path, number, line, "no '# lanes = N' line before the first cycle")
                digits = data_digits(int(metadata["lanes"]))
            _check_cycle(path, number, line, _parse_int(path, number, line, fields[0]), len(cycles))
            valid = _parse_bit(path, number, line, fields[1])
            data = None if fields[2] == "x" else _parse_hex(path, number, line, fields[2], digits)
            if valid and data is None:
                _fail(path, number, line, "a valid cycle without data")
            cycles.append(OutputCycle(valid, data))
    return metadata, cycles, registers, counters
