# rewarewa-bpe: branch prefetch engine

The branch prefetch engine (`bpe`) turns software branch-prefetch hints from
decode into bulk insertions into the branch target buffer. It filters
duplicate hints, queues the rest, fetches each hint record and the code lines
it lists from L2, predecodes all 16 slots of every line, and sends the
branches it finds to the BTB two a cycle. One engine sits in each core. The
block is implemented flat on the ASAP7 PDK at 850 MHz with seven
`fakeregfile_128x64` macros and about 60,600 synthesized cells.

<img src="runs/images/r06_routed.png" width="300" alt="Routed block">

**State of main.** The RTL now holds `CTRL.FILTER_OFF` (release 1.1's ECO
patches, applied to the source) and a change to site fetches: a site line is
taken into predecode when its mask fits in the compaction queue beside the
entries still waiting there, and is otherwise dropped and fetched again
([specification](doc/interface.rst), "Compaction room" and "Refetch").
Before the change the line rate fell to 205 per 1000 cycles with masks of
16 slots at a tag round trip of 14 cycles; the bench's `workload` run now
measures it for masks of 2 to 16 slots at round trips of 10 and 14 cycles,
and after a BTB stall that drops lines, and every case gives 1000
([cases](runs/r12/line_rate.txt)). A review of the change found one loss
that is still open (design review R26): with masks of 16 slots, bursts of
lines of 16 kept branches that repeat lower the rate to 0.35 lines a cycle
even at two kept branches a line on average, because the lines in flight
behind a drop are charged their whole mask.

A layout of this RTL, run r12 ([record](runs/r12_release_1_2.rst),
`make signoff SIGNOFF_ARGS=--release` in a clean clone of 4e724e0), ended
in **SIGNOFF FAIL** on three checks: `goals` (die area 23,618 um2 against
23,323: the frozen die width had never been set, so the outline grew with
the netlist to 134.784 x 175.230 um), `clocks` (126 ps of clock slew at TT
against 60, at 2 of 12,811 clock pins that lie 40 um from their leaf
buffer), and `record` (cell area, power and cell count moved by more than
2% from release 1.0's recorded figures). The other 27 checks passed,
among them setup (+14.7 ps at SS) and hold (+0.15 ps at FF) in both
modes, equiv, gatesim, lvs, drc and the nine planted faults; the project's
scripts passed on its database. The die width is now fixed at 133.92 um and
the clock tree hook moves clock pins far from their leaf buffer to a nearer
leaf of their clock, so **release
1.2 is open**: it needs a new layout. The delivered release is still 1.1:
the figures below are release 1.1's and 1.0's, and `handoff/` holds
release 1.1's views. The FILTER_OFF ECO stages, scripts and patches (`eco/`,
`flow/scripts/eco_*`, `signoff/bpe_eco.toml`) stay in the tree outside the
build and CI; they run at commit 609a479.

