Run 14: release 1.3 laid out and signed off
============================================

Release 1.3 is the block laid out again from RTL that takes a site line by
its kept branches one cycle after predecode (design review R26). On release
1.2's RTL, masks of 16 slots at a tag round trip of 14 cycles with four lines
of 16 kept branches and then 28 of none, repeated, gave 367 lines per 1000
cycles without record responses, because every line in flight behind a
drop was charged its whole mask. The fix is in two RTL commits:

* 7865c54 holds the RTL of the branch ``r26-kept-admission`` (commit
  3860842 in the r13 record, whose history is not in this repository). Its
  synthesized netlist equals that of the trial in the r13 record byte for
  byte.
* 346bf37 shortens the trial's worst path before tree repair, which ran from
  the compaction queue's count through the leaving count, the room sum and
  the compare to the tags' clock-gate enables (-117.1 ps). The room and the
  compare are now made from registers for each of the eight leaving counts,
  and the late leaving count only selects the result. ``yosys``
  ``equiv_simple`` proves the fetch tracker equal to 7865c54's (2,341 of
  2,341 equivalence cells; a planted difference fails the same script).

The run is ``make signoff SIGNOFF_ARGS=--release`` in a new clone of commit
346bf37 with an empty build folder and an empty ``HOME``, on 15 cores,
started at 10:16. The flow is release 1.2's (commit 182c797). Every figure
below comes from that run's log and reports unless it names another source
(excerpts in ``r14/release_log.txt``; picture ``images/r14_routed.png``,
cells coloured by unit).

Sign-off
--------

The clone's bench and model were still release 1.2's, so the first
sign-off failed the function checks as well as the two that compare the
build with committed files:

* ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``faults``: the old
  model flags every line that the new RTL takes by its kept branches, for
  example "site request ... while the line ... dropped at edge ..., waits
  for its refetch".
* ``power``, ``ir`` and ``goals``, which take the workload run's activity
  and figures from the bench.
* ``rebuilt``: the committed views were release 1.2's.
* ``record``: the bench figures were not measured, and the synthesized
  cells (61,627) lay more than 2% from release 1.2's 63,000.

The other 21 checks passed with the release bars, ``slack`` (36 of 36),
``clocks`` and ``lvs`` among them. Then, on the same build:

1. The clone was fast-forwarded to ebf34b2, which adds the bench, model,
   fault patches and specification of the change and no input of a layout
   stage. ``signoff run signoff/bpe.toml --record`` wrote the figures into
   ``runs/signoff.csv`` and passed every check but ``rebuilt`` (29 passed),
   and ``make views`` copied the built views into ``handoff/``. Both were
   committed as 5abd6ac.
2. The clone was fast-forwarded to 5abd6ac and ``make signoff-checks
   SIGNOFF_ARGS=--release`` was run on the build as it stood. It wrote the
   hand-off views again from the final database, ran sign-off and the
   project's scripts. Sign-off ended in SIGNOFF PASS with the release bars:
   31 passed, among them ``rebuilt`` (6 of 6) and ``record`` (22 of 22);
   not applicable: frozen (nothing is frozen), antenna (no rules in the
   kit) and levels (no hardened block inside).

So the ``rebuilt`` check compared the committed views with views written
again from the same routed database, not with a second layout from a new
clone.

=========================  ====================================================
Item                       Figure
=========================  ====================================================
Setup, ``func``            +12.386 ps SS, +220.2 ps TT, +291.6 ps FF
Setup, ``shift``           +2032.8 ps SS
Hold, both modes           +1.408 ps FF, +5.821 ps TT, +11.017 ps SS
Clock trees                ``clk_core`` port skew 18.8 ps (SS, limit 58.8),
                           mean arrival 283.2 ps (SS); clock slew 35.4 ps
                           (TT, limit 60)
Die                        133.920 x 174.150 um (23,322 um2, limit 23,323)
Registers                  12,816: 15 chains of 849 or 850 on ``clk_core`` and
                           69 on ``clk_cfg``
