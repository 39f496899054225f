#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist"""

import argparse
import re
import sys

# Cell names end in the flavour: _L (LVT), _SL (SLVT), _R (RVT)
CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max-pct", type=float, default=32.0)
    args = parser.parse_args()

    counts = {"L": 0, "SL": 0, "R": 0}
    with open(args.netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: FAIL no kit cells found in {args.netlist}")
        return 1
    slvt_pct = 100.0 * counts["SL"] / total
    print(f"vt_mix: {total} cells, LVT {counts['L']}, SLVT {counts['SL']} ({slvt_pct:.1f}%), RVT {counts['R']}")
    if slvt_pct > args.slvt_max_pct:
        print(f"vt_mix: FAIL SLVT {slvt_pct:.1f}% is above {args.slvt_max_pct:.0f}% of cells")
        return 1
    print(f"vt_mix: PASS SLVT at most {args.slvt_max_pct:.0f}% of cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
