Integration notes
=================

The branch prefetch engine (``bpe``) is delivered as one hardened block for
each core. These notes give what you need to place it in the core and to
connect its clocks, resets, scan and supplies. The ports and their behaviour
are specified in ``doc/interface.rst``, and the floorplan and budgets in
``doc/plan.rst``.

Views
-----

``make handoff`` builds the views below from a clean checkout, out of the
final database (the ECO stage's), into ``build/handoff/``. The LEF, the
netlist, the three Liberty files (``bpe_slow``, ``bpe_typical``,
``bpe_fast``, each written in a session with only its corner loaded) and the
two SDC files are also committed under ``handoff/`` (copied by ``make
views``); sign-off's ``rebuilt`` check compares them with a new build. The
GDS and the SPEF files, over 90 MB each, are not committed. The committed
views are those of run r05 (``runs/r05_rebuild_eco_signoff.rst``). The
block's hold slack at the fast corner is +3.5 ps in that run, so the top's
timing with these views should be checked for hold at the block's ports.

=============  ==========================================================================
View           Content
=============  ==========================================================================
GDS            Routed layout of the block
LEF            Abstract with outline, pins, obstructions and the keep-out
Liberty        Timing model of the block, one file per sign-off corner
Netlist        Final Verilog netlist with scan stitched
SPEF           Extracted parasitics of the routed block
SDC            Constraints for each mode (``func`` and ``shift``)
Rebank note    ``doc/rebank.rst``
=============  ==========================================================================

The Liberty view of ``fakeregfile_128x64`` is typical only, so timing in the
block's Liberty that passes through the macros is an estimate. The kit has no
layout view of ``fakeregfile_128x64``, so the block GDS refers to the seven
macro instances by cell name, and their layout must be merged when the memory
release provides it.

Clocks
------

``clk_core`` runs at 1176 ps (850 MHz). ``clk_cfg`` runs at 2352 ps and must be
divided by two from ``clk_core`` in the core's clock controller, rising with
every other rising edge of ``clk_core``. Paths between the two clocks inside
the block are timed as synchronous paths of one ``clk_core`` period, so the two
clocks must arrive in phase. The skew between the ``clk_core`` and ``clk_cfg``
ports must stay within 20 ps either way. The block's constraints add that 20 ps
to the uncertainty of the paths between the clocks, for setup and for hold.
Both clocks enter on the south edge. In shift mode you drive both clocks at
5000 ps (200 MHz).

The insertion delay and skew of the block's clock trees are measured at
sign-off and are recorded in ``runs/``.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and synchronous to
``clk_core`` and ``clk_cfg``. Each is registered at its pin and must be driven
from a flop in the core's reset controller. Each must stay low for at least
two edges of its own clock. Either reset can be asserted alone. The L2 side of
the interface must be reset together with ``rst_core_n``, because the engine
ignores responses and credits during a core reset and starts each reset with
no credits. After a core reset ends, decode is not accepted for 128 cycles
while the filter is cleared.

Scan
----

The block has full scan with 16 chains, ordered by location, each within one
clock domain. Chains 0 to 14 are on ``clk_core`` and chain 15 is on
``clk_cfg``. Each scan port has half the period of its chain's clock outside
the block.

==============  ====  ====  ================================================
Port            Dir   Bits  Use
==============  ====  ====  ================================================
``scan_en``     in    1     Shift enable. Hold at 0 in functional mode. It
                            also opens every clock gate.
``scan_in``     in    16    Chain inputs
``scan_out``    out   16    Chain outputs
==============  ====  ====  ================================================

The order and length of each chain are recorded with the stitched netlist in
``runs/``.

Pins and keep-out
-----------------

========  ===============================================  ====================
Edge      Ports                                            Span
========  ===============================================  ====================
North     ``dec_`` (decode)                                West of the keep-out
West      ``l2_`` (L2 request and response)                Full height
East      ``btb_`` (BTB insertion)                         Below the keep-out
South     ``axi_``, ``evt_``, clocks, resets, ``scan_``    Full width
========  ===============================================  ====================

The north-east corner of the block, one fifth of its width by one fifth of its
height, is kept free for the core's process monitor and thermal diode. It
holds no cell, macro or pin of the block, and the block routes nothing there
on M1 to M4. The block's supply mesh and signals on M5 to M9 may cross it.
On the estimated outline of 117 x 152 um the keep-out is 23.4 x 30.5 um. The
final size follows from the outline fixed at RTL freeze.

The constraints assume that a ``BUFx4f_ASAP7_75t_L`` drives every input and
that every output drives 8 fF. Signals of the block use M1 to M7. Chip-level
signals must not be routed over the block.

Supply and IR drop
------------------

M8 and M9 carry only supply, and the block's VDD and VSS are its M8 and M9
mesh. The block's IR analysis feeds each rail at bumps that sit directly on
its M9 straps. The bumps stand on a 40 um grid that starts 20 um from the
die's south-west corner, with VDD and VSS alternating in a chequerboard, so
each rail has a bump every 80 um along a row or column. Every pad is 16 um
square. On the 133.92 x 174.15 um outline this gives twelve sites, in um from
the south-west corner of the die:

====  ================================================================
Rail  Bump centres (x, y)
====  ================================================================
VDD   (20, 20), (100, 20), (60, 60), (20, 100), (100, 100), (60, 140)
VSS   (60, 20), (20, 60), (100, 60), (60, 100), (20, 140), (100, 140)
====  ================================================================

Each pad feeds the M9 straps of its rail that run under it, at its centre
row and 6 um above and below. ``flow/scripts/bumps.py`` writes these feed
points into ``signoff/bpe.bumps.toml`` (``make bumps``).

You must land the chip's supply bumps on these sites, with no chip metal
between a bump and the block's M9. The limit of 3% per rail then applies to
the block's own analysis, which covers the whole on-die path from a bump to a
cell. Package drop lies outside this static budget.

The analysis uses the block's power in the workload run, with the
specification's 2.5 mW added for each of the seven macros (17.5 mW in all).
In run r06 the block drew 76.7 mW, and the drops at 0.7 V were:

====  ================  =======================================  ================
Rail  Worst drop        Where                                    Margin to 3%
====  ================  =======================================  ================
VDD   2.144% (15.0 mV)  ``u_dup_filter.u_filter_bank1.u_macro``  0.856% (6.0 mV)
VSS   1.799% (12.6 mV)  ``u_queue.u_hint_queue.u_macro``         1.201% (8.4 mV)
====  ================  =======================================  ================

The macros' power is only what their Liberty views and the specification
state, so both figures are estimates.
