"""Stand-in for the ECO's scratch route session that always ends with one short

Bad input of flow/scripts/eco_route_rounds.py. With 'changed' the short lies
between two changed nets, which releasing nets cannot mend; with 'held' it
names a held net in every round, so the last round still ends with it; with
'obstruction' it names an obstruction, behind which the session's _held.txt
names the held net, in every round.
"""

import os
import sys

changed = [line.strip() for line in open(os.environ["ECO_NETS"]) if line.strip() and not line.startswith("#")]
mode = sys.argv[1]
other = {"held": "net:held_net", "obstruction": "obstruction:"}.get(mode, f"net:{changed[1]}")
print("[INFO DRT-0199]   Number of violations = 1.")
with open(os.environ["ECO_REPORT_STEM"] + "_covered.txt", "w") as covered:
    covered.write("# no held net lies over a new cell in this stand-in\n")
with open(os.environ["ECO_REPORT_STEM"] + "_drc.rpt", "w") as report:
    report.write("violation type: Short\n")
    report.write(f"\tsrcs: net:{changed[0]} {other}\n")
    report.write("\tbbox = (87.9660, 4.8600) - (87.9840, 4.8780) on Layer M2\n")
with open(os.environ["ECO_REPORT_STEM"] + "_held.txt", "w") as held:
    held.write("# marker index and the held nets behind its obstructions\n")
    if mode == "obstruction":
        held.write("0 held_net\n")
sys.exit(1)
