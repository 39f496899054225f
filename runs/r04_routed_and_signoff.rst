Run 04: detailed route, GDS and the first whole sign-off run
============================================================

The global route database of run 03's third attempt (scan chains regrouped
by clock leaf, M2 and M3 capacity lowered) was routed in detail with
``make route``, finished with ``make finish`` (fill, final report, GDS), and
judged by one whole ``signoff run signoff/bpe.toml --record`` in both modes
at every corner. Flow files of commit af3a2c6, RTL of commit 9dff396,
sign-off configuration of commit a3c116c; 8 threads (CPUs 0 to 7).

Detailed route
--------------

Router markers at the end of each pass (``5_2_route.log``)::

   pass 0   21,426   45 min
   pass 1    2,579   74 min
   pass 2    1,732   47 min
   pass 3       59
   pass 4 to 8   6, 5, 4, 4, 0

The whole stage took 15,583 s (4.3 hours) and ended with no marker.
Most markers of the early passes were on M2 (end-of-line keep-out and
shorts), as in run 03. The route is slow because M2 and M3 carry most of
the pin access; this was not changed for this run.

Whole sign-off run
------------------

``SIGNOFF FAIL``: 25 checks pass, 3 fail, 6 are not applicable (frozen,
antenna, rebuilt, levels, faults, record). The tool's lines for the failures::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_compact.packed_entry[347]_reg/SE 0.327 ns (at most 0.32)
         fail slew/shift/SS: 18 pins over; worst u_compact.packed_entry[347]_reg/SE 0.327 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.011927 ns (at least 0), u_ctrl.response_tag[0]_reg/QN to
         g_line_predecode.u_predecode.decoded_entry[360]_reg/D; 8 of 26085 endpoints miss, by 0.04348 ns in all
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.144 % (at most 3), 22 mV at u_dup_filter.u_filter_bank1.u_macro (102.946, 153.024)

Passed: lock, design, bench, size, placement, structure, grid, coverage,
crossings, equiv, lvs, macros, parasitics, corners, power, gatesim, routing,
drc, rtl, exceptions, clocks, constrained, sdc, mutants, goals. The drc
check ran the deck on 51 of the die's 252 windows (its own sampling), and
lvs traced metal and vias to the cells' pins (the kit has no LVS deck); the
register-file macros are black boxes in both.

Figures of the run (``runs/signoff.csv``): setup slack -11.9 ps, hold slack
+2.9 ps, power 76.6 mW, wire length 457,500 um, cell area 10,158 um2,
52,642 timed endpoints. The worst setup and hold path of each mode and
corner are in ``r04/worst_paths.txt``. The flow's own final report gave the
same setup (-11.9 ps, TNS -43.5 ps) and hold (+2.9 ps).

Clock trees on the routed database (``6_report.log``, ps; late at the slow
corner, early at the fast one)::

   clock     side   group        pins      min     mean      max     skew  offmean
   clk_core  late   registers   12630    294.4    325.4    356.7     62.3     31.3
   clk_core  late   ports         871    294.4    327.4    351.4     56.9     33.0
   clk_core  late   macros          7    290.3    305.7    318.7     28.4     35.2
   clk_cfg   late   registers      67    337.0    340.0    342.9      5.9      3.0
   clk_core  early  registers   12630    154.7    172.6    194.0     39.3     21.4
   clk_core  early  ports         871    160.1    175.1    188.7     28.6     15.0
   clk_cfg   early  registers      67    174.8    175.6    176.4      1.6      0.8

Own scripts on the final database: the scan shift run passes through all 16
chains (``run_scan_shift.sh``), the project checks pass (utilization,
keep-out contents and routing, pin sides, macro orientation, chains,
layers, withdrawn macro), the Vt mix check passes on ``6_final.v`` and the
four-state reset run passes.

Open after this run
-------------------

The three failures stand in ``signoff/pending``. The ECO stage (``make
eco``) was started on this database to repair setup and slew; its result
was not in when this record was written. The IR drop has not been
analysed beyond the tool's line above. The hand-off views were being
written (a first ``make handoff`` stopped on a variable name clash with the
platform's Liberty script, fixed in ``handoff_timing.tcl``).
