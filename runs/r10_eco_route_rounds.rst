Run 10: release 1.0 rebuilt again, and the ECO route in rounds
===============================================================

This run began on a new build machine of the same kind, with an empty build
folder, at commit d8216f0 (``make eco`` and ``make eco-synth``), and ran the
``CTRL.FILTER_OFF`` ECO (``doc/eco.rst``) on the rebuilt final database at
commits a62de73 and 6f057b0, which change only the ECO's route stage and the
name of one net of the patch, and at c96d330 (the route's blockages). Every figure below comes from this run's logs
and sign-off reports; nothing here was run on release 1.1's final
database, because the run did not reach one.

Release 1.0 rebuild
-------------------

``make eco`` from nothing, 8 threads (detailed route 12 threads on cores 0
to 11), times from make's own lines::

   synth          108 s
   floorplan       68 s
   global_place   343 s
   place           99 s
   cts            353 s
   grt            555 s
   route         9951 s   markers by pass 22,064 / 2,722 / 1,772 / 64 / 4 / 3 / 3 / 0, peak 27,967 MB
   finish         316 s
   eco            457 s   Vt-swap stage
   eco synth      109 s   patched copy, cores 12 to 14

The routed database's digest is ``6fb39e4e7733fcdb15ff``, r07's and r09's.
The detailed route took 9,951 s here, against 8,178 s (r07), 12,466 s (the
rebuild of 58f6ccb) and 22,385 s (r09) on machines of the same kind.

The patch
---------

``make eco-patch``: 25 to 27 s, 17 cells added, 24 fill cells removed, 40
nets whose connections changed, as in r09.

Attempt 1: rounds that release the held nets the router names (a62de73)
-----------------------------------------------------------------------

The scratch session of r09 holds every untouched net as special wiring,
which the router can neither move nor rip up, and kept three M2 shorts for
53 passes. The route now runs in rounds: a round whose router ends with
markers after 20 passes names the held nets in them, and the next round
routes those again with the changed nets. The router's lines::

   round 1   40 changed nets, 16 passes, 355 s
             markers by pass 68 10 23 18 4 3 3 3 3 3 3 3 13 3 3 3
             Short net8371 / u_cfg.eco_read_filter_off   (104.251, 7.974) M2
             Short _001225_ / _038235_                   (104.354, 8.010) M2
             Short _001189_ / u_cfg.eco_write_data_1     (86.719, 4.356) M2
   round 2   40 changed and 3 released nets, 5 passes, 155 s
             markers by pass 68 4 15 14 0
   splice    43 nets, 502.7 um of wire; 4 fill cells placed
   stage     683 s; finish 296 s

The three shorts lay at two new cells' pins (``u_cfg.eco_read_mux`` and
``u_cfg.eco_write_data_buffer_1``), under untouched wires. Sign-off of this
database (``signoff run signoff/bpe_eco.toml``) ended::

   SIGNOFF FAIL bpe_eco (not signed off): 18 passed; failed: gatesim, equiv,
   rtl, structure, crossings, frozen, routing, power, ir, lvs, parasitics,
   rebuilt, goals; not applicable: antenna, levels, record

Its causes, as its reports give them:

- Eight checks stopped in the netlist reader: the patch named the new hold
  buffer ``u_cfg.write_filter_off_reg_hold_0`` and its output net the same,
  and the written netlist declares both. The parasitics check failed on the
  same net. The patch now names the net ``..._hold_0_y``.
- lvs: a short of ``net7401`` to ``net8353``. ``net7401`` is an untouched
  net whose M2 wire (91.908 to 92.178 um at y 5.976 to 5.994) crosses the
  M2 scan enable pin of the new flop ``u_cfg.ctrl_filter_off_reg``
  (SDFHx1, whose SE pin and obstructions lie on M2), placed on fill sites
  under it. In the scratch session both are fixed shapes, which the router
  does not check against each other.
- routing: that short and its end-of-line keep-out markers on M2, and six
  corner spacing markers on M2 and M3 between new and untouched wires.
- rebuilt: no release 1.1 views had been built; goals: the frozen figures
  were not measured, since frozen stopped in the netlist reader.

Timing of this database, from the same sign-off run (both modes)::

   setup   SS +6.268 ps, TT +202.2 ps, FF +269.0 ps   (func); shift SS +1992 ps
   hold    FF +5.451 ps, TT +14.509 ps, SS +18.293 ps (func and shift)

Release 1.0 (r07): setup SS +6.268 ps; hold FF +5.494, TT +14.5, SS +18.3
ps; shift setup +2018 ps.

Attempt 2: held nets over new cells released, spliced wires checked (6f057b0)
------------------------------------------------------------------------------

Each round now first releases the held nets whose wires lie on or within one
spacing of a new cell's pin or obstruction shapes, and a clean round splices
its wires into the patched database and runs the router's checker in boxes
1 um around the routed nets, where every net is an ordinary one again::

   round 1   40 changed nets and net7401 (over the new flop), 16 passes, 412 s
             markers by pass 84 11 23 18 4 3 3 3 3 3 3 3 13 5 4 4
             4 shorts at the same two cells; releases _001189_, _012708_,
             _001225_ and the clock leaf net
             clknet_2_0__leaf_u_cfg.g_counter[2].counter_clock
   round 2   45 nets, 5 passes, 188 s
             markers by pass 88 10 15 14 0
   splice    45 nets, 568.7 um of wire

