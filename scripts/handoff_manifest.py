# ============================================================================
# handoff_manifest.py : manifest of the hand-off folder, written and checked
# ============================================================================
# Run as: python3 scripts/handoff_manifest.py write FOLDER [--source LABEL=PATH] [--note TEXT]
#         python3 scripts/handoff_manifest.py check FOLDER [--expect FILE ...]
import argparse
import hashlib
import os
import sys

MANIFEST = "MANIFEST.txt"
SKIPPED = {MANIFEST, "logs"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_files(folder):
    return sorted(name for name in os.listdir(folder) if name not in SKIPPED)


def write(folder, sources, notes):
    names = listed_files(folder)
    if not names:
        raise SystemExit(f"manifest: FAIL {folder} holds no files")
    lines = [f"# Hand-off views in {folder}, sizes in bytes"]
    for source in sources:
        label, _, path = source.partition("=")
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: FAIL source {path} is missing")
        lines.append(f"# source {label}: {path} ({os.path.getsize(path)} bytes, sha256 {sha256(path)})")
    for note in notes:
        lines.append(f"# note: {note}")
    lines.append(f"{'file':<28} {'size':>12}  sha256")
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: FAIL {path} is not a file")
        lines.append(f"{name:<28} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(os.path.join(folder, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {os.path.join(folder, MANIFEST)}, {len(names)} files")


def check(folder, expected):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL manifest: {text}")

    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        print(f"FAIL manifest: no {path}")
        print("HANDOFF MANIFEST FAIL")
        return 1
    entries = {}
    header = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not header:
                header = words == ["file", "size", "sha256"]
                if not header:
                    fail(f"line {number} is not the column header")
                continue
            if len(words) != 3 or not words[1].isdigit() or len(words[2]) != 64:
                fail(f"line {number} cannot be read: {line.strip()}")
                continue
            if words[0] in entries:
                fail(f"{words[0]} is listed twice")
            entries[words[0]] = (int(words[1]), words[2])

    present = listed_files(folder)
    for name in sorted(set(present) - set(entries)):
        fail(f"{name} is in the folder but not listed")
    for name in sorted(set(expected) - set(entries)):
        fail(f"{name} is expected but not listed")
    for name, (size, digest) in sorted(entries.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            fail(f"{name} is listed but missing")
        elif os.path.getsize(file) != size:
            fail(f"{name} has {os.path.getsize(file)} bytes, listed {size}")
        elif sha256(file) != digest:
            fail(f"{name} does not match its checksum")
        elif size == 0:
            fail(f"{name} is empty")

    if failures:
        print(f"HANDOFF MANIFEST FAIL: {len(failures)} items")
        return 1
    print(f"HANDOFF MANIFEST PASS: {len(entries)} files read back against {path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder")
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--expect", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder, arguments.source, arguments.note)
        return 0
    return check(arguments.folder, arguments.expect)


if __name__ == "__main__":
    sys.exit(main())
