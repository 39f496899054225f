# rewarewa-bpe: branch prefetch engine

The branch prefetch engine (`bpe`) turns software branch-prefetch hints from
decode into bulk insertions into the branch target buffer. It filters
duplicate hints, queues the rest, fetches each hint record and the code lines
it lists from L2, predecodes all 16 slots of every line, and sends the
branches it finds to the BTB two a cycle. One engine sits in each core. The
block is implemented flat on the ASAP7 PDK at 850 MHz with seven
`fakeregfile_128x64` macros and about 62,000 synthesized cells.

<img src="runs/images/r14_routed.png" width="300" alt="Routed block">

This is **release 1.3** of the block. It takes each site line into
predecode and, in the next cycle, keeps or drops it by its kept branches
against the compaction queue's room (design review R26;
[specification](doc/interface.rst), "Compaction room" and "Refetch").

Release 1.3 is **signed off** in run r14
([record](runs/r14_release_1_3.rst)): its layout was built by `make signoff
SIGNOFF_ARGS=--release` in a clean clone of commit 346bf37, its figures were
recorded and its views committed at 5abd6ac, and `make signoff-checks
SIGNOFF_ARGS=--release` ended in SIGNOFF PASS (31 passed; frozen, antenna
and levels not applicable), with every project script passing. Every figure
in this README comes from run r14 unless its row names another run.
`handoff/` holds release 1.3's views.

## Release 1.3

| | |
| --- | --- |
| Changes | site lines taken or dropped one cycle after predecode by their kept branches, the reservation by kept entries, the tag of the line being taken reused when no other is free (design review R26) |
| Commit of the layout | 346bf37 |
| Run | r14, `make signoff SIGNOFF_ARGS=--release` in a new clone with an empty build folder and an empty `HOME` ([record](runs/r14_release_1_3.rst)) |
| Verdict | SIGNOFF PASS with `--release`: 31 passed; not applicable: frozen (nothing frozen), antenna (no rules in the kit), levels (no hardened block inside) |
| Hand-off | GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for `func` and `shift` ([handoff/](handoff/README.md)), [integration notes](doc/integration.rst), [rebank note](doc/rebank.rst) |

### Targets and results

