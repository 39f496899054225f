#!/usr/bin/env python3
"""Hand-off timing beside sign-off's"""

import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DELAYS = {"setup": "max", "hold": "min"}


def signoff_paths(folder, mode, corner):
    """Sign-off's worst path to each endpoint, by check"""
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise SystemExit(f"error: {table} is missing; run signoff run first")
    paths = {}
    for line in table.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise SystemExit(f"error: unreadable line in {table}: {line}")
        delay, slack, endpoint, startpoint = words[1], float(words[4]), words[5], words[6]
        paths[(delay, endpoint)] = (slack, startpoint)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off's output folder of the design")
    parser.add_argument("tables", type=Path, nargs="+", help="paths reported by the hand-off sessions")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    report = args.signoff / "report.json"
    if not report.is_file():
        raise SystemExit(f"error: {report} is missing; run signoff run first")
    figures = json.loads(report.read_text())["checks"]["slack"]["figures"]

    rows = []
    failures = 0
    cache = {}
    for table in args.tables:
        if not table.is_file():
            raise SystemExit(f"error: {table} is missing; run make handoff first")
        lines = table.read_text().splitlines()
        if not lines:
            raise SystemExit(f"error: {table} is empty")
        for line in lines:
            words = line.split("\t")
            if len(words) != 10 or words[3] not in DELAYS or words[2] not in CORNERS:
                raise SystemExit(f"error: unreadable line in {table}: {line}")
            session, mode, corner, check, slack, startpoint, endpoint, label, end_slack, end_start = words
            slack = float(slack)
            code = CORNERS[corner]

            # Find sign-off's figure for the same path
            note = ""
            if label == "worst":
                key = f"{check}_slack_{mode}_{code}_ns"
                if key not in figures:
                    raise SystemExit(f"error: sign-off's report has no figure {key}")
                reference = figures[key]["value"]
            else:
                if (mode, code) not in cache:
                    cache[(mode, code)] = signoff_paths(args.signoff, mode, code)
                found = cache[(mode, code)].get((DELAYS[check], endpoint))
                if found is None:
                    raise SystemExit(f"error: sign-off times no {check} path to {endpoint} in {mode} mode at {code}")
                reference, signoff_start = found

                # Compare the endpoint's worst path where another start is worse
                if signoff_start != startpoint:
                    if signoff_start != end_start:
                        note = f"sign-off's worst path starts at {signoff_start}, the session's at {end_start}"
                    slack = float(end_slack)
                    startpoint = end_start
            difference = (slack - reference) * 1000.0
            good = abs(difference) <= args.tolerance_ps and not note
            if not good:
                failures += 1
            rows.append((session, mode, code, label, check, slack * 1000.0, reference * 1000.0, difference,
                         f"{startpoint} to {endpoint}", "" if good else "DIFFERS", note))

    # Print the table
    lines = [f"{'session':<8}{'mode':<7}{'corner':<8}{'path':<12}{'check':<7}{'view ps':>10}{'sign-off ps':>13}"
             f"{'diff ps':>9}  path"]
    for session, mode, code, label, check, slack, reference, difference, path, verdict, note in rows:
        lines.append(f"{session:<8}{mode:<7}{code:<8}{label:<12}{check:<7}{slack:>10.3f}{reference:>13.3f}"
                     f"{difference:>9.3f}  {path} {verdict} {note}".rstrip())
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    if failures:
        print(f"view comparison: {failures} of {len(rows)} paths differ from sign-off by more than "
              f"{args.tolerance_ps} ps")
        sys.exit(1)
    print(f"view comparison: all {len(rows)} paths within {args.tolerance_ps} ps of sign-off")


if __name__ == "__main__":
    main()
