#!/usr/bin/env python3
"""Run-time copy of the asap7 platform"""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
TEXT_SUFFIXES = {".mk", ".tcl", ".cfg", ".lyt", ".lym", ".json", ".yaml", ".txt", ".sdc", ".py"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--dest", required=True, type=Path)
    args = parser.parse_args()

    if not (args.source / "config.mk").is_file():
        sys.exit(f"error: {args.source} is not a platform folder")

    # Copy the kit, leaving out every view of the withdrawn macro
    if args.dest.exists():
        shutil.rmtree(args.dest)
    removed = []

    def ignore(folder, names):
        skipped = [name for name in names if WITHDRAWN in name]
        removed.extend(str(Path(folder, name).relative_to(args.source)) for name in skipped)
        return skipped

    print(f"copying {args.source} to {args.dest}")
    shutil.copytree(args.source, args.dest, ignore=ignore, symlinks=False)
    for name in removed:
        print(f"  removed {name}")
    if not removed:
        sys.exit(f"error: no view of {WITHDRAWN} found in {args.source}; the kit is not the expected release")

    # Drop the macro from every list that names it
    pattern = re.compile(rf"\S*{WITHDRAWN}\S*")
    edited = 0
    for path in sorted(args.dest.rglob("*")):
        if not path.is_file() or path.suffix not in TEXT_SUFFIXES:
            continue
        text = path.read_text(errors="replace")
        if WITHDRAWN not in text:
            continue
        kept = []
        for line in text.splitlines(keepends=True):
            if WITHDRAWN not in line:
                kept.append(line)
                continue
            stripped = pattern.sub("", line)
            if stripped.strip() and not re.fullmatch(r"\s*(export\s+)?\w+\s*[+?:]?=\s*\\?\s*", stripped):
                kept.append(stripped)
        path.write_text("".join(kept))
        edited += 1
        print(f"  edited {path.relative_to(args.dest)}")

    # Record what the copy holds
    manifest = args.dest / "MANIFEST.sha256"
    lines = []
    for path in sorted(args.dest.rglob("*")):
        if path.is_file() and path != manifest:
            lines.append(f"{digest(path)}  {path.relative_to(args.dest)}\n")
    manifest.write_text("".join(lines))
    print(f"platform copy ready: {len(lines)} files, {len(removed)} removed, {edited} lists edited")


if __name__ == "__main__":
    main()
