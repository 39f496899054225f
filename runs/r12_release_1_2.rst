Run 12: a layout of release 1.2's RTL, not signed off
=====================================================

Release 1.2 is to be the block laid out again from RTL that holds two
changes after freeze, each with its failing test as its reason:

* ``CTRL.FILTER_OFF``, release 1.1's functional ECO, now in the source
  (``eco/filter_off_rtl.patch`` and ``eco/filter_off_bench.patch`` applied to
  ``rtl/``, ``model/`` and ``tb/``).
* Site fetches no longer reserve compaction room at issue. A site line is
  taken into predecode when its mask fits beside the entries waiting in the
  compaction queue, and is otherwise dropped and fetched again
  (``doc/interface.rst``, compaction room and refetch).

The run is ``make signoff SIGNOFF_ARGS=--release`` in a new clone of commit
4e724e0 with an empty build folder and an empty ``HOME``, on 15 cores,
started at 00:04. Before its sign-off step the clone was fast-forwarded to
22b5661, which adds nine planted faults to ``signoff/bpe.toml``, a bench
case and documents, and changes no input of a layout stage (no file under
``rtl/``, ``flow/``, nor ``design.json`` or the Makefile). Every figure below
comes from that run's log and reports unless it names another source
(excerpts in ``r12/release_log.txt``; picture ``images/r12_routed.png``,
cells coloured by unit).

The run ended in SIGNOFF FAIL with three checks failed, so release 1.2 is
not signed off and ``handoff/`` keeps release 1.1's views:

* ``goals``: die area 23,618 um2 against at most 23,323. The outline script
  sizes the die from the netlist's area at 53% utilization, and the frozen
  width had never been set in ``flow/settings/floorplan.mk``, so the larger
  netlist got a larger die (134.784 x 175.230 um instead of the frozen
  133.92 x 174.15). The outline is fixed at freeze by the requirements; the
  width is now set (``BPE_DIE_WIDTH``).
* ``clocks``: clock slew 125.94 ps at TT against 60, at 2 of 12,811 clock
  pins, both modes. The 64 flops of a compaction queue entry share one
  clock gate and lie wherever their data goes (y from 3 to 123 um at
  placement); the tree builder's leaf ``clknet_3_7__leaf_u_compact.g_entry[54].entry_clk``
  took ``g_entry[54].stored[58]_reg`` 40 um from its BUFx16f. At the clock
  tree stage 32 register clock pins lay more than 30 um (Manhattan) from
  their leaf driver and 10 more than 40. The clock tree hook now moves each
  such pin to the leaf of the same clock whose driver is nearest it
  (``BPE_LEAF_REACH`` = 30 um).
* ``record``: cell area 10,384 um2 (recorded 10,152), power 74.8 mW (76.7)
  and synthesized cells 63,000 (60,598) moved by more than 2% from
  ``runs/signoff.csv``, which holds release 1.0's figures; a new layout needs
  a run with ``--record``.

Everything else passed, with the release bars: lock, design, bench,
coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc (on sign-off's
draw of 51 of 252 windows), lvs, corners, parasitics, slack (36 of 36),
electrical, sdc, constrained, exceptions and faults (9 of 9); not
applicable: frozen, antenna (no rules in the kit), rebuilt (no
``[[rebuilt]]`` entry in ``signoff/bpe.toml``; they had moved to the ECO's
configuration), levels.

The line rate before and after
------------------------------

The bench's ``workload`` run measures the line rate with masks of n random
slots of which exactly two hold branches, at tag round trips of 10 and 14
cycles, with a credit in every cycle that fewer than 63 are unused, full
decode beats and the BTB free: site lines taken over 3000 cycles after 500,
per 1000 cycles without a record response (``r12/line_rate.txt``, Verilator,
seed 1)::

   mask bits n        2     3     4     5     6     8    12    16
   before, T = 10  1000  1000  1000   941   827   571   403   258
   before, T = 14  1000  1000   941   761   635   434   305   205
   after, T = 10   1000  1000  1000  1000  1000  1000  1000  1000
   after, T = 14   1000  1000  1000  1000  1000  1000  1000  1000

"Before" is the fetch tracker of 609a479 with the rest of 4e724e0; "after"
is 4e724e0. The same run then stalls the BTB for 400 cycles with masks of 16
slots at a round trip of 14, which drops 14 lines, and measures 1000 after
the refetches (205 before the change; 432 on the first form of the change,
85eba2f, which let new site requests go on while a dropped line waited).

Reviews
-------

Two reviews worked cases through the specification and ran the RTL with
port-level benches of their own (``doc/design_review.rst``, R22 to R28).
The first, of 85eba2f, found an unbounded wait of a dropped line, the rate
collapsing after a single burst or stall, a refetch's room released one
cycle early in the specification, and refetches held by FETCH_EN 0; 4e724e0
mends them (no new site request while a dropped line waits; refetches do
not wait for FETCH_EN). The second, of 4e724e0, confirmed those mended and
found R26, which stays open: with masks of 16 slots, four lines of 16 kept
branches followed by 28 of none, repeated, give 0.35 lines a cycle at two
kept branches a line on average, because the lines in flight behind a drop
are charged their whole mask. No bench run has that pattern.

