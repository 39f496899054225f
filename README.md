# rewarewa-bpe: branch prefetch engine

The branch prefetch engine (`bpe`) turns software branch-prefetch hints from
decode into bulk insertions into the branch target buffer. It filters
duplicate hints, queues the rest, fetches each hint record and the code lines
it lists from L2, predecodes all 16 slots of every line, and sends the
branches it finds to the BTB two a cycle. One engine sits in each core. The
block is implemented flat on the ASAP7 PDK at 850 MHz with seven
`fakeregfile_128x64` macros and about 60,600 synthesized cells.

<img src="runs/images/r06_routed.png" width="300" alt="Routed block">

`signoff run signoff/bpe.toml` on the routed, filled GDS of run r06, in
which `make` ran every stage again from synthesis, ends in **SIGNOFF PASS** (29 checks passing, 5
not applicable) with nothing pending. The static drop is judged against the
whole 3% per rail, which is the block's own because its analysis covers the
on-die path from the bumps on its M9 straps to the cells
(doc/integration.rst). RTL freeze is declared (see below). One item stays
open: an ECO that adds cells does not yet route on this block (see below).

## Targets and results

Figures come from run r06: flow, ECO stage and sign-off configuration of
commit 6bf703e, hand-off views of commit 8aa5ff3, RTL of 9dff396. They are
recorded in [runs/](runs/runs.rst) and `runs/signoff.csv`; a row that names
another run comes from that run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| clk_core setup at SS, 5% OCV | 1176 ps, slack >= 0 | +6.3 ps, func mode, as routed (the ECO found no Vt swap to make) | r06 |
| Hold at SS, TT and FF | slack >= 0 | +5.5 ps (FF), +14.5 ps (TT), +18.3 ps (SS), both modes | r06 |
| Shift mode at 200 MHz | slack >= 0 | setup +2018 ps, hold +5.5 ps | r06 |
| Clock trees | from the south edge, balanced; port registers near the mean | sign-off: clk_core port skew 27.7 ps (SS), clock slew 35.5 ps (TT); clocks check passes (16 of 16) | r06 |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC, plus 20 ps between the clocks; sign-off's sdc check passes | r06 |
| Port budgets | decode 470, L2 620 in / 530 out, BTB 590 in / 470 out, AXI 820 ps | in the SDC; sdc and constrained pass | r06 |
| Slew | Liberty's limits | within them; electrical passes (13 of 13) after the 10% slew margin at global route | r06 |
| Full scan | every flop on a chain | 16 chains (15 x 842 clk_core, 67 clk_cfg), regrouped by clock leaf; shift run passes on the final database | r03, r06 |
| Clock gating | | 153 ICG cells behind `bpe_clock_gate` | r01 |
| Vt mix | SLVT at most 32% of cells | 8.0% (5,341 of 67,089 cells) in the final netlist | r06 |
| Static IR drop | 3% per rail, bumps on the block's M9 (doc/integration.rst) | VDD 2.144% (15.0 mV), VSS 1.799% (12.6 mV); sign-off's ir passes | r06 |
| Power | | 76.7 mW on the bench workload (sign-off's power check) | r06 |
| Outline | 1.3 times taller than wide, 53% outside the keep-out; die area at most 23,323 um2 (goal) | 133.92 x 174.15 um (23,322 um2, sign-off's goals pass), 53.04% | r02, r06 |
| Keep-out | north-east 0.2 W x 0.2 H, no cells, macros, pins or routing below M5 | empty of cells, macros, pins and M1 to M4 wires on the final database (project check) | r06 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7; detailed route ended with 0 markers; sign-off's routing (0 violations) and drc pass | r06 |
| Withdrawn `fakeram_256x128` | in no list, netlist or layout | absent from the platform copy and every result file | r06 |
| Hand-off views | LEF, netlist, Liberty by corner, SDC by mode | in `handoff/`, equal to a new build (sign-off's rebuilt check, 7 of 7) | r06 |
| Entries to the BTB | at least 2000 per 1000 cycles | 2000 | r06 (bench) |
| Hints through the filter | at least 1000 per 1000 cycles | 1000 | r06 (bench) |
| Lines into predecode, times 16/slots | at least 1000 per 1000 cycles | 1000 (889 with records counted) | r06 (bench) |
| Insertion latency | at most 5 cycles | 2 | r06 (bench) |
| Filter decision latency | at most 4 cycles | 4 | r06 (bench) |
| Size | about 47,000 cells (estimate) | 60,605 synthesized (16 slots) | r06, r01 |

## RTL freeze

RTL freeze is declared at commit 9dff396 with `PREDECODE_SLOTS` = 16,
60,586 synthesized cells, die 133.92 x 174.15 um and core 129.60 x 168.48 um
(details in doc/plan.rst). After freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Closed and open

Closed: the specification and review tables, the reference model and bench
(12 runs, coverage 99.6% of lines and branches, mutants 30 of 30 and 19 of
20 in control logic, the one survivor proved to change no output), the
routed and filled GDS from `make`, and the whole sign-off run in both modes
at every corner: SIGNOFF PASS on run r06 against the locked limits, with
nothing pending, and drc, lvs, routing, equivalence, RTL match, gate
simulation, crossings, clocks, slack, electrical, ir, power and goals among
the passing checks. The project's own scripts pass on the final database of
r06: scan shift through all 16 chains, the four-state reset run, the
project checks (utilization outside the keep-out, keep-out contents and
routing, pin sides, macro orientation, chains, routing layers, withdrawn
macro) with all 14 bad inputs caught, and the Vt mix (8.0% SLVT). The hand-off views are committed under `handoff/`. The RVT XOR, XNOR
and half-adder masters, whose fast Liberty has an arc that the slow and
typical ones lack, are kept out of synthesis and every repair (no instance
in r06).

Open: an ECO stage that adds cells. The ECO repairs by Vt swaps only. An
ECO that adds cells and routes only the changed nets was built and tried on
the r06 routed block: it added 7 hold buffers and unrouted 14 nets, but the
router, reading the routed database in a new session, found 2,123 markers
that the routing session had not, cleared only 31 in two passes, and
stopped with DRT-1231 on pins of untouched flops (runs/r06). Until the
cause of those markers is found, a functional or metal-only change after
release has no working stage.

Noted: the margins are thin (setup +6.3 ps, hold +5.5 ps at the fast
corner), so the top's own timing with the hand-off views must be checked
for hold at the block's ports; the fast view, written without port
drivers, shows +0.9 ps there. No timing at the top was run here. Detailed
routing takes 2.1 hours on 12 threads. The cell count is 29% above the
plan's estimate (see r01). Flat timing across a hierarchy does not apply,
because the block has one level. The register-file macros are black boxes
in drc and lvs, and paths through them use typical-only timing views
(sign-off's notes).

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS from `signoff run signoff/bpe.toml` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3.

## Test command

    make ci

It runs the bench, coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`), the four-state reset run in Icarus, and
the flow from a clean build through global placement, followed by `signoff
run --early` on the placed database and the project's floorplan and scan
checks. It takes about 20 minutes on 8 cores.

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
| `make handoff` (also plain `make`) | GDS, LEF abstract, netlist, Liberty and SPEF by corner, SDC by mode, from the final database, in `build/handoff` |
| `make handoff-check` | abstract check, and the hand-off netlist, SDC and SPEF timed in a session of their own and compared with sign-off |
| `make views` | copy of the committed hand-off views into `handoff/` |
| `make signoff` | everything from a clean build, then `make signoff-checks` |
| `make signoff-checks` | hand-off views, `signoff run` (with `SIGNOFF_ARGS`, such as `--record` or `--release`), the hand-off check and the project's own scripts on the build as it stands |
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
| `signoff/` | sign-off configuration and the locked limits |
| `handoff/` | hand-off views for chip integration (generated; see its README) |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, verification plan, integration notes, rebank note |
| `runs/` | run table and records |
