# Hand-off views of the `bpe` block

Generated files of release 1.3, written by `make handoff` in run r14 (a
clean clone of commit 346bf37) into `build/handoff` from
`build/flow/results/asap7/bpe/eco/6_final.odb`, with
flow/scripts/handoff_timing.tcl and handoff_design.tcl, and copied here by
`make views`. Do not edit them. The `rebuilt` check of `signoff/bpe.toml`
compares each committed view with a new build.

| File | Content | Corner or mode | Committed | Size |
| --- | --- | --- | --- | --- |
| `bpe.gds` | routed, filled layout (copy of `6_final.gds`) | | no, built | 96 MB |
| `bpe.lef` | abstract: outline, pins, supply pins on M9, obstructions; M1 to M4 and the implants left open over the keep-out | | yes | 155 kB |
| `bpe.v` | routed netlist without physical-only cells | | no, built | 9.1 MB |
| `bpe_slow.lib` | timing model, written in a session with only this corner loaded | SS | yes | 648 kB |
| `bpe_typical.lib` | timing model, as above | TT | yes | 648 kB |
| `bpe_fast.lib` | timing model, as above | FF | yes | 647 kB |
| `bpe_slow.spef`, `bpe_typical.spef`, `bpe_fast.spef` | extracted parasitics | SS, TT, FF | no, built | 117 MB each |
| `bpe_func.sdc` | constraints as read on the built clock trees | func | yes | 441 kB |
| `bpe_shift.sdc` | constraints as read on the built clock trees | shift | yes | 441 kB |
| `liberty/asap7sc7p5t_SEQ_*.lib` | the kit's sequential libraries with the ICG clock arcs' `when` condition removed | SS, TT, FF | no, built | 1.5 MB each |

The Liberty views are written without input drivers, because the top adds
its own and each arc would otherwise count the clock port's driver again.
The SDC files keep the drivers (a `BUFx4f_ASAP7_75t_L` on every input) and an
8 fF load on every output, as sign-off times the block.

With the kit's sequential Liberty as installed, OpenSTA passes no rising
edge through an ICG cell whose SE pin is held at 1. In shift mode the
registers behind the block's 153 clock gates would then have no clock. Time
the block with the copies in `liberty/`, as sign-off does.

`make handoff-check` reads the netlist, the SDC of each mode and the SPEF of
each corner into an OpenROAD session of its own, with the kit's views and
the copies in `liberty/`, and compares its worst paths, and the port paths
that the view sessions report, with sign-off's (`comparison.txt`). The run
that made the committed views is named in the README's results section.
