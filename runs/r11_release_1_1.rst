Run 11: the ECO route closes, and release 1.1 is signed off
=============================================================

This run used r10's build folder, which the build machine had kept: release
1.0's database (routed digest ``6fb39e4e7733fcdb15ff``), the patched copy's
synthesis and the ECO patch of commit c96d330. It changed only the ECO's
route stage (commit edb6f39), ran ``make eco-route eco-finish`` and
``make eco-handoff`` on that, then ``signoff run signoff/bpe_eco.toml``
twice (once without and once with ``--record``) and the project's scripts
on the ECO's final database. Every figure below comes from this run's logs
and sign-off reports. Excerpts: ``r11/route_rounds.txt`` (the stage's
log), ``r11/handoff_comparison.txt`` (the views against sign-off), and the
picture ``images/r11_eco_routed.png`` (cells by unit, the 17 new cells in
red, at the south edge in ``u_cfg`` and one beside the filter at 88, 130
um).

Why the scratch router missed corner spacing
--------------------------------------------

Run r10 found that the scratch route session, which holds every untouched
net as special wiring, left corner spacing markers between new and
untouched wires that the router's checker finds once the wires are spliced
back into an ordinary block. The router's corner spacing check looks for a
convex corner of the other shape's own polygon, and a special net's wiring
gave it none. The probe ``r11/probe_held_shapes.py`` ran the router's
checker (``drt::check_drc``) on the spliced block of r10's attempt 4, round
2 (45 routed nets, 10 corner spacing markers against untouched wires in the
ordinary block), in the window 80 to 112 um by 0 to 14 um, with the
untouched nets held in two ways::

   special wiring everywhere                          0 markers
   obstructions in the window, special wiring outside  41 markers: 37 corner spacing, 4 end-of-line keep-out

With obstructions, the checker finds r10's markers (for example
``u_cfg.write_filter_off_qn`` at 88.295, 5.868 um on M2 and ``net7401`` at
94.924, 4.986 um on M2) and more: obstructions of one net are separate
shapes, so the joins between a wire and its via or pin count as corners.
Those extra markers can only keep the router further away than the rules
ask.

The stage (edb6f39)
-------------------

In the scratch session, each untouched net's shapes within 2 um of the pins
of a net to route (``ECO_HOLD_MARGIN``) are now obstructions of their own
size; the rest stay special wiring. The router names an obstruction, not
its net, in a marker, so the session writes the held nets whose obstruction
shapes lie within one spacing of each marker (``eco_scratch_N_held.txt``),
and the round driver releases those nets for the next round as before. The
splice, the check and the rest of the rounds are as in r10.

``make eco-route``, 8 threads on cores 0 to 11 (first try stopped after
round 1 because markers named only obstructions; the named-net file was
then added, and the stage ran again from the start)::

   round 1   40 changed nets and net7401 (over the new flop), 20 passes, 443 s
             67,140 held nets: 1,258,941 shapes as special wiring,
             274,880 as obstructions in 41 windows
             markers by pass 169 42 26 15 14 14 9 5 5 5 5 5 5 5 20 17 17 17
             17 markers at u_cfg.eco_read_filter_off (104.28, 7.90 um) and
             u_cfg.eco_write_data_1 (86.71, 4.36 um), as in r10
             releases _012708_, the clock leaf nets of g_counter[1] and
             g_counter[2], _001225_, _001189_, net8110 and net8373
   round 2   48 nets, 203 s, markers by pass 159 25 7 1 1 0
   splice    48 nets, 680.2 um of wire
   check     149 markers in the box (81.3 to 115.2 um by -0.9 to 133.5 um);
             0 between a routed and a held net; 11 on net8110 alone
             (end-of-line spacing and keep-out, metal spacing, on M3 at
             103.75, 5.19 to 5.23 um), left to sign-off
   stage     1,259 s; eco-finish 299 s; eco-handoff about 11 min

The 138 other markers in the box lie among untouched wires, as r10 found
on release 1.0's own routing (142 there).

Sign-off of the ECO database
----------------------------

