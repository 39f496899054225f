Run 07: release 1.0 from a clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a new clone of commit
748f502 with an empty build folder, started at 02:30 UTC at the start of a
session and ended with exit status 0 at 05:56 (12,353 s). It rebuilt every
stage from the technology copy to the hand-off views, ran ``signoff run
signoff/bpe.toml --release``, the hand-off check and the project's own
scripts. The verdict is ``SIGNOFF PASS``.

Against run r06 the commit brings three changes. The 8-slot predecode
configuration left the RTL (review row R17), with a synthesized netlist that
is byte-identical to the frozen one. The hand-off views were reworked as told
below. The withdrawn-macro screen also reads the ECO stage's results and the
hand-off folder.

Stages
------

Times from ``make``'s own lines, 8 threads (detailed route 12)::

   synth          104 s   60,605 cells (r06: 94 s)
   floorplan       74 s
   global_place   327 s
   place           75 s
   cts            325 s
   grt            462 s
   route         8178 s   markers by pass 22,064 / 2,722 / 1,772 / 64 / 4 / 3 / 3 / 0, peak 27.5 GB
   finish         246 s
   eco            365 s   Vt-swap stage, no swap
   handoff        512 s   three timing views, two design sessions
   signoff run    730 s   --release
   handoff-check  216 s
   own scripts    530 s

The run repeats r06 exactly. The synthesized netlist is byte-identical, the
router's markers match pass for pass, and the routed database's digest in
``5_2_route.log`` (``6fb39e4e7733fcdb15ff``) is r06's. The stage times are
up to 8% longer than r06's because measurement sessions shared the machine
(pinned to the three cores that the flow leaves free). Every committed view
under ``handoff/`` is byte-equal to the one this run built, and sign-off's
``rebuilt`` check passes (7 of 7).

Sign-off
--------

The run's last lines (``--release``)::

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       22 of 22 items passed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS bpe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``lock`` check found no locked limits beside the clone, so it compared
nothing. ``signoff run signoff/bpe.toml --only lock`` in the main working
copy, whose ``signoff/`` folder is identical to the clone's, passes (2 of 2).
``record`` compares the figures with ``runs/signoff.csv`` (r06) and all 22
are within its 2%, so the file is unchanged. The figures are r06's: setup
+6.3 ps (``func``, SS), hold +5.5 ps (FF), +14.5 ps (TT), +18.3 ps (SS),
shift setup +2018 ps, port skew 27.7 ps, clock slew 35.5 ps, power 76.7 mW,
VDD drop 2.144%, VSS 1.799%, cell area 10,152 um2, wire 457,280 um.

The project's own scripts, in the order of ``make signoff-checks``::

   abstract check: all passed                     (974 pins, keep-out open on M1 to M4)
   view comparison: all 72 paths within 1.0 ps of sign-off
   RESET-X PASS: no control output unknown in 198 cycles after reset
   SCAN-SHIFT PASS: every chain shifts at its recorded length   (15 x 842, 67)
   project checks: all passed
   withdrawn macro: absent from 257 files
   check cases: every bad input was caught        (16 of 16)
   vt_mix: 67089 cells, LVT 22958, SLVT 5341 (8.0%), RVT 38790
   OFFER-LAST PASS

Hand-off views
--------------

