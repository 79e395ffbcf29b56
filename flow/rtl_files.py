# ============================================================================
# rtl_files.py : RTL files below a top module, packages first
# ============================================================================
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(|u_\w+\s*\()", re.M)
IMPORT = re.compile(r"\bimport\s+([A-Za-z_]\w*)::")
IMPORT = re.compile(r"\bimport\s+([A-Za-z_]\w*)\s*::")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    directory = sys.argv[1]
    top = sys.argv[2]
    stops = set(sys.argv[3:])
    files = []
    packages = []
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop(0)
        if module in seen:
            continue
        seen.add(module)
        path = os.path.join(directory, f"{module}.sv")
        if not os.path.isfile(path):
            if module == top:
                raise SystemExit(f"rtl_files: no {path}")
            continue
        files.append(path)
        if module in stops:
            continue
        with open(path) as stream:
            text = COMMENT.sub("", stream.read())
        pending.extend(INSTANCE.findall(text))
        for package in IMPORT.findall(text):
            path = os.path.join(directory, f"{package}.sv")
            if path not in packages:
                packages.append(path)
    # Packages are compiled ahead of the modules that import them.
    print(" ".join(packages + sorted(files)))


if __name__ == "__main__":
    main()
