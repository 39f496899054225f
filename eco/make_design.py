#!/usr/bin/env python3
"""Patched copy of the design for the functional ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dest", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Copy the frozen design
    dest = Path(args.dest)
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, dest / name)
        else:
            shutil.copy2(name, dest / name)

    # Apply the patches in order
    for patch in args.patches:
        print(f"eco design: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(dest)],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco design: {patch} does not apply")

    # Point the copy's design description at the copied sources
    design_file = dest / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(dest / path) if Path(path).parts[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {dest} holds the patched design")


if __name__ == "__main__":
    main()
