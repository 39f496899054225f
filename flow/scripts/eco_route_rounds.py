"""ECO route in rounds: release the held nets that the router's markers name

Each round is a scratch session of flow/scripts/eco_route.py on the patched
database. It holds every net but the ones to route, which the router can
then neither move nor rip up: as obstructions near the nets to route, and
as special wiring elsewhere. It first releases the held nets whose wires
lie on or beside a new cell's shapes (listed in its _covered.txt). Where a
held wire still stands in the only way to a new pin, the router is left
with a short that no pass mends. A round that ends with markers therefore
names the held signal nets in them, directly or behind an obstruction (the
session's _held.txt), and the next round routes those nets again with the
changed ones, as the router would in an ordinary session. A round that
ends clean splices its wires into the patched block (ECO_SPLICE_CMD),
where every net is an ordinary one again, and runs the router's checker
around them (ECO_CHECK_CMD), in case a rule was not checked against a held
shape (run r10, with every held shape special wiring). Markers between a
routed and a held net then become obstructions, grown by the layer's
spacing, in the next round's scratch session; markers among routed nets
alone are listed and left to sign-off's routing check. Every round but the last stops after ECO_ROUND_ITER
passes; the last has ECO_END_ITER. The stage fails if the last round ends
with markers, if a marker names no held signal net, or if more nets would
be released than ECO_MAX_RELEASED allows; a supply net named by a marker
stops the next round (flow/scripts/eco_route.py).

Writes ECO_ROUTED_NETS: the changed nets, then the released ones.
"""

import os
import re
import shlex
import subprocess
import sys

environment = dict(os.environ)
changed_file = environment["ECO_NETS"]
routed_file = environment["ECO_ROUTED_NETS"]
report_stem = environment["ECO_REPORT_STEM"]
log_stem = environment["ECO_LOG_STEM"]
rounds = int(environment.get("ECO_ROUNDS", "3"))
round_iterations = environment.get("ECO_ROUND_ITER", "20")
final_iterations = environment.get("ECO_END_ITER", "64")
max_released = int(environment.get("ECO_MAX_RELEASED", "10"))
route_command = sys.argv[1:]
if not route_command:
    raise SystemExit("eco route rounds: no route command given")
splice_command = shlex.split(environment["ECO_SPLICE_CMD"])
check_command = shlex.split(environment["ECO_CHECK_CMD"])


def net_list(path):
    """Net names of a list file, one a line, # for comments"""
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def write_list(path, header, names):
    with open(path, "w") as handle:
        handle.write(f"# {header}, written by flow/scripts/eco_route_rounds.py\n")
        for name in names:
            handle.write(name + "\n")


def markers_of(path):
    """Markers of a router report: (type, [source], box text)"""
    markers = []
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"\s*violation type:\s*(.*)$", line)
        if not match:
            continue
        sources = re.match(r"\s*srcs:\s*(.*)$", lines[index + 1]) if index + 1 < len(lines) else None
        box = re.match(r"\s*bbox = (.*)$", lines[index + 2]) if index + 2 < len(lines) else None
        if sources is None or box is None:
            raise SystemExit(f"eco route rounds: unparsed marker at line {index + 1} of {path}")
        markers.append((match.group(1).strip(), sources.group(1).split(), box.group(1).strip()))
    return markers


def run_logged(command, log, number):
    """Run one session of a round, its output in a log of its own"""
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    for line in open(log).read().splitlines():
        if re.match(r"eco (route|splice|check):", line) and not line.startswith("eco splice: _") \
                and not re.match(r"eco splice: [^ ]+ [0-9.]+ um$", line):
            print(f"eco route round {number}: {line}")
    return result.returncode


def net_names(sources):
    return [source[4:] for source in sources if source.startswith("net:")]


