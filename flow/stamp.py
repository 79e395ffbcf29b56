# ============================================================================
# stamp.py : content hash of a stage's inputs, rewritten on change
# ============================================================================
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    settings = sys.argv[2]
    digest = hashlib.sha256(settings.encode())
    for path in sorted(set(sys.argv[3:])):
        if not os.path.isfile(path):
            raise SystemExit(f"stamp: input {path} of {stamp} is missing")
        digest.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"

    # The stamp keeps its date while the inputs keep their content, so make
    # redoes a stage only when something it reads has changed.
    if os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read() == value:
                return
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as stream:
        stream.write(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
