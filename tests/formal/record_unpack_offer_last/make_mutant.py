#!/usr/bin/env python3
# Offer-last mutant of the record unpacker

import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()

# Rename the module
text, renamed = re.subn(r"\bmodule bpe_record_unpack\b", "module bpe_record_unpack_mutant", text)
if renamed != 1:
    sys.exit(f"make_mutant: expected one module bpe_record_unpack in {source}, found {renamed}")

# Read the register as a constant 1
# The declaration and the register's own assignment keep the name, every other use reads 1.
pattern = re.compile(r"\boffer_last\b(?!\s*<=)")
lines = text.splitlines(keepends=True)
reads = 0
for number, line in enumerate(lines):
    if re.match(r"\s*logic\b.*\boffer_last;", line):
        continue
    lines[number], count = pattern.subn("1'b1", line)
    reads += count
if reads == 0:
    sys.exit(f"make_mutant: no read of offer_last in {source}")

# Write the copy
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"make_mutant: {target} written, {reads} read(s) of offer_last tied to 1")