This is **release 1.1** of the block: release 1.0 (signed off, run r07)
with `CTRL.FILTER_OFF` (a performance debugging bit that decides every hint
new) added as a functional ECO on release 1.0's routed database ([ECO
plan](doc/eco.rst)). Release 1.1 is **signed off** in run r11 ([record](runs/r11_release_1_1.rst)):
`signoff run signoff/bpe_eco.toml --record` ended in SIGNOFF PASS (31
passed; antenna, levels and record not applicable) with nothing pending, on
the ECO database built at commit edb6f39; `handoff/` holds release 1.1's
views. Open: a release run of `make signoff SIGNOFF_ARGS=--release` from
a clean clone (the one started at 371eed4 stopped with its session before
a result, and release 1.1's ECO stages have since left the build), and one
listed miss of the project's view comparison (below). The picture is the routed block of
r06, whose database r07, r09 and r10 rebuilt bit for bit; release 1.1's is
[runs/images/r11_eco_routed.png](runs/images/r11_eco_routed.png).

## Release 1.1

| | |
| --- | --- |
| Change | `CTRL.FILTER_OFF`, bit 1 of CTRL, RW, reset 0 ([specification](doc/interface.rst), "Filter off") |
| RTL, model and bench | patches in `eco/`, applied to a copy by `make eco-design`; the frozen design's files are release 1.0's |
| ECO stages | `make eco-patch eco-route eco-finish` on release 1.0's final database: 13 patch cells, the repeated buffers of `axi_wdata[0]` and of bit 0's D-pin hold buffer (17 cells), the changed nets routed in rounds in a scratch session, untouched wires near them held as obstructions; closed in r11 in two rounds with 48 nets |
| Sign-off | `signoff/bpe_eco.toml`: the locked limits of `bpe`, a `[frozen]` table on release 1.0's database and targets on its figures |
| Runs | r08 ([record](runs/r08_filter_off_eco.rst)) at 566531f and later, r09 ([record](runs/r09_filter_off_on_release.rst)), r10 ([record](runs/r10_eco_route_rounds.rst)) at 6f057b0, r11 ([record](runs/r11_release_1_1.rst)) at edb6f39 |

What r08 measured, on the patched copy and on trial databases of the
rebuild (the clock tree database with fill cells added, whose nets have no
wires yet):

| Check | Result |
| --- | --- |
| Bench of the patched copy (`--only lock,design,bench`) | passes, 12 runs with `axi_regs_filter_off`; filter latency 4, insertion latency 2 |
| Coverage and mutants of the patched copy | 99.6% of lines and branches; 30 of 30 and 19 of 20 in control logic |
| Planted faults on the new logic (5) | each fails the bench |
| `equiv` against the resynthesized patched RTL | passes after routing on the trial database (12,699 registers) |
| `frozen` on the trial database | ports, pins, pin order, outline, placement and clock tree kept; 16 cells added, 0 moved, 0 resized, 0 removed, 39 nets rerouted |
| Scratch-session route of the changed nets | 39 nets, router markers 38 / 11 / 6 / 0 by pass, 593 s on 3 threads |
| Project checks on the trial database | pass; chain 15 has 69 stages |

Run r09 ([record](runs/r09_filter_off_on_release.rst)) finished the
rebuild of release 1.0 (routed digest equal to r07's) and found a hold miss
of the patch on the trial database (-3.5 ps at FF at the new write data
flop), which the patch now mends by repeating bit 0's D-pin hold buffer
(17 cells, 40 nets on the trial).

Run r10 ([record](runs/r10_eco_route_rounds.rst)) rebuilt release 1.0
from nothing on another build machine (routed digest equal to r07's, detailed
route 9,951 s) and ran the ECO on its database in three attempts, with the
route in rounds (`flow/scripts/eco_route_rounds.py`):

| Attempt | Commit | Nets routed | Result |
| --- | --- | --- | --- |
| r09: every untouched net held as special wiring | 8cf0fbe | 40 | 3 M2 shorts at new pins under held wires, for 53 passes |
| r10, 1: rounds release the held nets that the router's markers name | a62de73 | 43 | router clean in round 2; sign-off: a held wire across the new flop's M2 scan enable pin (lvs short), 6 corner spacing and 3 end-of-line markers (routing), and a net named like its cell (8 checks stopped in the netlist reader); setup +6.268 ps at SS, hold +5.451 ps at FF |
| r10, 2 and 3: held nets over new cells released; the spliced wires checked by the router's checker in an ordinary session | 6f057b0 | 45, then 54 | 10, then 3 corner spacing markers between new and held wires: the scratch router does not check corner spacing against special wiring, and releasing neighbours passes the `nets_rerouted` target of 50 |
| r10, 4: as 2, with the corner spacing places blocked in the next round instead of releasing neighbours | c96d330 | 46 | a blockage stood in a routed net's path: a short against it in round 4, and the stage stops |

Run r11 ([record](runs/r11_release_1_1.rst)) found why: the router's
corner spacing check finds no corner on a special net's wiring (a probe on
r10's spliced block: 0 markers with the untouched nets as special wiring,
37 corner spacing markers with them as obstructions). The scratch session
now holds untouched shapes within 2 um of the routed nets' pins as
obstructions (edb6f39), and the route closed:

| Check (run r11, ECO database of edb6f39) | Result |
| --- | --- |
| `make eco-route` | round 1: 17 markers at two new pins, 7 held nets released; round 2 clean in 5 passes; 48 nets, 680 um; no marker between routed and held nets in the spliced check |
| `signoff run signoff/bpe_eco.toml --record` | SIGNOFF PASS: 31 passed; not applicable: antenna (no rules in the kit), levels, record |
| Setup (func) | +6.268 ps SS, +202.2 ps TT, +268.7 ps FF; shift +1993.8 ps at SS |
| Hold (func and shift) | +5.147 ps FF, +14.509 ps TT, +20.531 ps SS |
| Frozen figures | 17 cells added (target 24), 48 nets rerouted (50), 0 moved, resized or removed; ports, pins, pin order, outline, placement, clock tree kept |
| equiv, gatesim, lvs, routing, drc | pass (drc on sign-off's draw of 51 of 252 windows) |
| Project scripts on the ECO database | four-state reset run, scan shift (15 x 842 and 69), project checks, withdrawn macro (271 files), Vt mix (8.0% SLVT), abstract check: pass |
| View comparison (`make eco-handoff-check`) | **listed miss**: 2 of 72 paths over 1.0 ps; SS hold of `l2_req_credit` reads 18.313 ps from the views against sign-off's 20.531 ps, because the views' SDC names one reference register for all corners and sign-off picks one at each corner (their SS clock arrivals differ by 2.22 ps) |

Open for release 1.1: the release run from a clean clone (`make signoff
SIGNOFF_ARGS=--release`, started at 371eed4 in r11; it stopped with its
session before a result); the view
comparison miss above; the drc deck on the ECO windows that sign-off did not
draw; `make check-cases` on this build (not run in r11; its changed ECO
route case was run by hand and fails as it should).

## Release 1.0

| | |
| --- | --- |
| Commit of the run | 748f502; later commits change only documents, run records and the `measure-clocks` target |
| Run | r07, `make signoff SIGNOFF_ARGS=--release` in a new clone with an empty build folder ([record](runs/r07_release.rst)) |
| Verdict | SIGNOFF PASS: 29 passed; not applicable: lock (no locked folder beside the clone; `--only lock` in the working copy passes), frozen, antenna, levels, faults |
| Hand-off | GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for `func` and `shift` ([handoff/](handoff/README.md)), [integration notes](doc/integration.rst), [rebank note](doc/rebank.rst) |

### Targets and results

Figures come from run r07 and equal r06's (`runs/signoff.csv`, whose 22
figures sign-off's `record` check found within 2%). A row that names another
run comes from that run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| clk_core setup at SS, 5% OCV | 1176 ps, slack >= 0 | +6.3 ps, func mode, as routed (the ECO found no Vt swap to make) | r07 |
| Hold at SS, TT and FF | slack >= 0 | +5.5 ps (FF), +14.5 ps (TT), +18.3 ps (SS), both modes | r07 |
| Shift mode at 200 MHz | slack >= 0 | setup +2018 ps, hold +5.5 ps | r07 |
| Clock trees | from the south edge, balanced; port registers near the mean | clk_core port skew 27.7 ps (SS), mean insertion 300.2 ps (SS); clock slew 35.5 ps (TT); clocks check passes (16 of 16) | r07, r06 (insertion) |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC, plus 20 ps between the clocks; sign-off's sdc check passes | r07 |
| Port budgets | decode 470, L2 620 in / 530 out, BTB 590 in / 470 out, AXI 820 ps | in the SDC; sdc and constrained pass | r07 |
| Slew | Liberty's limits | within them; electrical passes (13 of 13) | r07 |
| Full scan | every flop on a chain | 16 chains (15 x 842 clk_core, 67 clk_cfg); shift run passes on the final database | r07 |
| Clock gating | | 153 ICG cells behind `bpe_clock_gate` | r01 |
| Vt mix | SLVT at most 32% of cells | 8.0% (5,341 of 67,089 cells) in the final netlist | r07 |
| Static IR drop | 3% per rail, bumps on the block's M9 (doc/integration.rst) | VDD 2.144% (15.0 mV), VSS 1.799% (12.6 mV); sign-off's ir passes | r07 |
| Power | | 76.7 mW on the bench workload (sign-off's power check) | r07 |
| Outline | 1.3 times taller than wide, 53% outside the keep-out; die area at most 23,323 um2 (goal) | 133.92 x 174.15 um (23,322 um2, sign-off's goals pass), 53.04% | r02, r07 |
| Keep-out | north-east 0.2 W x 0.2 H, no cells, macros, pins or routing below M5 | empty of cells, macros, pins and M1 to M4 wires (project check); open on M1 to M4 in the LEF (abstract check) | r07 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7; detailed route ended with 0 markers; sign-off's routing and drc pass | r07 |
| Withdrawn `fakeram_256x128` | in no list, netlist or layout | absent from 257 files: platform copy, stage results, final database, hand-off views | r07 |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF by corner, SDC by mode | built by `make`; committed views byte-equal to r07's (rebuilt 7 of 7); view sessions equal sign-off on 60 paths, a session of their own within 0.86 ps on all 12 mode and corner pairs | r07 |
| Entries to the BTB | at least 2000 per 1000 cycles | 2000 | r07 (bench) |
| Hints through the filter | at least 1000 per 1000 cycles | 1000 | r07 (bench) |
| Lines into predecode, times 16/slots | at least 1000 per 1000 cycles | 1000 (889 with records counted) | r07 (bench) |
| Insertion latency | at most 5 cycles | 2 | r07 (bench) |
| Filter decision latency | at most 4 cycles | 4 | r07 (bench) |
| Size | about 47,000 cells (estimate) | 60,605 synthesized (16 slots) | r07, r01 |

### Closed and open

Closed: the specification and review tables (R1 to R17), the reference model
and bench (12 runs, coverage 99.6% of lines and branches, mutants 30 of 30
and 19 of 20 in control logic, the one survivor proved to change no output),
the routed and filled GDS from `make`, the whole sign-off run in both modes
at every corner with the release bars, and the hand-off: views, integration
notes and the one-page rebank note. The project's own scripts pass on the
final database of r07: scan shift through all 16 chains, the four-state reset
run, the project checks (utilization outside the keep-out, keep-out contents
and routing, pin sides, macro orientation, chains, routing layers, withdrawn
macro), the abstract check, the comparison of the hand-off views with
sign-off, the Vt mix (8.0% SLVT), and every one of the 16 bad inputs caught.
The 8-slot predecode configuration was removed from the RTL (R17), because no
committed test ran it. The RVT XOR, XNOR and half-adder masters, whose fast
Liberty has an arc that the slow and typical ones lack, are kept out of
synthesis and every repair.

Open:

- An ECO that adds cells had no working stage at release 1.0 (runs/r06).
  Run r08 found why a router session on a routed database reports markers
  that the routing session did not (the checker flags same-net spacing
  between vias 36 nm apart that the router and the kit's deck accept), and
  built a stage that routes only the changed nets in a scratch session. It
  closed on trial databases, and on the released one once untouched wires
  near the routed nets were held as obstructions (run r11, release 1.1).
- No timing at the top was run, and the Liberty views were not timed inside
  a top. The margins are thin (setup +6.3 ps, hold +5.5 ps at FF), and the FF
  view session without input drivers shows +0.9 ps of hold at an input, so
  the top must check hold at the block's ports.

Noted: detailed routing takes 2.3 to 6.2 hours on 12 threads (runs r07 to r10), and 2.6 hours on 14 (r12). The cell count
is 29% above the plan's estimate (see r01). Flat timing across a hierarchy
does not apply, because the block has one level. The register-file macros
are black boxes in drc and lvs, and paths through them use typical-only
timing views (sign-off's notes).

### Rebuilding the hand-off

From a clean checkout on the build machine (15 cores, 47 GB; detailed
routing peaks at 27.5 GB):

    ln -s /var/cache/bpe-build build       # optional: keep the build outside the checkout
    make                                   # every stage, then the hand-off views in build/handoff (2 h 58 min in r07)
    make signoff SIGNOFF_ARGS=--release    # the same from clean, then sign-off and the project's scripts (3 h 26 min in r07)
    make views                             # copy the committed views from build/handoff into handoff/

The stages took 104 s (synthesis), 74 s (floorplan), 327 s (global
placement), 75 s (placement), 325 s (clock trees), 462 s (global route),
8,178 s (detailed route), 246 s (finish), 365 s (ECO) and 512 s (hand-off
views). `make handoff-check` (4 min) and `make measure-clocks` (2 min) run on
the built views.

These times vary by half from one build machine of the same kind to
another. A later rebuild of release 1.0 from a clean clone of 58f6ccb, with
the locked folder beside it (SIGNOFF PASS, 30 passed, the lock compared,
every figure and committed view equal), took 4 h 42 min, with detailed
routing at 12,466 s against r07's 8,178 s; the detailed route took 22,385 s
in run r09 and 9,951 s in run r10 (27.97 GB peak), each with the same
routed database. Detailed routing ran on 12 threads until run r11 and runs
on 14 since (run r12: 9,263 s, 29.8 GB peak, on release 1.2's netlist), and
needs about 28 to 30 GB of the machine's 47 GB at its peak, so nothing else that needs more than a few gigabytes may run beside
it: in run r08 a second session of 20.8 GB beside it made the kernel stop the
route.

## RTL freeze

RTL freeze is declared at commit 9dff396 with `PREDECODE_SLOTS` = 16,
60,586 synthesized cells, die 133.92 x 174.15 um and core 129.60 x 168.48 um
(details in doc/plan.rst). After freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit. One was made: the
8-slot configuration was removed (review row R17, commit 57bd319), and the
synthesized netlist stayed byte-identical.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS from `signoff run signoff/bpe.toml` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3.

## Test command

    make ci

It checks that the Makefile expands no variable before its definition (and
that the check fails on `tests/cases/makefile_late_variable.mk`), runs the
bench, coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`), the four-state reset run in Icarus,
the proof of the surviving record unpacker mutant, and the flow from a clean
build through global placement, followed by `signoff run --early` on the
placed database and the project's floorplan and scan checks. It takes about
20 minutes on 8 cores.

## Build

| Target | What it makes |
| --- | --- |
| `make tech` | run-time copy of the ASAP7 platform without the withdrawn macro |
| `make synth` | synthesized netlist and cell count |
| `make floorplan` | outline, keep-out, pins, macros, power grid, scan flops |
| `make place` | global placement, scan chains, placement with repair |
| `make checks` | floorplan, pin, macro, chain and layer checks on the placed database |
| `make check-cases` | each project check on its bad input in `tests/cases/` |
| `make early` | `signoff run --early` on the placed database |
| `make cts` | clock trees, macro clock pins on the register tree, setup and hold repair |
| `make grt` | global route on M2 to M7 with repair and antenna check |
| `make route` | detailed route and fill cells |
| `make finish` | final report and GDS |
| `make eco` | setup repair by Vt swaps on the routed database, as the flow variant `eco`: the final database |
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF by corner, SDC by mode, from the final database, in `build/handoff`; plain `make` builds these |
| `make handoff-check` | abstract check, and the hand-off netlist, SDC and SPEF timed in a session of their own and compared with sign-off |
| `make views` | copy of the built LEF, Liberty and SDC views into `handoff/` |
| `make signoff` | everything from a clean build, then `make signoff-checks` |
| `make signoff-checks` | hand-off views, `signoff run` (with `SIGNOFF_ARGS`, such as `--record` or `--release`), the hand-off check and the project's own scripts (four-state reset run, scan shift through every chain of the final database's chain table, project checks, bad inputs, Vt mix, record unpacker proof) on the build as it stands |
| `make picture` | PNG of a database with cells coloured by unit |

Every stage saves its database under `build/flow` and reruns only when the
content of its inputs changes. `build/` is a link to a cache folder on the
build machine and is not part of the repository.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, and the register-file model with the LEF's pins |
| `model/`, `tb/` | reference model and self-checking testbench |
| `tests/` | four-state reset run, scan shift run, and bad inputs for the project checks |
| `flow/` | constraints by mode, flow settings by stage, and the project's hooks |
| `eco/` | release 1.1's RTL, model and bench patches and the script that applied them to a copy; outside the build since the RTL holds them (the ECO stages run at commit 609a479) |
| `signoff/` | sign-off configurations (`bpe.toml` for the block, shared settings in `bpe_block.toml`; `bpe_eco.toml` was release 1.1's ECO, outside the build) and the locked limits |
| `handoff/` | hand-off views for chip integration (generated; see its README) |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, verification plan, integration notes, rebank note |
| `runs/` | run table and records |
