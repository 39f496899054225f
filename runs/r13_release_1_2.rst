Run 13: release 1.2 laid out and signed off
============================================

Release 1.2 is the block laid out again from RTL that holds ``CTRL.FILTER_OFF``
and the site fetch change (run r12 has both). Run r12's layout of that RTL
failed sign-off on the die area, on clock slew at two far pins and on the
recorded figures. This run lays it out with the two flow fixes made since
(the frozen die width, and far clock pins moved to a nearer leaf) and one
more: the hold repair after global route aims 15 ps above zero instead of
10, because r12's routed wires took 6.8 ps of fast-corner hold slack.

The run is ``make signoff SIGNOFF_ARGS=--release`` in a new clone of commit
182c797 with an empty build folder and an empty ``HOME``, on 15 cores,
started at 04:48. Every figure below comes from that run's log and reports
unless it names another source (excerpts in ``r13/release_log.txt``; picture
``images/r13_routed.png``, cells coloured by unit).

Sign-off
--------

The first sign-off of the run ended in SIGNOFF FAIL on two checks that
compare the build with committed files, as expected for a new layout:

* ``rebuilt``: the committed views in ``handoff/`` were release 1.1's.
* ``record``: cell area 10,414 um2 (recorded 10,152), power 74.7 mW (76.7)
  and synthesized cells 63,000 (60,598) lay more than 2% from
  ``runs/signoff.csv``, which held release 1.0's figures.

The other 29 checks passed with the release bars. Then, on the same build:

1. ``signoff run signoff/bpe.toml --record`` wrote the run's figures into
   ``runs/signoff.csv``, and ``make views`` copied the built LEF, Liberty
   and SDC views into ``handoff/``. Both were committed as 2b04308, which
   changes no input of a layout stage.
2. The clone was fast-forwarded to 2b04308 and ``make signoff-checks
   SIGNOFF_ARGS=--release`` was run on the build as it stood. It wrote the
   hand-off views again from the final database, ran sign-off and the
   project's scripts. Sign-off ended in SIGNOFF PASS with the release bars:
   31 passed, among them ``rebuilt`` (6 of 6) and ``record`` (22 of 22);
   not applicable: frozen (nothing is frozen), antenna (no rules in the
   kit) and levels (no hardened block inside).

So the ``rebuilt`` check compared the committed views with views written
again from the same routed database, not with a second layout from a new
clone. Runs r07, r09 and r10 rebuilt release 1.0's routed database bit for
bit at a fixed thread count, but no second layout of release 1.2 was run.

=========================  ====================================================
Item                       Figure
=========================  ====================================================
Setup, ``func``            +5.630 ps SS, +227.7 ps TT, +302.7 ps FF
Setup, ``shift``           +2003.1 ps SS
Hold, both modes           +8.476 ps FF, +13.863 ps TT, +20.237 ps SS
Clock trees                ``clk_core`` port skew 24.4 ps (SS, limit 58.8),
                           mean arrival 290.7 ps (SS); clock slew 33.3 ps
                           (TT, limit 60)
Die                        133.920 x 174.150 um (23,322 um2, limit 23,323)
Registers                  12,811: 15 chains of 849 or 850 on ``clk_core`` and
                           69 on ``clk_cfg``
Cells                      63,000 synthesized, 70,209 placed, 10,414.5 um2
Power                      74.7 mW on the bench workload at TT
Static IR drop             VDD 2.10% (14.7 mV), VSS 1.74% (12.2 mV)
Routing                    0 router markers, 0 sign-off routing violations,
                           drc clean on sign-off's draw of windows
=========================  ====================================================

The worst setup path at SS runs from the predecode register's keep bits to
the compactor's packed entries (``decoded_keep[0]_reg`` to
``u_compact.packed_entry[255]_reg/D``). The worst hold path at FF is a
counter read (``u_cfg.g_counter[0].value[14]_reg`` to
``u_cfg.axi_rdata[14]_reg/D``).