def marker_box(box):
    """Layer and corners in um of a marker's box text"""
    match = re.match(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s+on Layer (\S+)$", box)
    if match is None:
        raise SystemExit(f"eco route rounds: unparsed marker box: {box}")
    return [match.group(5)] + list(match.group(1, 2, 3, 4))


changed = net_list(changed_file)
released = []
blockages = []
for number in range(1, rounds + 1):
    last = number == rounds
    released_file = f"{report_stem}_released_{number}.txt"
    write_list(released_file, f"Held nets released for round {number} of the ECO route", released)
    environment["ECO_RELEASED_NETS"] = released_file
    blockage_file = f"{report_stem}_blockages_{number}.txt"
    write_list(blockage_file, f"Blockages for round {number} of the ECO route: layer and corners in um",
               [" ".join(blockage) for blockage in blockages])
    environment["ECO_BLOCKAGES"] = blockage_file
    environment["ECO_END_ITER"] = final_iterations if last else round_iterations
    environment["ECO_REPORT_STEM"] = f"{report_stem}_{number}"
    log = f"{log_stem}_{number}.log"
    print(f"eco route round {number}: {len(changed)} changed and {len(released)} released nets, "
          f"at most {environment['ECO_END_ITER']} passes")
    code = run_logged(route_command, log, number)
    by_pass = re.findall(r"Number of violations = (\d+)", open(log).read())
    print(f"eco route round {number}: markers by pass {' '.join(by_pass) or 'none'}, exit {code}")
    covered_file = f"{report_stem}_{number}_covered.txt"
    if not os.path.exists(covered_file):
        raise SystemExit(f"eco route rounds: round {number} failed before it chose the nets to route, see {log}")
    covered = net_list(covered_file)
    if len(covered) + len(released) > max_released:
        raise SystemExit(f"eco route rounds: {len(covered) + len(released)} nets released, "
                         f"more than {max_released}")
    routing = set(changed) | set(covered) | set(released)
    if code == 0:
        # Splice the wires into the patched block and check them there
        write_list(routed_file, "Nets routed by the ECO: the changed nets, then the released ones",
                   changed + covered + released)
        if run_logged(splice_command, f"{log_stem}_{number}_splice.log", number):
            raise SystemExit(f"eco route rounds: the splice of round {number} failed, see {log_stem}_{number}_splice.log")
        report = f"{report_stem}_{number}_check.rpt"
        environment["ECO_CHECK_REPORT"] = report
        if run_logged(check_command, f"{log_stem}_{number}_check.log", number) or not os.path.exists(report):
            raise SystemExit(f"eco route rounds: the check of round {number} failed, see {log_stem}_{number}_check.log")
        markers = [marker for marker in markers_of(report) if set(net_names(marker[1])) & routing]
        own = [marker for marker in markers if set(net_names(marker[1])) <= routing]
        for kind, sources, box in own:
            print(f"eco route round {number}: left to sign-off's routing check: {kind} {' '.join(sources)} {box}")
        markers = [marker for marker in markers if marker not in own]
        print(f"eco route round {number}: the check found {len(markers)} markers between routed and held nets")
        if not markers:
            print(f"eco route rounds: clean in round {number}, {len(routing)} nets routed")
            sys.exit(0)
        # The scratch router did not see these rules against held shapes:
        # block the places in the next round rather than move more nets.
        for kind, sources, box in markers:
            print(f"eco route round {number}: {kind} {' '.join(sources)} {box}")
        if last:
            raise SystemExit(f"eco route rounds: {len(markers)} markers left after the last round")
        blockages += [marker_box(box) for kind, sources, box in markers]
        print(f"eco route round {number}: blocking {len(markers)} places for the next round")
        continue
    else:
        report = f"{report_stem}_{number}_drc.rpt"
        if not os.path.exists(report):
            raise SystemExit(f"eco route rounds: round {number} failed before the router's report, see {log}")
        markers = markers_of(report)
        if not markers:
            raise SystemExit(f"eco route rounds: round {number} failed with no marker, see {log}")
    for kind, sources, box in markers:
        print(f"eco route round {number}: {kind} {' '.join(sources)} {box}")
    if last:
        raise SystemExit(f"eco route rounds: {len(markers)} markers left after the last round")
    # The route session names the held nets behind obstructions (_held.txt)
    behind = {}
    held_file = f"{report_stem}_{number}_held.txt"
    if code != 0:
        if not os.path.exists(held_file):
            raise SystemExit(f"eco route rounds: round {number} wrote no {held_file}")
        for line in net_list(held_file):
            index, *names = line.split()
            behind[int(index)] = names
    named = []
    for index, (kind, sources, box) in enumerate(markers):
        held = [name for name in net_names(sources) + behind.get(index, []) if name not in routing]
        if not held:
            raise SystemExit(f"eco route rounds: a marker of round {number} names no held net: "
                             f"{kind} {' '.join(sources)} {box}")
        named += [name for name in held if name not in named]
    released += named
    if len(covered) + len(released) > max_released:
        raise SystemExit(f"eco route rounds: {len(covered) + len(released)} nets to release, "
                         f"more than {max_released}")
    print(f"eco route round {number}: releasing {' '.join(named)}")