Cells                      61,627 synthesized, 69,266 placed, 10,388.3 um2
Power                      74.5 mW on the bench workload at TT
Static IR drop             VDD 2.13% (14.9 mV), VSS 1.74% (12.2 mV)
Routing                    0 router markers, 0 sign-off routing violations,
                           drc clean on sign-off's draw of windows
=========================  ====================================================

The worst setup path at SS runs from the response tag register to the
predecode register (``u_ctrl.response_tag[0]_reg`` to
``g_line_predecode.u_predecode.decoded_entry[220]_reg/D``). The worst hold
path at every corner is the ``l2_req_credit`` input to
``u_ctrl.credit_pulse_reg``. The FF view session, which times the block
without input drivers as the Liberty view is written, gives -6.0 ps on it
(release 1.2: +1.5 ps), against +1.4 ps with the SDC's input drivers.

Flow
----

Stage times on 15 cores (detailed route on 14 threads)::

   synth          104 s   61,627 cells, 12,816 flops
   floorplan       60 s   die 133.920 x 174.150 um
   global_place   372 s
   place           71 s   setup +17.8 ps after repair
   cts            294 s   setup -18.0 ps before repair, +2.9 ps after; hold +9.9 ps
   grt            605 s   setup +9.9 ps, hold +12.8 ps, no overflow
   route         7680 s   markers by pass 14,281 / 2,301 / 1,661 / 64 / 10 / 0, peak 29.2 GB
   finish         231 s   setup +12.4 ps, hold +0.7 ps in the flow's view
   eco            356 s   0 Vt swaps: nothing below zero

The change of 346bf37 worked as intended: before tree repair the worst
setup slack is -18.0 ps, as on release 1.2 (-18.0 ps in r13), against
-117.1 ps for the trial of 7865c54's RTL. At global route the block has
setup +9.9 ps and hold +12.8 ps (r13: +9.7 and +12.4). Detailed routing
raised setup to +12.4 ps and took the worst hold slack from +12.8 ps to
+0.7 ps in the flow's view (sign-off: +1.4 ps, at the ``l2_req_credit``
input). The timing ECO after routing swaps threshold voltages for setup
only, so that input keeps the thin margin.

Project scripts
---------------

Both passes of ``make signoff-checks`` ran every step on the final database
and its chain table (``build/flow/results/asap7/bpe/eco/scan_chains.txt``),
with the same results (the lines are in ``r14/release_log.txt``):

* the view comparison: all 72 paths within 1.0 ps of sign-off;
* the four-state reset run: pass;
* scan shift: 16 chains, 849 or 850 flops on ``clk_core`` and 69 on
  ``clk_cfg``, every chain shifts at its recorded length;
* the project checks: pass (53.82% utilization outside the keep-out with
  the placed cells, pins 132 east, 131 north, 145 south and 566 west,
  macro orientations, 16 chains, signals on M2 to M7); the withdrawn macro
  is absent from 257 files;
* the bad inputs: every one caught (``make check-cases``);
* the Vt mix: 6.9% SLVT (4,769 of 69,266 cells), at most 32%;
* the record unpacker proof: pass.

``make measure-clocks`` was run afterwards on the second pass's views; its
tables are in ``doc/integration.rst``.

Bench
-----

The bench and model of ebf34b2 (``doc/verification.rst``) run in the
second pass: all 12 runs pass, and the line-rate cases, the R26 burst
among them, each give 1000 lines per 1000 cycles without record responses.
Coverage is 99.6% of lines and branches, the mutants check
catches 30 of 30 and 19 of 20 in control logic (the survivor is the
``offer_last`` mutant of the record unpacker proof), and the ``faults``
check catches all nine planted faults. The new ``btb_stress`` case of wide
and narrow masks in turn catches the mutant that reads the waiting
refetch's mask count from the other tag of its pair, which had survived the
bench without that case.

Open
----

* The hold margin at FF is +1.4 ps with the SDC's drivers and -6.0 ps in
  the Liberty view's own session without drivers, at the ``l2_req_credit``
  input. No timing at the top was run.
* No second layout of release 1.3 was run.
* The model bounds the compaction queue from the ports, and most lines of
  the burst case are open for it, so that case is judged by its rate.
