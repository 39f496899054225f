#!/usr/bin/env python3
"""Bad inputs for the project's own checks"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(command, environment=None, log=None):
    print(f"  $ {command if isinstance(command, str) else ' '.join(map(str, command))}")
    result = subprocess.run(command, shell=isinstance(command, str), cwd=ROOT, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            env={**os.environ, **(environment or {})})
    if log:
        Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def edit_database(script, source, target, extra=None):
    environment = {"CASE_INPUT": str(source), "CASE_OUTPUT": str(target), **(extra or {})}
    code, output = run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / script)], environment)
    if code != 0 or not Path(target).is_file():
        print(output)
        raise SystemExit(f"error: {script} did not write its database")


def write_case(script, source, target):
    code, output = run([sys.executable, str(CASES / script), str(source), str(target)])
    if code != 0 or not Path(target).is_file():
        print(output)
        raise SystemExit(f"error: {script} did not write its case")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--placed", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--orfs", required=True)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    args = parser.parse_args()

    floorplan = args.results / "2_floorplan.odb"
    chains = args.results / "scan_chains.txt"
    for path in (floorplan, args.placed, chains, args.results / "3_place.sdc"):
        if not path.is_file():
            raise SystemExit(f"error: {path} is missing; run make place first")
    for path in (args.handoff / "bpe.lef", args.handoff / "bpe_slow_paths.tsv", args.signoff / "report.json"):
        if not path.is_file():
            raise SystemExit(f"error: {path} is missing; run make handoff and signoff run first")
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    settings = [str(ROOT / "flow" / "config.mk")] + sorted(str(p) for p in (ROOT / "flow" / "settings").glob("*.mk"))

    def targets(only, floorplan_db=floorplan, placed_db=args.placed, extra_settings=()):
        return ["openroad", "-python", "-exit", str(ROOT / "flow" / "scripts" / "check_targets.py"),
                "--floorplan", str(floorplan_db), "--placed", str(placed_db), "--chains", str(chains),
                "--limits", str(ROOT / "signoff" / "bpe.limits.toml"),
                "--settings", *settings, *extra_settings, "--only", only]

    def flow_checks(folder, database, sdc):
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(database, folder / "case.odb")
        shutil.copy(sdc, folder / "case.sdc")
        return (f"FLOW_CHECK_ODB=case.odb FLOW_CHECK_SDC=case.sdc FLOW_CHECK_STAGE=legal "
                f"{args.orfs} RESULTS_DIR={folder} LOG_DIR={folder} "
                f"run RUN_SCRIPT={ROOT}/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=case")

    failures = 0

    def expect_failure(name, command, text, environment=None, log=None):
        nonlocal failures
        print(f"case {name}")
        code, output = run(command, environment, log)
        if code != 0 and text in output:
            print(f"  failed as it should: ...{text}...")
            return
        print(output[-3000:])
        print(f"  NOT CAUGHT: exit {code}, expected a failure that says '{text}'")
        failures += 1

    # Utilization: the floorplan without three macros
    database = args.work / "missing_macros.odb"
    edit_database("missing_macros.tcl", floorplan, database)
    expect_failure("utilization", targets("utilization", floorplan_db=database), "utilization outside the keep-out is")

    # Outline: the die two sites wider than the frozen one
    database = args.work / "outline_wide.odb"
    edit_database("outline_wide.tcl", floorplan, database)
    expect_failure("outline", targets("utilization", floorplan_db=database), "not the frozen outline")

    # Keep-out: M3 left open
    database = args.work / "keepout_open_m3.odb"
    edit_database("keepout_open_m3.tcl", args.placed, database)
    expect_failure("keep-out", targets("keepout", placed_db=database), "no routing blockage on M3")

    # Keep-out: a signal wire on M2 inside it
    database = args.work / "keepout_wire_m2.odb"
    edit_database("keepout_wire_m2.tcl", args.placed, database)
    expect_failure("keep-out wiring", targets("keepout", placed_db=database), "routed below M5 in the keep-out")

    # Pins: btb_ready on the west edge
    database = args.work / "btb_ready_west.odb"
    edit_database("btb_ready_west.tcl", args.placed, database)
    expect_failure("pin sides", targets("pins", placed_db=database), "pin btb_ready is on the west edge")

    # Macro orientation: a staging macro facing the east edge
    database = args.work / "staging_macro_flipped.odb"
    edit_database("staging_macro_flipped.tcl", args.placed, database)
    expect_failure("macro orientation", targets("macros", placed_db=database), "u_stage_b0_l1 is MY")

    # Chains: an open link in chain 3
    database = args.work / "chain_broken.odb"
    edit_database("chain_broken.tcl", args.placed, database, {"CASE_CHAINS": str(chains)})
    expect_failure("scan chains", targets("chains", placed_db=database), "chain 3:")

    # Routing layers: signals allowed onto M8
    expect_failure("routing layers", targets("layers", extra_settings=[str(CASES / "signal_layer_m8.mk")]),
                   "MAX_ROUTING_LAYER is M8")

    # Withdrawn macro: a netlist that instantiates it
    folder = args.work / "withdrawn"
    folder.mkdir()
    shutil.copy(CASES / "withdrawn_netlist.v", folder)
    expect_failure("withdrawn macro", [sys.executable, str(ROOT / "flow" / "scripts" / "check_withdrawn.py"), str(folder)],
                   "names the withdrawn macro")

    # Constraint names: a port that does not exist
    folder = args.work / "unmatched_port"
    log = folder / "session.log"
    run(flow_checks(folder, args.placed, CASES / "unmatched_port.sdc"),
        {"CASE_FLOW_SDC": str(ROOT / "flow" / "constraints" / "bpe_flow.sdc")}, log)
    expect_failure("constraint names", [sys.executable, str(ROOT / "flow" / "scripts" / "check_logs.py"), str(log)],
                   "constraint names match nothing")

    # Unconstrained endpoints: clocks without port budgets
    folder = args.work / "clocks_only"
    expect_failure("unconstrained endpoints", flow_checks(folder, args.placed, CASES / "clocks_only.sdc"),
                   "check_setup reports unconstrained")

    # Illegal macro: two staging macros overlapping
    database = args.work / "staging_macros_overlap.odb"
    edit_database("staging_macros_overlap.tcl", args.placed, database)
    folder = args.work / "overlap"
    expect_failure("illegal macro", flow_checks(folder, database, args.results / "3_place.sdc"), "overlap")

    # Unconnected supply: a flop off VDD
    database = args.work / "supply_open.odb"
    edit_database("supply_open.tcl", args.placed, database)
    folder = args.work / "supply_open"
    expect_failure("unconnected supply", flow_checks(folder, database, args.results / "3_place.sdc"),
                   "supply pins are not on their supply net")

    # Vt mix: a netlist with half of its cells SLVT
    expect_failure("Vt mix", [sys.executable, str(ROOT / "flow" / "scripts" / "check_vt_mix.py"),
                              str(CASES / "vt_mix_slvt_heavy.v")], "is above 32% of cells")

    # ECO swap check: a swap to a master with other pins
    folder = args.work / "eco_swap"
    folder.mkdir()
    shutil.copy(args.placed, folder / "6_final.odb")
    expect_failure("ECO swap check",
                   f"ECO_SOURCE={folder} ECO_SWAPS={CASES / 'eco_swap_resized.txt'} {args.orfs} "
                   f"RESULTS_DIR={folder} LOG_DIR={folder} "
                   f"run RUN_SCRIPT={ROOT}/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=case",
                   "whose outline or pins differ")

    # ECO route rounds: a short that releasing held nets cannot mend, and one
    # that stays after the last round, named directly or behind an obstruction
    for mode, text in (("changed", "names no held net"), ("held", "markers left after the last round"),
                       ("obstruction", "markers left after the last round")):
        folder = args.work / f"eco_route_{mode}"
        folder.mkdir()
        (folder / "nets.txt").write_text("changed_a\nchanged_b\n")
        environment = dict(os.environ, ECO_NETS=str(folder / "nets.txt"), ECO_ROUTED_NETS=str(folder / "routed.txt"),
                           ECO_REPORT_STEM=str(folder / "scratch"), ECO_LOG_STEM=str(folder / "route"),
                           ECO_ROUNDS="2", ECO_SPLICE_CMD="false", ECO_CHECK_CMD="false")
        expect_failure(f"ECO route rounds ({mode})",
                       [sys.executable, str(ROOT / "flow" / "scripts" / "eco_route_rounds.py"),
                        sys.executable, str(CASES / "eco_route_marker.py"), mode], text, environment)

    # Abstract: M2 obstructed over the keep-out
    lef = args.work / "lef_m2_over_keepout.lef"
    write_case("lef_m2_over_keepout.py", args.handoff / "bpe.lef", lef)
    expect_failure("abstract", [sys.executable, str(ROOT / "flow" / "scripts" / "check_lef.py"), str(lef)],
                   "M2 is obstructed over the keep-out")

    # View timing: a path 5 ps better than measured
    table = args.work / "view_slack_shifted.tsv"
    write_case("view_slack_shifted.py", args.handoff / "bpe_slow_paths.tsv", table)
    expect_failure("view timing", [sys.executable, str(ROOT / "flow" / "scripts" / "compare_views.py"),
                                   str(args.signoff), str(table)], "differ from sign-off")

    if failures:
        raise SystemExit(f"check cases: {failures} bad inputs were not caught")
    print("check cases: every bad input was caught")


if __name__ == "__main__":
    main()
