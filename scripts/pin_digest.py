#!/usr/bin/env python3
# ============================================================================
# pin_digest.py : digests of abstract pins and pin order
# ============================================================================
import argparse
import hashlib
import re
import sys

PIN_START = re.compile(r"^\s*PIN\s+(\S+)")


class DigestError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror}")


# Every PIN block of the abstract, from its PIN line to its END line
def lef_pins(path):
    lines, name, count = [], None, 0
    for line in read_lines(path):
        start = PIN_START.match(line)
        if name is None and start:
            name = start.group(1)
            count += 1
        if name is not None:
            lines.append(line.strip())
            if line.strip() == f"END {name}":
                name = None
    if name is not None:
        raise DigestError(f"{path}: the last PIN block has no END")
    if count == 0:
        raise DigestError(f"{path}: no PIN block")
    return count, lines


# The pin order file without its comment lines, which name the source database
def pin_order(path):
    lines = [line.rstrip() for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if len(lines) < 2:
        raise DigestError(f"{path}: no pin rows")
    return len(lines) - 1, lines


def digest(kind, path):
    count, lines = lef_pins(path) if kind == "lef" else pin_order(path)
    return count, hashlib.sha256("\n".join(lines).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="KEY=KIND:PATH, with KIND lef or pins")
    parser.add_argument("--against", help="reference digests to compare with")
    arguments = parser.parse_args()

    try:
        measured = {}
        for entry in arguments.views:
            key, _, rest = entry.partition("=")
            kind, _, path = rest.partition(":")
            if kind not in ("lef", "pins") or not path:
                raise DigestError(f"bad view argument {entry}")
            measured[key] = digest(kind, path)

        if arguments.against is None:
            for key, (count, value) in measured.items():
                print(f"{key:16s} {count:6d}  {value}")
            return 0

        reference = {}
        for line in read_lines(arguments.against):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise DigestError(f"{arguments.against}: unparsed line: {line}")
            reference[fields[0]] = (int(fields[1]), fields[2])
    except DigestError as error:
        print(f"PINS FAIL: {error}")
        return 1

    failed = 0
    for key in sorted(set(reference) | set(measured)):
        if key not in measured or key not in reference:
            print(f"FAIL {key}: {'not measured' if key not in measured else 'no reference'}")
            failed += 1
        elif measured[key] != reference[key]:
            print(f"FAIL {key}: {measured[key][0]} pins, digest {measured[key][1][:16]}, "
                  f"reference {reference[key][0]} pins, {reference[key][1][:16]}")
            failed += 1
        else:
            print(f"PASS {key}: {measured[key][0]} pins, digest {measured[key][1][:16]}")
    print("PINS PASS" if failed == 0 else f"PINS FAIL: {failed} of {len(reference)} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