| Target | Specification | Result |
| --- | --- | --- |
| clk_core setup at SS, 5% OCV | 1176 ps, slack >= 0 | +12.4 ps, func mode; the timing ECO found nothing to swap |
| Hold at SS, TT and FF | slack >= 0 | +1.4 ps (FF), +5.8 ps (TT), +11.0 ps (SS), both modes, at the `l2_req_credit` input |
| Shift mode at 200 MHz | slack >= 0 | setup +2032.8 ps, hold +1.4 ps |
| Clock trees | from the south edge, balanced; port registers near the mean | clk_core port skew 18.8 ps (SS, limit 58.8), mean arrival 283.2 ps (SS); clock slew 35.4 ps (TT, limit 60); clocks check passes (16 of 16) |
| Uncertainty | 35 ps setup, 8 ps hold | in the SDC, plus 20 ps between the clocks; sign-off's sdc check passes |
| Port budgets | decode 470, L2 620 in / 530 out, BTB 590 in / 470 out, AXI 820 ps | in the SDC; sdc and constrained pass |
| Slew | Liberty's limits | within them; electrical passes (13 of 13) |
| Full scan | every flop on a chain | 16 chains (15 of 849 or 850 on clk_core, 69 on clk_cfg), 12,816 flops; shift run passes on the final database |
| Clock gating | | 153 ICG cells behind `bpe_clock_gate` (r01) |
| Vt mix | SLVT at most 32% of cells | 6.9% (4,769 of 69,266 cells) in the final netlist |
| Static IR drop | 3% per rail, bumps on the block's M9 (doc/integration.rst) | VDD 2.13% (14.9 mV), VSS 1.74% (12.2 mV); sign-off's ir passes |
| Power | | 74.5 mW on the bench workload (sign-off's power check) |
| Outline | 1.3 times taller than wide, 53% outside the keep-out; die area at most 23,323 um2 (goal) | 133.92 x 174.15 um (23,322 um2, sign-off's goals pass); 53.72% at the floorplan, 53.82% with the placed cells (project check) |
| Keep-out | north-east 0.2 W x 0.2 H, no cells, macros, pins or routing below M5 | empty of cells, macros, pins and M1 to M4 wires (project check); open on M1 to M4 in the LEF (abstract check) |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7; detailed route ended with 0 markers; sign-off's routing and drc pass |
| Withdrawn `fakeram_256x128` | in no list, netlist or layout | absent from 257 files: platform copy, stage results, final database, hand-off views |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF by corner, SDC by mode | built by `make`; committed views equal to a rebuild from r14's database (rebuilt 6 of 6); the views' own sessions and a session of their own within 1.0 ps of sign-off on all 72 paths |
| Entries to the BTB | at least 2000 per 1000 cycles | 2000 (bench) |
| Hints through the filter | at least 1000 per 1000 cycles | 1000 (bench) |
| Lines into predecode, times 16/slots | at least 1000 per 1000 cycles without record responses, at most two kept branches a line on average, in bursts that the compaction queue takes without a drop (four lines of 16 kept branches in a row, not five), and staging room | 1000 (889 with records counted), the lowest of the workload's window and 18 cases: masks of 2 to 16 slots with two kept branches each at round trips of 10 and 14 cycles, a BTB stall, and bursts of four lines of 16 kept branches and 28 of none at a round trip of 14 |
| Insertion latency | at most 5 cycles | 2 (bench) |
| Filter decision latency | at most 4 cycles | 4 (bench) |
| Size | about 47,000 cells (estimate) | 61,627 synthesized, 56,534 without buffers and ties |

### Closed and open

Closed: the specification and review tables (R1 to R28), the reference
model and bench (12 runs; coverage 99.6% of lines and branches; mutants
30 of 30 and 19 of 20 in control logic, the one survivor proved to change no output; nine planted faults, each caught), the routed and filled GDS
from `make`, the whole sign-off run in both modes at every corner with the
release bars, and the hand-off: views, integration notes and the rebank
note. The project's own scripts pass on the final database of r14: scan
shift through all 16 chains, the four-state reset run, the project checks
(utilization outside the keep-out, keep-out contents and routing, pin sides,
macro orientation, chains, routing layers, withdrawn macro), every bad input
caught, the abstract check, the comparison of the hand-off views with
sign-off, the Vt mix and the record unpacker proof.

Open:

- The hold margin at FF is +1.4 ps with the SDC's input drivers, at the
  `l2_req_credit` input to its register, and the setup margin at SS is
  +12.4 ps. Without input drivers, as the Liberty view is written, the FF
  session gives -6.0 ps on that path, so a driver sharper than
  `BUFx4f_ASAP7_75t_L` needs up to 6 ps more minimum delay on the L2 side
  ([integration notes](doc/integration.rst), "Timing the views at the
  top"). No timing at the top was run, and the Liberty views were not timed
  inside a top, so the top must check the block's ports with its own
  drivers and wires.
- No second layout of release 1.3 was run: the `rebuilt` check compared the
  committed views with views written again from r14's database.
- The model bounds the compaction queue from the ports, so a site line
  between its bounds stays open until the ports show whether it was taken.
  In the burst case most lines are open, and that case is judged by its
  rate ([verification plan](doc/verification.rst)).

Noted: the register-file macros are black boxes in drc and lvs, and paths
through them use typical-only timing views (sign-off's notes). The cell
count is 31% above the plan's estimate (see r01). Flat timing across a
hierarchy does not apply, because the block has one level.

## Earlier releases

Release 1.2 (run r13, [record](runs/r13_release_1_2.rst)) took site lines
by their mask against the compaction queue's waiting entries, with
`CTRL.FILTER_OFF` in the RTL, and was signed off by `make signoff
SIGNOFF_ARGS=--release` in a clean clone of 182c797 and a second pass at
2b04308 (SIGNOFF PASS). It lost the line rate in the burst case of design
review R26.

Release 1.1 (run r11, [record](runs/r11_release_1_1.rst)) was release 1.0's
routed database with `CTRL.FILTER_OFF` added as a functional ECO ([ECO
plan](doc/eco.rst)), signed off by `signoff run signoff/bpe_eco.toml
--record` (SIGNOFF PASS). Its ECO stages, scripts and patches (`eco/`,
`flow/scripts/eco_*`, `signoff/bpe_eco.toml`) stay in the tree outside the
build and CI, and run at commit 609a479. Runs r08 to r10 record how the ECO
route was closed.

Release 1.0 (run r07, [record](runs/r07_release.rst)) was the first layout,
signed off by `make signoff SIGNOFF_ARGS=--release` in a new clone of
748f502 (SIGNOFF PASS). Run r12 ([record](runs/r12_release_1_2.rst)) was
the first layout of release 1.2's RTL and failed sign-off on the die area,
clock slew at two pins and the recorded figures, which led to the flow fixes
of r13.

## Rebuilding the hand-off

From a clean checkout on the build machine (15 cores, 47 GB; detailed
routing peaks at 29.2 GB):

    ln -s /var/cache/bpe-build build       # optional: keep the build outside the checkout
    make                                   # every stage, then the hand-off views in build/handoff
    make signoff SIGNOFF_ARGS=--release    # the same from clean, then sign-off and the project's scripts
    make views                             # copy the committed views from build/handoff into handoff/

In run r14 the stages took 104 s (synthesis), 60 s (floorplan), 372 s
(global placement), 71 s (placement), 294 s (clock trees), 605 s (global
route), 7,680 s (detailed route on 14 threads), 231 s (finish) and 356 s
(ECO), and `make signoff` took 3 h 24 min in all. `make handoff-check`
(4 min) and `make measure-clocks` (2 min) run on the built views.

These times vary by half from one build machine of the same kind to
another: release 1.0's detailed route took 8,178 s in run r07, 22,385 s in
r09 and 9,951 s in r10, each on 12 threads with the same routed database.
Detailed routing needs about 28 to 30 GB of the machine's 47 GB at its
peak, so nothing else that needs more than a few gigabytes may run beside
it: in run r08 a second session of 20.8 GB beside it made the kernel stop
the route.

## RTL freeze

RTL freeze is declared at commit 9dff396 with `PREDECODE_SLOTS` = 16,
60,586 synthesized cells, die 133.92 x 174.15 um and core 129.60 x 168.48 um
(details in doc/plan.rst). After freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit. Four were made:
the 8-slot configuration was removed (review row R17, commit 57bd319; the
synthesized netlist stayed byte-identical), `CTRL.FILTER_OFF` went into the
source (85eba2f, release 1.1's ECO), site fetches were changed for the
failing line-rate cases (85eba2f and 4e724e0), and site lines are taken by
their kept branches after predecode for the failing burst case of review
row R26 (7865c54, with the timing of the room check in 346bf37). The die
stays 133.92 x 174.15 um.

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
| `tests/` | four-state reset run, scan shift run, record unpacker proof, planted faults, and bad inputs for the project checks |
| `flow/` | constraints by mode, flow settings by stage, and the project's hooks |
| `eco/` | release 1.1's RTL, model and bench patches and the script that applied them to a copy; outside the build since the RTL holds them (the ECO stages run at commit 609a479) |
| `signoff/` | sign-off configurations (`bpe.toml` for the block, shared settings in `bpe_block.toml`; `bpe_eco.toml` was release 1.1's ECO, outside the build) and the locked limits |
| `handoff/` | hand-off views for chip integration (generated; see its README) |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, verification plan, integration notes, rebank note |
| `runs/` | run table and records |
