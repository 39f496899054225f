# rewarewa-bpe: branch prefetch engine

The branch prefetch engine (`bpe`) turns software branch-prefetch hints from
decode into bulk insertions into the branch target buffer. It filters
duplicate hints, queues the rest, fetches each hint record and the code lines
it lists from L2, predecodes all 16 slots of every line, and sends the
branches it finds to the BTB two a cycle. One engine sits in each core. The
block is implemented flat on the ASAP7 PDK at 850 MHz with seven
`fakeregfile_128x64` macros and about 60,600 synthesized cells.

<img src="runs/images/r04_routed.png" width="300" alt="Routed block">

The block is **not signed off**: the first whole `signoff run
signoff/bpe.toml` on the routed GDS ends in SIGNOFF FAIL, with 25 checks
passing and three failing (setup by 11.9 ps, scan-enable slew, IR drop). Each
stands in [signoff/pending](signoff/pending). RTL freeze is declared (see
below).

## Targets and results

Figures come from run r04 (flow files of commit af3a2c6, RTL of 9dff396,
sign-off configuration of a3c116c) unless the row names another run, and
are recorded in [runs/](runs/runs.rst) and `runs/signoff.csv`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| clk_core setup at SS, 5% OCV | 1176 ps, slack >= 0 | **-11.9 ps** on 8 of 26,085 endpoints (TNS -43.5 ps), func mode; open, pending | r04 |
| Hold at SS, TT and FF | slack >= 0 | +2.9 ps (FF), +11.7 ps (TT), +20.6 ps (SS), both modes | r04 |
| Shift mode at 200 MHz | slack >= 0 | setup +2024 ps, hold +2.9 ps | r04 |
| Clock trees | from the south edge, balanced; port registers near the mean | clk_core mean 325.4 ps, skew 62.3 ps, port registers within 33.0 ps of their mean (slow, late); clk_cfg mean 340.0 ps, skew 5.9 ps; sign-off's clocks check passes | r04 |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC, plus 20 ps between the clocks; sign-off's sdc check passes | r04 |
| Port budgets | decode 470, L2 620 in / 530 out, BTB 590 in / 470 out, AXI 820 ps | in the SDC; sdc and constrained pass | r04 |
| Slew | Liberty's limits | **18 scan-enable pins at 0.327 ns** against 0.32 ns; open, pending | r04 |
| Full scan | every flop on a chain | 16 chains (15 x 842 clk_core, 67 clk_cfg), regrouped by clock leaf; shift run passes on the final database | r03, r04 |
| Clock gating | | 153 ICG cells behind `bpe_clock_gate` | r01 |
| Vt mix | SLVT at most 32% of cells | 8.1% of 67,157 cells in the final netlist | r04 |
| Static IR drop | 3% per rail | **VDD 3.144%** (22 mV at a filter macro); VSS passes; open, pending | r04 |
| Power | | 76.6 mW on the bench workload (sign-off's power check) | r04 |
| Outline | 1.3 times taller than wide, 53% outside the keep-out | 133.92 x 174.15 um, 53.04% | r02 |
| Keep-out | north-east 0.2 W x 0.2 H, no cells, macros, pins or routing below M5 | empty of cells, macros, pins and M1 to M4 wires on the final database (project check) | r04 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7; detailed route ended with 0 markers; sign-off's routing and drc pass | r04 |
| Withdrawn `fakeram_256x128` | in no list, netlist or layout | absent from the platform copy and every result file | r04 |
| Entries to the BTB | at least 2000 per 1000 cycles | 2000 | r04 (bench) |
| Hints through the filter | at least 1000 per 1000 cycles | 1000 | r04 (bench) |
| Lines into predecode, times 16/slots | at least 1000 per 1000 cycles | 1000 (889 with records counted) | r04 (bench) |
| Insertion latency | at most 5 cycles | 2 | r04 (bench) |
| Filter decision latency | at most 4 cycles | 4 | r04 (bench) |
| Size | about 47,000 cells (estimate) | 60,586 synthesized (16 slots) | r04, r01 |

## RTL freeze

RTL freeze is declared at commit 9dff396 with `PREDECODE_SLOTS` = 16,
60,586 synthesized cells, die 133.92 x 174.15 um and core 129.60 x 168.48 um
(details in doc/plan.rst). After freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Closed and open

Closed: the specification and review tables, the reference model and bench
(12 runs, coverage 99.6% of lines and branches, mutants 30 of 30 and 19 of
20 in control logic, the one survivor proved to change no output), the
routed and filled GDS from `make`, one whole sign-off run in both modes at
every corner with 25 checks passing (among them drc, lvs, routing,
equivalence, RTL match, gate simulation, crossings, clocks, power), the
scan shift run, the four-state reset run, the project checks and the Vt mix
on the final database.

Open: setup at the slow corner (-11.9 ps), slew on 18 scan-enable pins, and
VDD IR drop (3.144%), all in `signoff/pending`. The ECO stage (`make eco`)
was started on the routed database but its result is not yet judged. The
hand-off views (`make handoff`) are not yet committed or listed under
`[[rebuilt]]`. Detailed routing takes 4.3 hours on 8 threads, which is too
slow for quick turns. The cell count is 29% above the plan's estimate (see
r01). Flat timing across a hierarchy does not apply, because the block has
one level.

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
| `make handoff` | GDS, LEF abstract, netlist, Liberty and SPEF by corner, SDC by mode, in `build/handoff` |
| `make eco` | timing repair on the routed database as a flow variant |
| `make signoff` | everything from a clean build, then `signoff run` and the project's own scripts |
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
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, verification plan, integration notes, rebank note |
| `runs/` | run table and records |
