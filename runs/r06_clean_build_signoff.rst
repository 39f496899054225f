Run 06: clean build, ECO with new cells, whole sign-off
=======================================================

The whole flow ran from an empty build folder with ``make`` (flow files of
commit 6bf703e, RTL of 9dff396, the freeze). Against run r05 it brings
three changes. The RVT XOR, XNOR and half-adder masters are kept out of
synthesis and every repair, detailed routing runs on 12 pinned threads
(CPUs 0 to 11) instead of 14, and the static drop is judged against the
whole 3% per rail. An ECO stage that adds cells was tried on this run's
routed block and failed, as told below, so the ECO stage is r05's Vt-swap
stage, which found nothing to swap.

Stages
------

Times from ``make``'s own lines (8 threads unless said). The build folder
held r05's results, and every stage from synthesis on ran again because its
inputs changed. The platform copy was kept, since its inputs had not::

   synth          94 s    60,605 cells (r05: 60,586)
   floorplan      63 s
   global_place  295 s
   place          66 s
   cts           290 s   4,288 hold buffers (r05: 4,451)
   grt           404 s   0 overflow; repair: 3 slew nets, 98 cells resized, 451 hold buffers
   route        7557 s   12 threads, peak 27.9 GB
   finish        204 s
   eco           299 s   Vt-swap stage, no swap

Global route (``5_1_grt.log``): worst setup slack +12.7 ps and hold
+9.9 ps after its repair (r05: +2.7 and +8.0). Usage M2 48%, M3 57%, M4
29%, M5 28%, no overflow.

Router markers at the end of each pass (``5_2_route.log``), 457,277 um of
wire and 715,975 vias::

   pass 0   22,064   23 min
   pass 1    2,722   37 min
   pass 2    1,772   27 min
   pass 3       64   17 min
   pass 4 to 7   4, 3, 3, 0

The flow's final report on the routed database (``6_report.log``): setup
+6.3 ps, hold +5.8 ps at the fast corner (clk_core; clk_cfg +7.6 ps).

Liberty arcs that differ by corner
----------------------------------

Every flow session loads the slow and fast Liberty files together. Linking
the corners printed 28 warnings in each session of r05 (``4_1_cts.log`` and
every later log), 14 for each loading, all of this kind::

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x2_ASAP7_75t_R.

They name seven masters of ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``
and two pins each: XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1 and XNOR2x2
(A and B to Y), and HAxp5 (A and B to SN). A comparison of every timing
group of every cell in the slow, typical and fast files of all three Vt
flavours finds no other difference. In the slow and typical files these
pins have only state-dependent arcs (for example A to Y positive-unate when
``!B`` and negative-unate when ``B``). The fast file has the same
state-dependent arcs and, in addition, a default non-unate arc with no
condition. Nothing is missing at the slow or typical corner, but the
arc sets differ by corner. With both corners linked, the flow drops the
fast default arc, so its fast-corner hold repair timed these cells on the
state-dependent arcs alone, while sign-off, which loads one corner's files
in each session, times the fast corner with the default arc too.

Sign-off's own timing logs of r05 (``timing/MODE/CORNER/sta.log`` for
func and shift at SS, TT and FF) hold no warning line: each session reads
only its own corner's Liberty files, and the checker suppresses STA-1212
alone.

The r05 netlist used two of the seven masters: 1,898 XOR2x2_ASAP7_75t_R and
1,277 XNOR2x2_ASAP7_75t_R (``6_final.v`` of the ECO variant). The seven are
now in DONT_USE_CELLS, and ``outline.tcl`` marks DONT_USE_CELLS before the
stock floorplan step's own repair, which had not marked them. The xp5 sizes
were barred by ``*xp*`` already.

Why the r05 ECO routed every net again
--------------------------------------

In r05 an ECO that unrouted the 14 nets of four pin swaps made the detailed
router assign tracks to 311,958 vertical wires and report ``Completing 60%
with 1380350 violations`` in its first pass. Its script extracted the block
(``extract_parasitics``) and then, in the same session, repaired and routed.

The cause was shown on the flow's own small asap7 design (``gcd``, 431
routed nets, 4 threads). Extraction reorders the wire of every net in
memory (431 of 431 encodings changed, 290 in their shapes, the router's
patches dropped, the wire length unchanged). The detailed router then reads
the segment after a via that steps down on the layer above, for example::

   frPathSeg: begin (3807 5481 ) end ( 3825 5481 ) layerNum 6

