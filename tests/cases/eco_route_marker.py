"""Stand-in for the ECO's scratch route session that always ends with one short

Bad input of flow/scripts/eco_route_rounds.py. With 'changed' the short lies
between two changed nets, which releasing nets cannot mend; with 'held' it
names a held net in every round, so the last round still ends with it.
"""

import os
import sys

changed = [line.strip() for line in open(os.environ["ECO_NETS"]) if line.strip() and not line.startswith("#")]
other = "held_net" if sys.argv[1] == "held" else changed[1]
print("[INFO DRT-0199]   Number of violations = 1.")
with open(os.environ["ECO_REPORT_STEM"] + "_covered.txt", "w") as covered:
    covered.write("# no held net lies over a new cell in this stand-in\n")
with open(os.environ["ECO_REPORT_STEM"] + "_drc.rpt", "w") as report:
    report.write("violation type: Short\n")
    report.write(f"\tsrcs: net:{changed[0]} net:{other}\n")
    report.write("\tbbox = (87.9660, 4.8600) - (87.9840, 4.8780) on Layer M2\n")
sys.exit(1)
