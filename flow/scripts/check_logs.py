#!/usr/bin/env python3
"""Flow log screen"""

import re
import sys
from pathlib import Path

# Names in the constraints that match nothing
UNMATCHED = re.compile(r"(\[WARNING STA-\d+\]|^Warning \d+:) .*\b(port|pin|instance|net|clock|cell|lib cell|library) '[^']*' not found\.")


def main():
    logs = [Path(name) for name in sys.argv[1:]]
    if not logs:
        sys.exit("error: no flow log to screen")
    found = 0
    for log in logs:
        if not log.is_file():
            sys.exit(f"error: flow log {log} is missing")
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                print(f"{log.name}:{number}: {line.strip()}")
                found += 1
    if found:
        sys.exit(f"error: {found} constraint names match nothing")
    print(f"screened {len(logs)} logs: every constraint name matched")


if __name__ == "__main__":
    main()
