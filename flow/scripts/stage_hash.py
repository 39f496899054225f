#!/usr/bin/env python3
"""Content hash of a flow stage's inputs"""

import argparse
import hashlib
import sys
from pathlib import Path


def add_file(sha, path):
    sha.update(str(path).encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    # Hash every input file, folders file by file
    sha = hashlib.sha256()
    for item in args.inputs:
        if item.is_dir():
            for path in sorted(p for p in item.rglob("*") if p.is_file()):
                add_file(sha, path)
        elif item.is_file():
            add_file(sha, item)
        else:
            sys.exit(f"error: stage input {item} is missing")
    for setting in args.setting:
        sha.update(setting.encode() + b"\0")
    digest = sha.hexdigest() + "\n"

    # Touch the stamp only when the inputs changed
    stage = args.stamp.stem
    if args.stamp.is_file() and args.stamp.read_text() == digest:
        print(f"{stage}: inputs unchanged")
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(digest)
    print(f"{stage}: inputs changed, stage will run")


if __name__ == "__main__":
    main()
