Run 09: release 1.0 rebuilt, and the functional ECO on its database
===================================================================

This run finishes the rebuild of release 1.0 that run r08 began on this
build machine, and runs the ``CTRL.FILTER_OFF`` ECO (``doc/eco.rst``) on the
rebuilt final database. It started from r08's global route results (same
commit of the frozen flow, 58f6ccb's stage inputs, unchanged content hashes)
with ``make eco`` at 18:19 UTC, at commit 6f153df and then 8cf0fbe, whose
only flow change is in the ECO patch script.

Release 1.0 rebuild
-------------------

Detailed route, 12 threads on cores 0 to 11, nothing else running beside it
apart from small timing sessions on cores 12 to 14::

   markers by pass   22,064 / 2,722 / 1,772 / 64 / 4 / 3 / 3 / 0   (r07: the same)
   route             22,385 s (6 h 12 min; r07: 8,178 s), peak 28.5 GB
   routed digest     6fb39e4e7733fcdb15ff                           (r07: the same)
   finish              432 s (r07: 246 s)

The routed database repeats r07's bit for bit. The route took 2.7 times r07's
time on a build machine of the same kind: the load average stayed at 12 with
only the router running, so the machine itself was slower.

The patch: hold buffer at the new write data flop
-------------------------------------------------

Before the ECO ran on the released database, a timing session on r08's
trial database (the clock tree database with fill cells, placement
parasitics) timed every path through the 16 new cells. Setup had at least
+223 ps at SS. Hold at FF missed at one pin::

   axi_wvalid -> input515 (BUFx2) -> u_cfg.eco_write_data_and (AND3)
     -> u_cfg.eco_write_data_mux (AO21) -> u_cfg.write_filter_off_reg/D   -3.52 ps
   axi_wvalid -> ... -> _100882_ (AO21) -> hold9974 (BUFx2) -> u_cfg.write_bit_reg/D   +14.17 ps

Bit 0's flop has a hold buffer of the released repair between its
next-state AO21 and its D pin, which the patch had not copied. The patch now
repeats the buffers in front of each twin's D pin (one for ``write_bit_reg``,
none for ``ctrl_fetch_enable_reg``), and the same session then read +9.4 ps
at FF and +36.4 ps at SS on that path: 17 cells, 25 fill cells replaced and
40 nets on the trial database. These are placement estimates; sign-off's
extracted timing decides.

The ECO on the released database
--------------------------------

Not finished when this record was written: see the last section.

State at the end of this record
-------------------------------

- Release 1.0 rebuilt: detailed route and finish done, routed digest equal
  to r07's; the Vt-swap stage (``make eco``) was running.
- ``make eco-synth`` on the patched copy: 184 s, 12,699 flops.
- Not yet run at this point: ``make eco-patch eco-route eco-finish`` on the
  released database, ``signoff run signoff/bpe_eco.toml --record``, release
  1.1's views, the project's scripts on the ECO database, and the release
  run from a clean clone.

Addendum: the first ECO route on the released database
------------------------------------------------------

``make eco-patch`` on the rebuilt release database (36 s): 17 cells added,
24 fill cells removed, 40 nets. ``make eco-route``: the scratch session made
67,141 routed nets special (1,395,588 shapes, 15 s) and routed the 40 nets.
Markers by pass, 8 threads::

   68 10 23 18 4 3 3 3 3 3 3 3 13 3 3 3 3 3 3 5 4 4 4 4 4 3 8 4 4 4 4 4 3 3 9 4 4 4 4 3 3 3 7 3 3 3 3 6 5 5 3 3 3

It did not converge: from the fifth pass on it stayed at 3 to 13 markers,
all ``Short`` on M2 (the last: 3), against the special wiring of untouched
nets. The run was still in its stubborn-tile passes when the session ended,
so the shorts' nets and places are not yet read, and the stage would have
failed on the router's final report as it should. Next: read the shorts'
locations and nets, and judge the three routes of doc/eco.rst against them.
