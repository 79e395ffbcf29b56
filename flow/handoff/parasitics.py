# ============================================================================
# parasitics.py : per-corner SPEF of the top from its sign-off run
# ============================================================================
# Run as: python3 flow/handoff/parasitics.py SIGNOFF_RUN DATABASE LEVEL OUTPUT_DIR
import hashlib
import json
import os
import shutil
import sys

CORNERS = ("ss", "tt", "ff")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_design(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: parasitics.py SIGNOFF_RUN DATABASE LEVEL OUTPUT_DIR")
    run, database, level, output = sys.argv[1:]

    # The run must have judged this very database, or its extraction
    # belongs to another layout.
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        raise SystemExit(f"parasitics: FAIL no sign-off report {report}")
    with open(report) as stream:
        judgement = json.load(stream)
    inputs = judgement.get("inputs")
    if not isinstance(inputs, dict):
        raise SystemExit(f"parasitics: FAIL {report} lists no inputs")
    judged = {path: digest for path, digest in inputs.items() if path.endswith(".odb")}
    if not judged:
        raise SystemExit(f"parasitics: FAIL {report} names no layout database")
    digest = sha256(database)
    if digest not in judged.values():
        names = ", ".join(f"{path} {value[:12]}" for path, value in sorted(judged.items()))
        raise SystemExit(f"parasitics: FAIL {run} judged {names}, not {database} {digest[:12]}")

    for corner in CORNERS:
        source = os.path.join(run, "parasitics", f"{corner.upper()}.spef")
        if not os.path.isfile(source):
            raise SystemExit(f"parasitics: FAIL no {corner.upper()} parasitics in {run}")
        design = spef_design(source)
        if design != level:
            raise SystemExit(f"parasitics: FAIL {source} is for {design}, not {level}")
        target = os.path.join(output, f"{level}_{corner}.spef")
        shutil.copyfile(source, target)
        print(f"parasitics: {target} from {source}")
    print(f"parasitics: sign-off run {run} judged {database} ({digest[:12]}), "
          f"verdict {judgement.get('verdict', 'not given')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