Bench, coverage, mutants and faults
-----------------------------------

From ``signoff run --only lock,design,bench,coverage,mutants`` on 4e724e0
in the working copy: 12 runs pass; coverage passes; mutants 100% of the
draw over all modules and 95% in control logic, the one survivor being
the record unpacker's ``offer_last`` stuck at 1, which the formal check
``tests/formal/record_unpack_offer_last`` proves changes no output. Nine
planted faults (five in FILTER_OFF, four in the site fetch logic) each fail
the bench when run by hand (``doc/verification.rst``); sign-off's
``faults`` check runs them in the release run.

Flow
----

Stage times on 15 cores (detailed route on 14 threads)::

   synth          122 s   63,000 cells
   floorplan       65 s   die 134.784 x 175.230 um, 52.99% outside the keep-out
   global_place   334 s
   place           72 s   setup +21.3 ps after repair
   cts            309 s   setup +1.4 ps, hold +9.2 ps
   grt            509 s   setup +10.3 ps, hold +6.9 ps
   route         9263 s   markers by pass 22,079 / 2,742 / 1,787 / 95 / 13 / 3 / 3 / 0, peak 29.8 GB
   finish         243 s
   eco            351 s   no Vt swap needed: setup +14.7 ps, hold +0.1 ps in the flow's view

Slack, power and drop in sign-off:

=========================  ====================================================
Item                       Figure
=========================  ====================================================
Setup, ``func``            +14.667 ps SS, +243.6 ps TT, +306.1 ps FF
Setup, ``shift``           +2015.3 ps SS
Hold, both modes           +0.146 ps FF, +8.926 ps TT, +19.759 ps SS
Clock trees                port skew 16.2 ps (SS, limit 58.8), mean arrival
                           290.3 ps (SS); clock slew 125.9 ps (TT, limit 60,
                           failed)
Registers                  12,811: 15 chains of 849 or 850 on ``clk_core`` and
                           69 on ``clk_cfg``
Power                      74.8 mW on the bench workload
Static IR drop             2.40% (16.8 mV)
Utilization                55.96% (sign-off's figure, on the larger die)
=========================  ====================================================

The hold margin at FF, +0.146 ps, is thinner than release 1.1's +5.1 ps.

Project scripts
---------------

``make signoff-checks`` ran every step on the final database and its chain
table (``r12/release_log.txt`` has the command lines, which name
``build/flow/results/asap7/bpe/eco/scan_chains.txt``):

* the view comparison: all 72 paths within 1.0 ps of sign-off;
* the four-state reset run: pass;
* scan shift: 16 chains, 849 or 850 flops on ``clk_core`` and 69 on
  ``clk_cfg``, every chain shifts at its recorded length;
* the project checks: pass; the withdrawn macro is absent from 257 files;
* the bad inputs: every one caught (``make check-cases``);
* the Vt mix: 7.1% SLVT (4,953 of 69,623 cells), at most 32%;
* the record unpacker proof: pass.

Trial of the fixes
------------------

The two flow fixes were run in the working copy to the clock tree stage,
on the same netlist (stage times 58 s floorplan, 373 s global placement, 75
s placement, 349 s clock trees):

* Frozen width: die 133.920 x 174.150 um, core 129.600 x 168.480 um, 53.96%
  utilization outside the keep-out (``outline.txt``; the project check,
  which counts the placed cells, reads 54.06% after global placement). The
  project check required 53% +- 1 at the floorplan, which the grown netlist
  passes only in a grown die; it now requires the frozen die (133.92 x
  174.15 um) and at least 52%, and fails on a die two sites wider
  (``tests/cases/outline_wide.tcl``) and on r12's floorplan.
* Far clock pins: a first form gave each pin farther than 30 um from its
  leaf driver a BUFx4 of its own (37 pins). It raised the ``clk_core`` late
  skew at the tree stage from 50.5 to 82.2 ps and the port registers'
  largest distance from the mean to 53.8 ps, against sign-off's port skew
  limit of 58.8, so it was replaced. The committed form moves each such pin
  to the nearest leaf of the same clock when that leaf's driver is nearer:
  12 of 42 pins moved, no register clock pin is left more than 40 um from
  its leaf driver (10 were in r12, the failing one at 40.5 um), and the late
  skew is 52.3 ps with the port registers within 27.3 ps of the mean (r12:
  50.5 and 28.8). Setup at the tree stage +0.2 ps, hold +9.7 ps (r12: +1.4
  and +9.2). The clock slew itself is judged only on the routed wires, so
  whether 40 um is short enough is known only after a layout: 30 pins stay
  between 30 and 40 um.

Open
----

* Release 1.2 needs a new layout with the fixes above, a ``--record`` run,
  its views committed (``make views``; ``signoff/bpe.toml`` now has
  ``[[rebuilt]]`` entries, which fail until they are), and a release run.
* Design review R26: repeated bursts of lines of many kept branches with
  wide masks lower the line rate; its fix is not made.
* The hold margin at FF.
