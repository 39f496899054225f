Runs
====

Each row is a run that decided something. Timing is at the slow corner with
the flow's constraints unless the record says otherwise, and the commit is the
one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - `r01 <r01_trial_synthesis.rst>`_
     - 9dff396
     - synthesis, 16 and 8 slots
     -
     -
     -
     -
     -
     - 60,593 (16) and 62,544 (8) cells
   * - `r02 <r02_first_placement.rst>`_
     - 3cefaaa
     - placement
     - +46.6
     - 0
     - -10.8 (ideal clocks)
     - 0 (trial global route)
     - not run
     - 59,319 cells, 9,150 um2 standard cells
   * - `r03 <r03_clock_tree_and_route.rst>`_
     - 5e3430a
     - detailed route, first pass of two attempts
     - +0.6 (global route)
     - 0
     - +9.2 (fast corner, global route)
     - 0
     - 44,303, then 24,130 after the first pass
     - 12,750 um2 standard cells, 58%
   * - `r04 <r04_routed_and_signoff.rst>`_
     - af3a2c6 (flow), a3c116c (sign-off)
     - GDS, whole sign-off run
     - -11.9 (sign-off, func SS)
     - -43.5
     - +2.9 (sign-off, func FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 10,158 um2 cells (sign-off), 67,157 cells with buffers
   * - `r05 <r05_rebuild_eco_signoff.rst>`_
     - 7e1956f (flow), 0d81cf9 (ECO, sign-off)
     - GDS, ECO by Vt swaps, whole sign-off run: SIGNOFF PASS
     - +8.9 (sign-off, func SS; -5.8 before the ECO)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 10,158 um2 cells (sign-off), 67,160 cells
   * - `r06 <r06_clean_build_signoff.rst>`_
     - 6bf703e (flow, ECO, sign-off), 8aa5ff3 (views)
     - GDS from a clean build, Vt-swap ECO (no swap), whole sign-off run: SIGNOFF PASS
     - +6.3 (sign-off, func SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 10,152 um2 cells (sign-off), 60,605 synthesized
   * - `r07 <r07_release.rst>`_
     - 748f502 (everything, clean clone)
     - Release 1.0: ``make signoff`` with ``--release`` from a clean checkout: SIGNOFF PASS, hand-off views equal to the committed ones
     - +6.3 (sign-off, func SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 10,152 um2 cells (sign-off), 60,605 synthesized
   * - `r08 <r08_filter_off_eco.rst>`_
     - 58f6ccb (release 1.0 rebuild), 588e787 to f7ec726 (ECO)
     - FILTER_OFF ECO developed on trial databases of the rebuild: patched bench passes, ``equiv`` and ``frozen`` pass on the trial; ECO on the released database not yet run
     - not measured (trial databases have no wires)
     -
     -
     - 0 (release global route)
     - scratch route of 39 nets: 38, 11, 6, 0 by pass
     - 16 cells added, 0 moved, 39 nets rerouted (trial)
   * - `r09 <r09_filter_off_on_release.rst>`_
     - 6f153df, 8cf0fbe (ECO patch)
     - release 1.0 detailed route and finish (rebuild), ECO on the released database started
     - 
     - 
     - -3.5 at FF before the D-pin hold buffer, +9.4 after (trial database, placement parasitics, new cells only)
     - 0
     - 0 router markers (22,064 / 2,722 / 1,772 / 64 / 4 / 3 / 3 / 0, as r07)
     - routed digest 6fb39e4e7733fcdb15ff, as r07
   * - `r10 <r10_eco_route_rounds.rst>`_
     - d8216f0 (release 1.0 rebuild), a62de73, 6f057b0 and c96d330 (ECO route)
     - release 1.0 rebuilt from nothing; ECO route in rounds on the released database, not closed
     - +6.3 (ECO attempt 1, sign-off, SS)
     - 0
     - +5.5 at FF (ECO attempt 1, sign-off)
     - 0
     - release 1.0: 0 router markers (as r07); ECO attempt 1: 1 short and 9 spacing markers (sign-off); attempt 3: 3 corner spacing markers, 54 nets; attempt 4: a short against a blockage
     - routed digest 6fb39e4e7733fcdb15ff, as r07; 17 cells added
   * - `r11 <r11_release_1_1.rst>`_
     - edb6f39 (ECO route), 371eed4 (views and figures)
     - ECO route closed on the released database; release 1.1 signed off (SIGNOFF PASS bpe_eco)
     - +6.3 (sign-off, SS)
     - 0
     - +5.1 at FF (sign-off)
     - 0
     - 0 routing violations (sign-off); router clean in round 2, 48 nets
     - 17 cells added, 10,153.6 um2 cell area
   * - `r12 <r12_release_1_2.rst>`_
     - 4e724e0 (layout), 22b5661 (sign-off)
     - GDS and whole sign-off run with the release bars from a clean clone: SIGNOFF FAIL (goals: die area; clocks: slew at 2 pins; record)
     - +14.7 (sign-off, SS)
     - 0
     - +0.1 at FF (sign-off)
     - 0
     - 0 router markers; sign-off routing and drc pass
     - 63,000 synthesized cells, 10,383.7 um2 cell area, die 134.784 x 175.230 um
   * - `r13 <r13_release_1_2.rst>`_
     - 182c797 (layout), 2b04308 (views and figures)
     - GDS and whole sign-off run with the release bars from a clean clone; release 1.2 signed off (SIGNOFF PASS, 31 passed)
     - +5.6 (sign-off, SS)
     - 0
     - +8.5 at FF (sign-off)
     - 0
     - 0 router markers; sign-off routing and drc pass
     - 63,000 synthesized cells, 10,414.5 um2 cell area, die 133.920 x 174.150 um
   * - `r14 <r14_release_1_3.rst>`_
     - 346bf37 (layout), 5abd6ac (views and figures)
     - GDS and whole sign-off run with the release bars from a clean clone; release 1.3 signed off (SIGNOFF PASS, 31 passed)
     - +12.4 (sign-off, SS)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - 0 router markers; sign-off routing and drc pass
     - 61,627 synthesized cells, 10,388.3 um2 cell area, die 133.920 x 174.150 um