for an M2 segment of net ``_018_`` (layer 6 is M3). Pins are left
unconnected, and the run ends in ``[ERROR DRT-0206] checkConnectivity
error``. Extraction followed by ``detailed_route`` with no change at all
gave 5,698 markers after the first pass; the same route without extraction
gave 4, and 0 after the fourth pass.

The guides are not the cause. The routed database keeps a guide for every
net (on r05's ``6_final.odb``, 67,243 of 67,347 signal nets), so track
assignment covers every net in any routing run, and the router's first
three passes skip every net that already has a wire (public OpenROAD
source; the counts on ``gcd`` agree). Clearing the guides of
the untouched nets made it worse: on ``gcd`` the router could not repair
markers that involved nets without guides, ran all 64 passes, left 100
markers and rewired 253 untouched nets. On r05's routed block a trial with
the guides cleared assigned tracks to 1,098 vertical and 925 horizontal
wires. It was stopped in its first pass, at 14 GB beside the main route of
this run.

An ECO stage built on that finding (commit f9618ee) extracted in a session
of its own and read that SPEF into the ECO session, which read the routed
database untouched. It repaired setup to 5 ps and hold to 8 ps above zero
with every move of ``repair_timing``, locked every unchanged cell while the
new ones were legalized, destroyed the wires of every net whose connections
changed, and routed with every guide kept.

ECO with new cells on this run's routed block
---------------------------------------------

On the r06 routed block (setup +6.3 ps, hold +5.8 ps) the repair added 7
hold buffers on the 7 endpoints under 8 ps at the fast corner, and 14 nets
(the 7 split nets and the 7 new ones) were unrouted::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO: 7 cells added, 14 nets to route again: _000001_ _001359_ _001360_ _001424_ _001426_ _002438_ _012621_ net13271 ... net13277

The router (12 threads, 29 GB) assigned tracks to every guide, as in any
routing run, and ended its first pass with 2,123 markers after 22 minutes.
Its second pass cleared 31 (2,092 left) in 21 minutes. In the public
OpenROAD source the first three passes leave every net that has a wire
alone, which fits these counts. Ten minutes into the
third pass it stopped on pins of flops that the ECO had not touched::

   [ERROR DRT-1231] Pin u_hint_cam.g_entry\[45\].key\[36\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_compact.packed_entry\[731\]_reg/SI does not have access point
   Error: eco.tcl, 120 DRT-1231

The 2,123 markers are not the ECO's. ``drt::check_drc`` on a 20 x 20 um
box (30 to 50 um in x and y) finds 27 markers both in the router's own
output ``5_2_route.odb`` and in ``6_final.odb``, where the routing session
had reported none: 18 Lef58EolKeepOut, 5 Metal Spacing, 2
Lef58SpacingEndOfLine and 2 Corner Spacing, on M2 wire ends along one
track, each naming a single net::

   violation type: Metal Spacing
           srcs: net:_000651_
           bbox = (31.3790, 39.8700) - (31.3870, 39.8880) on Layer M2

The first of these lies on a 36 nm M2 segment of that net between a VIA23
at x = 31.365 um and a VIA12 at x = 31.401 um, as ``6_final.def`` shows::

   NEW M2 ( 31365 39879 ) ( 31401 * )
   NEW M1 ( 31401 39879 ) VIA12
   NEW M2 ( 31365 39879 ) VIA23

The same box checked after reading ``6_final.def`` with the LEFs, in place
of the database, and after ``set_routing_layers -signal M2-M7``, gave the
same 27 markers, so neither the database's wire encoding nor the layer
range explains them.

So a router session that reads a routed database sees markers that the
session that routed it did not, and repairing them means rerouting
untouched nets, whose pins then lack access points. Sign-off's drc (the
kit's deck on the GDS) passes on the same database. Why the markers appear
was not found in this run. The ECO stage is therefore the Vt-swap stage of
r05 again (commit 6bf703e). On this block it found no swap to make, since
setup was already +6.3 ps against its 5 ps margin::

   ECO: 0 Vt swaps, written to .../eco/5_eco_swaps.txt
   ECO: applied 0 Vt swaps

The hold repair above was therefore not applied, and the final database is
the routed one.

Hand-off views
--------------

``make handoff`` wrote the views from the final database, one corner a
session, and ``make views`` copied them to ``handoff/``. Each view session
reads the functional constraints without port drivers (``port_drivers
0``), because the top adds its own. That is why their slacks differ from
sign-off's, which the r05 record noted without a cause. A session on r05's
final database at the slow corner gave setup +16.3 ps and hold +15.6 ps
without the drivers, and +8.9 ps and +21.3 ps, sign-off's figures, with
them. For r06 the view sessions print::

   slow      worst slack max 6.3    worst slack min 15.6
   typical   worst slack max 210.6  worst slack min 8.3
   fast      worst slack max 275.0  worst slack min 0.9

The fast view's hold of +0.9 ps comes with ideal input slews, so the top
must time hold at the block's inputs with its own drivers.

Whole sign-off run
------------------

``signoff run signoff/bpe.toml --record`` on the final database (signoff
1.6d, configuration and lock of commit 6bf703e, hand-off views of commit
8aa5ff3, ``signoff/pending`` empty)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its lines for the main figures::

   setup/func/SS   0.006268 ns, g_line_predecode.u_predecode.decoded_keep[1]_reg/QN to u_compact.packed_entry[65]_reg/D
   hold/func/FF    0.005494 ns, scan_in[8] to u_compact.g_entry[34].stored[6]_reg/SI
   hold/func/TT    0.014509 ns, u_hint_cam.entry_valid[26]_reg/QN to u_dup_filter.decide_key[40]_reg/SI
   hold/func/SS    0.018256 ns, l2_req_credit to u_ctrl.credit_pulse_reg/D
   setup/shift/SS  2.0184 ns, rst_cfg_n to u_cfg.ctrl_fetch_enable_reg/D
   drop/VDD        2.1436 % (at most 3), 15 mV at u_dup_filter.u_filter_bank1.u_macro (102.946, 153.024)
   drop/VSS        1.7994 % (at most 3), 12.6 mV at u_queue.u_hint_queue.u_macro (74.164, 152.64)
   port_skew/func/SS/clk_core  0.027666 ns (at most 0.0588)
   slew/func/TT    35.46 ps (at most 60), u_ctrl.u_fetch_track.l2_req_kind_reg/CLK
   total           76.73 mW on the run test=workload, mode func, corner TT
   die_area_um2    23322 (at most 23323)
   rules           0 violations

The routing check finds no rule violation, so the markers that a fresh
router session sees (above) are not violations of the rules as sign-off
reads them. The worst setup and hold paths of each mode and corner are in
``r06/worst_paths.txt``. The routed layout is ``images/r06_routed.png`` and
the cells coloured by unit ``images/r06_units.png``.

The project's own scripts
-------------------------

Run on the final database after the sign-off run, each with its own
last line::

   tests/scan_shift/run_scan_shift.sh    SCAN-SHIFT PASS: every chain shifts at its recorded length
   tests/reset_x/run_reset_x.sh          RESET-X PASS: no control output unknown in 198 cycles after reset
   make checks                           project checks: all passed; withdrawn macro: absent from 225 files
   make check-cases                      check cases: every bad input was caught (14 of 14)
   check_vt_mix.py eco/6_final.v         vt_mix: 67089 cells, LVT 22958, SLVT 5341 (8.0%), RVT 38790
   run_offer_last.sh                     OFFER-LAST PASS

Figures against r05
-------------------

==========================  ==============  ==============  ==========================================
Figure                      r05             r06             Why it moved
==========================  ==============  ==============  ==========================================
Setup, func SS              +8.9 ps         +6.3 ps         r05's +8.9 came from two Vt swaps on a
                            (-5.8 routed)                   routed -5.8. r06 routed at +6.3 after
                                                            +12.7 at global route (r05 +2.7), so the
                                                            ECO made no swap
Hold, FF                    +3.5 ps         +5.5 ps         new netlist and placement; the worst
                                                            path now starts at a scan input
Hold, TT and SS             +12.2, +21.3    +14.5, +18.3    as above
Shift setup, SS             +2026 ps        +2018 ps        reset input paths of an unchanged design
VDD and VSS drop            2.141, 1.796%   2.144, 1.799%   same grid and bumps; power 76.56 to
                                                            76.73 mW
Port skew, clk_core SS      26.4 ps         27.7 ps         new tree on a new placement
Hold buffers at the tree    4,451           4,288           new placement
Cell area (sign-off)        10,158 um2      10,152 um2      RVT XOR and XNOR replaced by other
                                                            flavours
Wire length                 457,505 um      457,280 um      new routing
Detailed route              7,454 s on 14   7,557 s on 12   two threads fewer
                            threads         threads
==========================  ==============  ==============  ==========================================

What was not run or not settled
-------------------------------

* The ECO with new cells did not complete on this block, so no hold repair
  with buffers was applied. Why a fresh router session sees about 2,100
  markers on a database that its routing session left clean was not found.
* No timing at the top was run with the hand-off views.
