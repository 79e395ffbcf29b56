#!/usr/bin/env python3
# ============================================================================
# check_withdrawn_macro.py : no netlist or macro list names the withdrawn SRAM
# ============================================================================
import argparse
import os
import sys

WITHDRAWN = "fakeram_256x64"
TEXT_TYPES = (".v", ".sv", ".list", ".lef", ".lib", ".mk", ".cfg", ".tcl", ".json", ".sdc", ".def")
BINARY_TYPES = (".odb",)


def scan_file(path, findings):
    if WITHDRAWN in os.path.basename(path):
        findings.append(f"{path}: file name")
    if path.endswith(TEXT_TYPES):
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                if WITHDRAWN in line:
                    findings.append(f"{path}:{number}: {line.strip()[:100]}")
        return True
    if path.endswith(BINARY_TYPES):
        with open(path, "rb") as stream:
            if WITHDRAWN.encode() in stream.read():
                findings.append(f"{path}: database names it")
        return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="netlists, databases, macro lists or platform folders")
    arguments = parser.parse_args()

    findings = []
    scanned = 0
    for path in arguments.paths:
        if not os.path.lexists(path):
            print(f"FAIL {path}: missing")
            return 1
        if os.path.isdir(path):
            for root, directories, files in os.walk(path, followlinks=True):
                for name in directories + files:
                    if WITHDRAWN in name:
                        findings.append(f"{os.path.join(root, name)}: file name")
                for name in files:
                    scanned += scan_file(os.path.join(root, name), findings)
        else:
            if not scan_file(path, findings):
                print(f"FAIL {path}: not a netlist, database or macro list")
                return 1
            scanned += 1

    if not scanned:
        print("FAIL nothing was scanned")
        return 1
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"withdrawn macro {WITHDRAWN}: {len(findings)} references in {scanned} files")
        return 1
    print(f"withdrawn macro {WITHDRAWN}: none in {scanned} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