The stage's check session then stopped on a variable that the stage did not
set (``ECO_CHECK_ODB``; fixed to read ``ECO_ROUTED_ODB``). Run by hand on
the spliced database with the same script, the checker read one box (81.3
to 111.2 um by -0.9 to 133.5 um, since the ``filter_off`` net reaches the
filter) and 152 markers:

- 10 between a routed and an untouched net, all corner spacing, on M2 and
  M3, at ``u_cfg.write_filter_off_qn``, ``net7401``, ``net7078``,
  ``_053556_``, ``_000027_`` and ``_001225_`` against untouched neighbours.
- 142 among untouched nets alone (end-of-line keep-out 101, metal spacing
  25, corner spacing 8, end-of-line spacing 5, minimum width 3), which the
  fresh checker also finds on release 1.0's wires (run r06's finding).

So the scratch router keeps shorts and spacing clear of held wires, but does
not check corner spacing against them: every routed net that passes an
untouched wire can leave such a marker, and releasing the neighbour moves the
same risk to its own new wire.

Attempt 3: the stage as committed in 6f057b0, with up to 20 released nets
-------------------------------------------------------------------------

``make eco-route`` with the check session fixed and, for this trial only,
``ECO_MAX_RELEASED=20`` in place of 10, to see whether the rounds converge::

   round 1   40 changed nets and net7401, 16 passes, 378 s
             markers by pass 84 11 23 18 4 3 3 3 3 3 3 3 13 5 4 4
             releases _001189_ _012708_ clknet_2_0__leaf_u_cfg.g_counter[2].counter_clock _001225_
   round 2   45 nets, 5 passes, 141 s, markers by pass 88 10 15 14 0
             splice 45 nets, 568.7 um; check: 152 markers in the box,
             10 corner spacing between routed and held nets (as attempt 2)
             releases _014419_ _000054_ _012561_ net7078 _018269_ _002671_
             net7377 _005189_ _043117_
   round 3   54 nets, 6 passes, 186 s, markers by pass 138 27 18 17 3 0
             splice 54 nets, 878.8 um; check: 285 markers in the box
             (61.1 to 111.2 um by -0.9 to 133.5 um), 3 corner spacing
             between routed and held nets:
               _018375_ / net7401   (95.630, 5.220) M2
               _012496_ / net7377   (94.338, 3.533) M3
               _003426_ / net7401   (95.166, 11.399) M3
   stage     failed: 3 markers left after the last round

The released nets' new wires (``net7401``, ``net7377``) met new
neighbours, as the end of attempt 2 expected. The markers fell from 10 to
3, but the route now moves 54 nets, above the plan's ``nets_rerouted``
target of 50, and a fourth round would move at least 57.

Attempt 4: corner spacing places blocked instead of neighbours released (c96d330)
---------------------------------------------------------------------------------

``make eco-route`` as committed (five rounds, at most 10 released nets). A
marker of the check between a routed and a held wire now becomes an
obstruction, grown by the layer's spacing, in the next round's scratch
session only::

   round 1   as attempt 3, 333 s; releases the same 4 nets
   round 2   45 nets, 148 s, markers by pass 88 10 15 14 0; check: the same
             10 corner spacing markers; 10 places blocked
   round 3   45 nets and 10 blockages, 14 passes, 236 s
             markers by pass 87 16 17 15 1 1 1 1 1 1 2 2 1 1
             Short _018388_ / net7401 (94.882, 5.040) M2; releases _018388_
   round 4   46 nets and 10 blockages, 14 passes, 300 s
             markers by pass 96 16 20 15 1 1 1 1 1 1 2 2 2 2
             Short obstruction / net7401 (94.906, 5.004) M2, and its
             end-of-line keep-out
   stage     failed: a marker of round 4 names no held net

The blockage at (94.924, 4.986), placed for the corner spacing between
``net7401`` and ``net7078``, stands where ``net7401``'s own new wire must
pass, so blocking trades the corner spacing marker for a short.

What stands
-----------

No ECO database of release 1.1 came out of this run, and ``bpe_eco`` was
not signed off. The three routes of ``doc/eco.rst`` so far:

#. Scratch session, every untouched net held (r09): three M2 shorts at new
   pins under held wires, for 53 passes.
#. Rounds that release the held nets which the router's markers name
   (attempt 1): clean for the router, but a held wire across the new flop's
   M2 pin and corner spacing markers, which sign-off's lvs and routing
   checks found.
#. Held nets over new cells released, and the spliced wires checked with
   the router's checker in an ordinary session (attempts 2 and 3): the
   scratch router does not check corner spacing against held wires, and
   releasing the neighbours converges only past the target (10, then 3
   markers; 54 nets).
#. The same, with the corner spacing places blocked in the next round in
   place of releasing neighbours (attempt 4): a blockage stood in the path
   of a routed net, which ended in a short against it.

The cause that remains is the scratch router's blind spot for corner
spacing against special wiring. Untried: keeping the held nets as ordinary
nets in an incremental route of the real database (run r06's trouble with
the fresh checker's markers on untouched wires), and blockages drawn only
on the held wire's side of a corner spacing marker, so that they cannot
cover the routed net's own path.
