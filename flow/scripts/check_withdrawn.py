#!/usr/bin/env python3
"""Withdrawn macro screen"""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"

# Library lists, netlists and layout views that the build writes or reads
KINDS = {".lef", ".lib", ".gz", ".v", ".sv", ".def", ".odb", ".gds", ".oas", ".mk", ".tcl", ".cfg", ".lyt", ".sdc", ".json", ".spef", ".cdl"}


def contents(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as handle:
            return handle.read()
    return path.read_bytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("roots", nargs="+", type=Path)
    args = parser.parse_args()

    scanned = 0
    found = []
    for root in args.roots:
        if not root.is_dir():
            sys.exit(f"error: {root} is not a folder")
        for path in sorted(root.rglob("*")):
            if not path.is_file():
                continue
            if WITHDRAWN.decode() in path.name:
                found.append(f"{path}: named after the withdrawn macro")
                continue
            if path.suffix not in KINDS:
                continue
            scanned += 1
            if WITHDRAWN in contents(path):
                found.append(f"{path}: names the withdrawn macro")
    if scanned == 0:
        sys.exit("error: no library, netlist or layout file found to screen")
    for line in found:
        print(f"FAIL: {line}")
    if found:
        sys.exit(f"withdrawn macro: found in {len(found)} files")
    print(f"withdrawn macro: absent from {scanned} files")


if __name__ == "__main__":
    main()
