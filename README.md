# rewarewa-bpe: branch prefetch engine

The branch prefetch engine (`bpe`) turns software branch-prefetch hints from
decode into bulk insertions into the branch target buffer. It filters
duplicate hints, queues the rest, fetches each hint record and the code lines
it lists from L2, predecodes all 16 slots of every line, and sends the
branches it finds to the BTB two a cycle. One engine sits in each core. The
block is implemented flat on the ASAP7 PDK at 850 MHz with seven
`fakeregfile_128x64` macros and about 60,600 synthesized cells.

<img src="runs/images/r02_placed.png" width="300" alt="Placed block, cells coloured by unit">

The block is **not signed off**. It is placed and clocked with timing met at
the slow corner and hold met at the fast corner after global route. Detailed
routing, the GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs named, made from commits 3cefaaa (placement),
5e3430a (clock trees and global route) and 9abaf8a (bench), and are recorded
in [runs/](runs/runs.rst).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 1176 ps, slack >= 0 | +0.6 ps after global route with the tree built (+60.8 ps placed, ideal clocks); routed sign-off open | r03, r02 |
| clk_core hold at SS and FF | slack >= 0 | +9.2 ps at FF after global route; routed sign-off open | r03 |
| Clock trees | from the south edge, balanced | clk_core mean 340.6 ps, skew 58.9 ps; clk_cfg mean 346.9 ps, skew 5.9 ps (slow corner, late) | r03 |
| clk_cfg | 2352 ps, synchronous | +534 ps placed | r02 |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC, plus 20 ps between the clocks | constraints |
| Port budgets | decode 470, L2 620 in / 530 out, BTB 590 in / 470 out, AXI 820 ps | in the SDC; `signoff --early` sdc and constrained pass | ci |
| Modes | func, shift at 200 MHz | both SDCs written; shift timing not yet run | |
| Full scan | every flop on a chain | 16 chains (15 x 842 clk_core, 67 clk_cfg), shift run passes | r02 |
| Clock gating | | 153 ICG cells behind `bpe_clock_gate` | r01 |
| Vt mix | SLVT at most 32% of cells | 13.1% synthesized, 8.8% placed | r01, r02 |
| Static IR drop | 3% per rail | not yet run (open) | |
| Outline | 1.3 times taller than wide, 53% outside the keep-out | 133.92 x 174.15 um, 53.04% | r02 |
| Keep-out | north-east 0.2 W x 0.2 H, no cells, macros, pins or routing below M5 | placement blockage and routing blockages M1 to M4, checked | r02 |
| Routing layers | signals M1 to M7, M8 and M9 power | global route on M2 to M7 without overflow; detailed route not finished (24,130 violations after the first pass of the second attempt) | r03 |
| Withdrawn `fakeram_256x128` | in no list, netlist or layout | absent from the platform copy and the placed build | r02 |
| Entries to the BTB | at least 2000 per 1000 cycles | 2000 | bench workload |
| Hints through the filter | at least 1000 per 1000 cycles | 1000 | bench workload |
| Lines into predecode, times 16/slots | at least 1000 per 1000 cycles | 1000 (889 with records counted) | bench workload |
| Insertion latency | at most 5 cycles | 2 | every bench run |
| Filter decision latency | at most 4 cycles | 4 | every bench run |
| Size | about 47,000 cells (estimate) | 60,593 synthesized (16 slots), 62,544 with 8 slots | r01 |

Closed: the specification and review tables, the reference model and bench
(12 runs pass, coverage 99.6% of lines and branches, mutants 30 of 30 and 19
of 20 in control logic, the last survivor proved to change no output), the
four-state reset run, the scan shift run, placement on the designed floorplan
with timing met at the slow corner, and the CI flow. On the placed database,
sign-off's size, structure, crossings, gate simulation, equivalence and RTL
checks pass.

Open: detailed routing, GDS and the hand-off views, routed timing in both
modes at both corners, IR drop, DRC and LVS, the whole `signoff run`, and RTL
freeze. The cell
count is 29% above the plan's estimate (see r01). Flat timing across a
hierarchy does not apply, because the block has one level.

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