In r05 and r06 the view sessions printed a kinder slack than sign-off (r05:
+16.3 ps at SS against +8.9 ps). They write the Liberty view without input
drivers, which is right for the view, and that was the whole difference.
The sessions now read the constraints a second time with the drivers after
writing the view, and report the worst path of each kind as sign-off times
it. In r07 all 60 of those paths (internal, and the inputs and outputs of
decode, L2, BTB and AXI, for setup and hold at three corners) equal
sign-off's to 1 fs. An excerpt, in ps (``runs/r07/handoff_comparison.txt``
has them all)::

   corner path        check  view      sign-off  path
   SS     internal    setup     6.268     6.268  decoded_keep[1]_reg to packed_entry[65]_reg
   SS     l2_in       setup   262.936   262.936  l2_rsp_data[65] to line_data[65]_reg
   SS     btb_in      setup    68.732    68.732  btb_ready to btb_entry1[47]_reg
   SS     btb_out     setup   426.038   426.038  btb_entry1[12]_reg to btb_entry1[12]
   SS     axi_in      setup  1213.481  1213.481  axi_arvalid to read_word[8]_reg
   SS     decode_in   hold     34.761    34.761  dec_hint0[42] to wait_key0[36]_reg
   FF     internal    hold      5.783     5.783  write_pointer[5]_reg to the hint queue's waddr_in[5]
   FF     worst       hold      5.494     5.494  scan_in[8] to g_entry[34].stored[6]_reg/SI
   FF     l2_in       hold     10.119    10.119  l2_rsp_data[250] to line_data[250]_reg
   FF     axi_out     hold     46.451    46.451  axi_rresp[1]_reg to axi_rresp[1]

Without the drivers, as the view is written, the same sessions give +6.3 /
+15.6 ps at SS and hold +0.9 ps at FF, at an input.

A new session of its own (``flow/scripts/handoff_check.tcl``) reads the
hand-off netlist, the SDC of each mode and the SPEF of each corner with the
kit's views alone. Its worst setup and hold against sign-off's, in ps:

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, session   Setup, sign-off   Hold, session   Hold, sign-off
=====  ======  ===============  ================  ==============  ===============
func   SS      6.268            6.268             18.244          18.256
func   TT      202.238          202.237           14.509          14.509
func   FF      268.186          269.044           5.783           5.494
shift  SS      2018.364         2018.364          18.244          18.256
shift  TT      2164.261         2164.261          14.509          14.509
shift  FF      2245.584         2245.584          5.783           5.494
=====  ======  ===============  ================  ==============  ===============

The differences come from the port budgets' reference register. Each SDC
names one register per clock, the one nearest the mean arrival at every
corner, while sign-off picks one for each corner. At FF that moves the
``btb_ready`` input by 0.86 ps for setup, and ``scan_in[8]`` by at least
0.29 ps for hold, so that the session's worst hold is an internal path
(5.783 ps, equal in both).

Two faults of the earlier views were found on the way, both on r06's
database before this run:

* The abstract obstructed M1 to M4 over the whole die, keep-out included,
  though the chip must place and wire the process monitor and the thermal
  diode there. It now leaves M1 to M4 and the implant layers open from
  (107.136, 139.320) to the north-east corner and obstructs M5 to M9 over
  the whole block. ``flow/scripts/check_lef.py`` checks that and each pin's
  edge and layer. Its bad input (M2 over the whole die) is caught.
* The shift SDC referred the port budgets to ``u_dup_filter.replace_bits[51]_reg``,
  chosen in a session where OpenSTA passed no clock through the 153 clock
  gates, because the kit's ICG arc carries the condition ``(ENA) + (!ENA *
  SE)`` and shift mode holds SE at 1. The fresh session then read the
  ``l2_req_credit`` hold as 25.513 ps at SS against sign-off's 18.256 ps,
  and shift setup 4.6 ps kinder. Sign-off reads the ICG arcs without the
  condition, so the hand-off sessions now do too (copies in
  ``build/handoff/liberty``, 10 conditions removed in each of the nine SEQ
  files, equal to sign-off's copies apart from blank lines). The shift SDC
  now names the functional SDC's reference registers, and shift mode
  agrees as shown above.

Not run
-------

* The Liberty views were not timed inside a top. Their input constraints
  are single values at an ideal input edge (``doc/integration.rst``).
* No timing at the top, and no ECO that adds cells (the open item of r06).
* The measured clock and scan-enable figures of the integration notes come
  from r06's database (``make measure-clocks``), which this run reproduced
  bit for bit. They were not measured again on r07.