``signoff run signoff/bpe_eco.toml -j 8`` first ran with the r10 pending
rows still in place and release 1.0's views in ``handoff/``: every check
passed but ``rebuilt`` (the committed views were 1.0's), and each pending
row failed because nothing failed under it. After ``make views`` and with
the rows removed, ``signoff run signoff/bpe_eco.toml -j 8 --record``::

   SIGNOFF PASS bpe_eco: 31 passed; not applicable: antenna, levels, record

``antenna``: the kit has no antenna rules; ``levels``: no hardened block;
``record``: its 20 figures were written to ``runs/signoff.csv``, which had
no ``bpe_eco`` rows. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.0 (r07)
   * - Setup, func, SS / TT / FF
     - +6.268 / +202.2 / +268.7 ps
     - +6.268 ps at SS
   * - Hold, func and shift, FF / TT / SS
     - +5.147 / +14.509 / +20.531 ps
     - +5.494 / +14.5 / +18.3 ps
   * - Shift setup, SS
     - +1993.8 ps
     - +2018 ps
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - 0 changes (the clock tree's 2 allowed: the new flops on their twins' leaf nets)
     -
   * - cells_added / moved / resized / removed
     - 17 / 0 / 0 / 0 (targets 24 / 0 / 0 / 0)
     -
   * - nets_rerouted
     - 48 (target 50)
     -
   * - equiv against the resynthesized patched RTL
     - 222 outputs, 12,699 registers, 1,022 macro inputs proved equal
     -
   * - gatesim
     - 12 bench runs on the synthesized and final netlists, 4 starts each
     -
   * - Routing; drc
     - 0 violations, 0 shorts, 0 opens; deck clean on 51 of 252 windows
     - as 1.0
   * - Port skew clk_core SS; clock slew TT
     - 27.7 ps; 35.4 ps
     - 27.7 ps; 35.5 ps
   * - Static drop VDD / VSS
     - 2.144% / 1.799%
     - 2.144% / 1.799%
   * - Power (workload, TT)
     - 76.74 mW
     - 76.7 mW
   * - Cell area, wire length
     - 10,153.6 um2, 457,528 um
     - 10,152 um2, 457,280 um
   * - Mutants, faults
     - 30 of 30, 19 of 20 control; 5 of 5 planted faults caught
     -

The worst paths are those of release 1.0 except at SS hold, where sign-off
now takes the ``clk_core`` port budgets from
``u_ctrl.u_insert_arb.skid_count[0]_reg`` (its choice nearest the mean
arrival at SS, which the two new flops and their buffers moved), and at FF
hold, where the worst path is ``scan_in[8]`` to
``u_compact.g_entry[34].stored[6]_reg/SI`` at +5.147 ps. The drc deck ran
on 51 of the die's 252 windows, sign-off's draw. Two drawn windows hold M3
shapes from x 85.5 to 96.2 um and 104.6 to 115.4 um, from y 2.8 um up,
beside the new cells at the south edge (read from the window GDS files);
whether every new cell lay in a drawn window was not worked out, and the
span from 96.2 to 104.6 um was not drawn. Sign-off's routing check, which
covers the whole die, found no violation.

The project's scripts on the ECO database
-----------------------------------------

::

   RESET-X PASS: no control output unknown in 198 cycles after reset
   SCAN-SHIFT PASS: every chain shifts at its recorded length   (15 x 842 on clk_core, 69 on clk_cfg)
   project checks: all passed     (utilization, keep-out, pins, macros, chains, layers)
   withdrawn macro: absent from 271 files
   vt_mix: 67106 cells, LVT 22971, SLVT 5342 (8.0%), RVT 38793
   abstract check: all passed
   view comparison: 2 of 72 paths differ from sign-off by more than 1.0 ps

The view comparison (``make eco-handoff-check``) fails, and stays a listed
miss. A session that reads only the hand-off views reads the SS hold of
``l2_req_credit`` to ``u_ctrl.credit_pulse_reg/D`` as 18.313 ps, in both
modes, against sign-off's 20.531 ps. The hand-off SDC names one reference
register for the ``clk_core`` port budgets,
``u_compact.g_entry[6].stored[22]_reg`` (the one nearest the mean arrival
over the three corners), while sign-off chooses one at each corner:
``skid_count[0]_reg`` at SS. Their early clock arrivals at SS, read in a
session on the hand-off netlist and SS parasitics, are 275.85 and 278.07
ps: 2.22 ps apart, the whole difference. The views are the more pessimistic
of the two for this hold, by that amount. Release 1.0's views and sign-off
agreed within 0.86 ps (r07), because sign-off's SS choice then lay as near.

``make check-cases`` was not run in this run: its view timing case needs
release 1.0's sign-off folder, which the build did not hold. The changed
stand-in route case (a marker behind an obstruction) was run by hand in all
three modes and failed as it should.

Not run
-------

- The release run of ``make signoff SIGNOFF_ARGS=--release`` from a clean
  clone, which rebuilds release 1.0 and the ECO from nothing: started at
  commit 371eed4 in this session; its result is not in this record.
- The drc deck on the ECO windows that sign-off did not draw.