Flow
----

Stage times on 15 cores (detailed route on 14 threads)::

   synth          116 s   63,000 cells
   floorplan       63 s   die 133.920 x 174.150 um, 53.96% outside the keep-out
   global_place   424 s
   place           79 s   setup +37.2 ps after repair
   cts            375 s   setup +0.2 ps, hold +9.7 ps; clk_core late skew 52.3 ps
   grt            806 s   setup +9.7 ps, hold +12.4 ps; 234 hold buffers
   route         8132 s   markers by pass 22,251 / 2,898 / 1,886 / 110 / 7 / 0, peak 29.9 GB
   finish         201 s   setup -16.9 ps, hold +5.6 ps in the flow's view
   eco            362 s   14 Vt swaps: setup +5.6 ps, hold +5.6 ps in the flow's view

The hold repair after global route, at 15 ps, inserted 234 buffers (r12,
at 10 ps: 352), and the worst fast-corner hold slack at sign-off is
+8.5 ps (r12: +0.146 ps). Detailed routing took 26.6 ps of setup slack
from the global route's estimate, and the timing ECO's Vt swaps made it
good without touching a wire. No register clock pin reached the slew
limit (33.3 ps at most, against r12's 125.9 ps).

Project scripts
---------------

Both passes of ``make signoff-checks`` ran every step on the final database
and its chain table, with the same results (the second pass's lines are in
``r13/release_log.txt``):

* the view comparison: all 72 paths within 1.0 ps of sign-off;
* the four-state reset run: pass;
* scan shift: 16 chains, 849 or 850 flops on ``clk_core`` and 69 on
  ``clk_cfg``, every chain shifts at its recorded length;
* the project checks: pass (54.06% utilization outside the keep-out with
  the placed cells, pins 132 east, 131 north, 145 south and 566 west,
  macro orientations, 16 chains, signals on M2 to M7); the withdrawn macro
  is absent from 257 files;
* the bad inputs: every one caught (``make check-cases``);
* the Vt mix: 7.0% SLVT (4,936 of 70,209 cells), at most 32%;
* the record unpacker proof: pass.

``make measure-clocks`` was run afterwards on a copy of the second pass's
views; its tables are in ``doc/integration.rst``, and its mean arrivals
equal sign-off's at every corner to 0.1 ps.

Trial of the R26 fix
--------------------

The fix of design review R26 on the branch ``r26-kept-admission`` (commit
3860842, not in this release) was run in a build of its own to global
route, with the flow of 182c797 on 8 threads:

==========================  =====================  =====================
Figure                      Release 1.2 (r13)      Branch 3860842
==========================  =====================  =====================
Synthesized cells           63,000                 61,865
Flops                       12,811                 12,816
Setup after placement       +37.2 ps               +11.0 ps
Setup before tree repair    -18.0 ps               -117.1 ps
Setup after tree repair     +0.2 ps                +1.9 ps
Hold at the tree, fast      +9.7 ps                +9.6 ps
Setup at global route       +9.7 ps                +4.4 ps
Hold at global route, fast  +12.4 ps               +8.7 ps
Global route overflow       0                      0
==========================  =====================  =====================

Before repair, the branch's worst setup endpoint at the tree stage is the
enable of a fetch tracker tag's clock gate
(``u_ctrl.u_fetch_track.g_tag[5].u_tag_gate.u_icg/ENA``), because the
take decision now reaches the request enable and through it every tag's
clock gate. Repair closed it. At global route the branch has 5.3 ps less
setup slack than the release, whose detailed route then took 26.6 ps that
the timing ECO made good, and its hold repair stopped short of the 15 ps
margin (RSZ-0064). The branch was not routed.

Open
----

* Design review R26: repeated bursts of lines of many kept branches with
  wide masks lower the line rate; its fix is not in this release.
* The setup margin at SS is +5.6 ps, and no timing at the top was run.
