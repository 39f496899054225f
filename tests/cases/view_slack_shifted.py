#!/usr/bin/env python3
"""View session paths with one slack 5 ps better than measured"""

import sys
from pathlib import Path

# Add 5 ps to the first path's slack
source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
words = lines[0].split("\t")
words[4] = f"{float(words[4]) + 0.005:.6f}"
words[8] = f"{float(words[8]) + 0.005:.6f}"
lines[0] = "\t".join(words)
target.write_text("\n".join(lines) + "\n")
print(f"wrote {target}")
