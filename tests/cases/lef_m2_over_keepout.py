#!/usr/bin/env python3
"""Abstract with M2 obstructed over the whole block"""

import re
import sys
from pathlib import Path

# Replace the M2 obstruction with one over the whole die
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
whole = f"    LAYER M2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
edited, count = re.subn(r"    LAYER M2 ;\n(     RECT .*\n)+", whole, text)
if count != 1:
    raise SystemExit(f"error: {source} has {count} M2 obstructions")
target.write_text(edited)
print(f"wrote {target}")
