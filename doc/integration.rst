Integration notes
=================

The branch prefetch engine (``bpe``) is delivered as one hardened block for
each core. These notes give what you need to place it in the core, to connect
its clocks, resets, scan and supplies, and to time it at the top. The ports
and their behaviour are specified in ``doc/interface.rst``, and the floorplan
and budgets in ``doc/plan.rst``. Every measured figure names its run, whose
record is in ``runs/``. The delivered release is 1.3 (run r14), laid out
from its RTL. A figure named after an earlier run was measured on an earlier
release and not again on release 1.3.

Views
-----

``make`` builds the views from a clean checkout (``make handoff``, into
``build/handoff/``, from the final database).
``handoff/README.md`` lists each file with its corner or mode, its source and
its size. The LEF, Liberty files and SDC files are also committed under
``handoff/``, and the ``rebuilt`` check of ``signoff/bpe.toml`` compares them
with a new build. The netlist (9 MB), the GDS and the SPEF files (over 90 MB
each) are built, not committed.

=============  ==================================================  =====================
View           Content                                             Corner or mode
=============  ==================================================  =====================
GDS            Routed and filled layout                            
LEF            Abstract: outline, pins, supply pins on M9,         
               obstructions, keep-out open on M1 to M4
Netlist        Final Verilog netlist with scan stitched,
               without physical-only cells
Liberty        Timing model, each corner written in a session      SS, TT, FF
               with only that corner loaded
SPEF           Extracted parasitics                                SS, TT, FF
SDC            Constraints as read on the built clock trees        ``func``, ``shift``
Rebank note    ``doc/rebank.rst``
=============  ==================================================  =====================

The corners are the kit's SS (0.63 V, 100 C), TT and FF, with a 5% on-chip
variation derate on cells and wires, and 10% on the register-file macros.
The Liberty view of ``fakeregfile_128x64`` is typical only, so timing through
the macros is an estimate. The kit has no layout of ``fakeregfile_128x64``,
so the GDS refers to the seven macros by cell name, and their layout must be
merged when the memory release provides it.

The Liberty views are written without input drivers, because your top adds
its own and each arc would otherwise count the clock port's driver again.
Their setup and hold constraints at the inputs, and the clock tree paths, are
single values at an ideal input edge. The clock-to-output arcs are tables
over the output load. Your top's timing adds its drivers' delay and slew at
the inputs. The SDC files keep the block's assumed drivers
(``BUFx4f_ASAP7_75t_L`` on every input) and an 8 fF load on every output. The
Liberty views were not timed inside a top here. The netlist, SDC and SPEF
were, as described below.

Timing the views at the top
---------------------------

Read the kit's sequential Liberty with the ICG cells' clock arc condition
removed. As installed, the arc from CLK to GCLK carries the condition
``(ENA) + (!ENA * SE)``, and OpenSTA then passes no rising edge through a
clock gate whose SE pin is held at 1. In shift mode the registers behind the
block's 153 clock gates would have no clock. ``make handoff`` writes the
corrected copies to ``build/handoff/liberty/``. Sign-off reads them the same
way.

The margins are thin. In run r14 the worst setup slack is +12.4 ps (SS,
``func``) and the worst hold slack +1.4 ps (FF), on the path from
``l2_req_credit`` to its register (``u_ctrl.credit_pulse_reg``). Check setup
and hold at the block's ports in your own timing, with your drivers and
wires. In run r14 the FF view session, which times the block without input
drivers as the Liberty view is written, gave -6.0 ps of worst hold slack,
against +1.4 ps with the assumed input drivers. So a driver of
``l2_req_credit`` with a sharper edge than ``BUFx4f_ASAP7_75t_L``, launched
at the reference register's edge, can miss hold by up to 6 ps, and the L2 side
must then add that much delay to its minimum.

The view comparison reads the netlist, the SDC of each mode and the SPEF of
each corner into an OpenROAD session with only the kit's views, and compares
its worst paths with sign-off's. Each SDC names one reference register per
clock, chosen nearest the mean arrival over the three corners, while
sign-off picks one for each corner. In run r14 all 72 paths are within 1 ps
of sign-off. Release 1.1's views (run r11) missed by 2.22 ps on two paths,
because the two registers' arrivals differed at SS, so a later layout can
miss again.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, 24 x 96 nm, at least 144 nm apart (192 nm on the south edge).
Coordinates are in um from the die's south-west corner.

========  =====  ==================================  ======  ===========================
Edge      Layer  Ports                               Pins    Span along the edge (um)
========  =====  ==================================  ======  ===========================
North     M5     ``dec_`` (decode)                   131     x 3.372 to 60.060
West      M4     ``l2_`` (L2 request and response)   566     y 3.324 to 169.500
East      M4     ``btb_`` (BTB insertion)            132     y 37.020 to 104.460
South     M5     ``axi_`` (106), ``scan_`` (33),     145     x 4.332 to 129.612
                 ``evt_``, clocks and resets (2
                 each)
========  =====  ==================================  ======  ===========================

The 974 signal pins were counted in the LEF of release 1.3 (run r14), which
equals release 1.2's. Buses run in bit
order, from south to north on the west and east edges and from west to east
on the north edge. No pin lies beside the keep-out (north edge east of
107.136 um, east edge north of 139.320 um).

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps (see `Supply
and IR drop`_).

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers of that clock. The SDC sets it with ``-reference_pin`` on the
register whose arrival is nearest that mean at every corner, so your top must
deliver its data at the port no later than the budget after its own clock
edge at the block's clock port plus the block's insertion delay (see
`Clocks`_). Every minimum delay is 0.

=========================================  ==========  ===========  ============
Ports                                      Clock       Input (ps)   Output (ps)
=========================================  ==========  ===========  ============
``dec_hint_valid``, ``dec_hint0``,         clk_core    470
``dec_hint1``
``dec_hint_ready``                         clk_core                 588
``l2_req_credit``, ``l2_rsp_valid``,       clk_core    620
``l2_rsp_tag``, ``l2_rsp_data``
``l2_req_valid``, ``l2_req_kind``,         clk_core                 530
``l2_req_tag``, ``l2_req_addr``
``btb_ready``, ``btb_busy``                clk_core    590
``btb_valid``, ``btb_entry0``,             clk_core                 470
``btb_entry1``
``evt_hint_new``, ``evt_hint_dup``         clk_core                 588
``rst_core_n``                             clk_core    588
``scan_en``, ``scan_in[14:0]``,            clk_core    588          588
``scan_out[14:0]``
AXI4-Lite inputs and outputs               clk_cfg     820          820
``rst_cfg_n``                              clk_cfg     1176
``scan_in[15]``, ``scan_out[15]``          clk_cfg     588          588
=========================================  ==========  ===========  ============

The half-period budgets (588 ps on ``clk_core``, 1176 ps on ``clk_cfg``)
assume that the other side registers the signal at its own boundary or drives
it from a register: decode takes ``dec_hint_ready`` into a flop, the
performance monitor registers the event pulses, the reset controller drives
the resets from flops, and the chip's scan routing gets the other half. The
reference registers of release 1.3 are ``u_compact.packed_entry[673]_reg``
for ``clk_core`` and ``u_cfg.write_word[5]_reg`` for ``clk_cfg``. The register-file
macros need no budget from you, because none of their pins is a port.

Clocks
------

``clk_core`` runs at 1176 ps (850 MHz). ``clk_cfg`` runs at 2352 ps and must be
divided by two from ``clk_core`` in the core's clock controller, rising with
every other rising edge of ``clk_core``. Paths between the two clocks inside
the block are timed as synchronous paths of one ``clk_core`` period, so the
two clocks must arrive in phase at the block's ports, and the skew between
the ``clk_core`` and ``clk_cfg`` ports must stay within 20 ps either way. The
block's constraints add that 20 ps to the uncertainty of the paths between
the clocks, for setup and for hold. Both clocks enter on the south edge. In
shift mode you drive both clocks at 5000 ps (200 MHz), in phase.

The block's own trees were measured on the hand-off views of run r14
(``make measure-clocks``: propagated clocks, extracted parasitics), and the
port skew is sign-off's. Insertion delay is from the clock port to a
register's clock pin.

==========  ======  =========  ===============  ===============  ===========  ===========
Clock       Corner  Sinks      Late (ps)        Early (ps)       Mean (ps)    Port skew
                               min to max       min to max                    (ps)
==========  ======  =========  ===============  ===============  ===========  ===========
clk_core    SS      12,754     272.2 to 330.4   230.0 to 285.4   283.2        18.8
clk_core    TT      12,754     203.0 to 252.0   172.2 to 218.0   212.8        17.5
clk_core    FF      12,754     165.2 to 208.3   140.8 to 180.4   173.9        16.7
clk_cfg     SS      69         312.5 to 323.3   274.5 to 281.3   297.9        4.4
clk_cfg     TT      69         230.4 to 239.1   202.9 to 208.5   220.3        3.6
clk_cfg     FF      69         182.9 to 190.4   161.4 to 166.5   175.5        3.3
macros      SS      14 pins    287.9 to 304.0   249.7 to 262.9
==========  ======  =========  ===============  ===============  ===========  ===========

Late and early arrivals carry the 5% derate. The mean is the mean of the
middle of each register's late and early arrival, to which the port budgets
are referred, and equals sign-off's mean at each corner. Port skew is
sign-off's largest distance of a port register from that mean (limit 58.8 ps
on ``clk_core``). The compaction and predecode registers far from the south
edge are reached last.

Balance your clock ports to the mean insertion delay of the registers in
this table. The macros hang on the ``clk_core`` register tree.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and synchronous to
``clk_core`` and ``clk_cfg``. Each is registered at its pin, has half its
clock's period as input budget, and must be driven from a flop in the core's
reset controller. Either reset can be asserted alone. Let R be the first
edge of a clock that samples its reset high again.

=========================  ===============================================================
Step                       Core reset (``rst_core_n``, ``clk_core``)
=========================  ===============================================================
Assert                     Low for at least two ``clk_core`` edges, together with the L2
                           side of the interface
First edge sampling low    ``dec_hint_ready``, ``l2_req_valid``, ``btb_valid`` and the
                           event outputs go low; a beat offered at that edge is not taken
While low                  L2 responses and credits are ignored; every core state clears;
                           configuration registers keep their values
R                          Release
R to R+128                 The filter sweep clears both filter banks; decode is not taken
R+129                      First decode beat can be taken; L2 returns its initial credits
                           as ``l2_req_credit`` pulses from R on
=========================  ===============================================================

=========================  ===============================================================
Step                       Configuration reset (``rst_cfg_n``, ``clk_cfg``)
=========================  ===============================================================
Assert                     Low for at least two ``clk_cfg`` edges
First edge sampling low    ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
                           and ``axi_rvalid`` go low; a transfer offered at that edge is
                           discarded and gets no response
While low                  The configuration registers return to their defaults; the core
                           follows from its next edge and keeps running
After R+1                  The AXI ready outputs are high again after the second
                           ``clk_cfg`` edge that samples the reset high
=========================  ===============================================================

A reset of either domain alone never issues a command to the core, and the
event counters (on ``clk_core``) keep their values through a configuration
reset. At power-up, assert both resets together for at least two
``clk_cfg`` edges.

Scan
----

The block has full scan. Every flop is on one of 16 chains, ordered by
location, each within one clock domain, so no chain needs a lock-up latch.
``scan_en`` also opens every clock gate, and the chains shift on the rising
edge of their clock.

=======  ================  ==========  ======  ========================
Chains   Ports             Clock       Flops   Scan budget at the port
=======  ================  ==========  ======  ========================
0 to 14  ``scan_in[i]``,   clk_core    849 or  588 ps, 2500 ps in shift mode
         ``scan_out[i]``               850
15       ``scan_in[15]``,  clk_cfg     69      588 ps, 2500 ps in shift mode
         ``scan_out[15]``
=======  ================  ==========  ======  ========================

The 12,816 flops of release 1.3 (run r14) are every flop of the block, and the
chain order is written
with the final database (``scan_chains.txt``). ``tests/scan_shift`` shifts a
pattern through every chain of the final netlist.

======  ==================  ====================================================
Mode    ``scan_en`` held    Clocks
======  ==================  ====================================================
func    0                   ``clk_core`` 1176 ps, ``clk_cfg`` 2352 ps
shift   1                   both 5000 ps (200 MHz), in phase
======  ==================  ====================================================

``scan_en`` reaches 12,969 pins (the SE pin of every flop and of the 153 clock
gates) through a buffer tree. Its arrival after the
port, with ``scan_en`` released and launched at a ``clk_core`` edge on the
hand-off views of run r14, is:

======  ==============  ==============  ==============================
Corner  Earliest (ps)   Latest (ps)     Needed before a capture edge
======  ==============  ==============  ==============================
SS      120.7           416.4           332.2 ps
TT      85.3            338.3           259.3 ps
FF      66.2            305.9           244.4 ps
======  ==============  ==============  ==============================

The last column is the time from the ``scan_en`` edge at the port to the
latest capture edge that still meets setup at every sink, with the capture
clock's latency and the uncertainty counted. It is less than one cycle of
either clock, so one cycle is enough. Change ``scan_en`` just after the last
shift edge, and the next edge can capture, at the shift rate (5000 ps) or at
speed (1176 ps). ``scan_en`` is not timed by sign-off, because both modes
hold it constant, so these figures come from ``make measure-clocks``.

Keep-out
--------

The north-east corner of the die, from (107.136, 139.320) to (133.92,
174.15) um, is 26.784 x 34.830 um, one fifth of the width by one fifth of
the height. It is kept free for the core's process monitor and thermal diode.
It holds no cell, macro or pin of the block, and the block has no wire on M1
to M4 there. The LEF abstract leaves M1 to M4 and the implant layers free of
obstructions over it, and obstructs M5 to M9, where the block routes signals
(M5 to M7) and its supply mesh (M5 to M9).

The keep-out touches the block's north and east edges. Place the monitor and
the diode inside it on the row grid of the kit (270 nm rows, 54 nm sites),
and bring their signals and supplies in on M1 to M4 across the north or east
edge of the block from the core around it. The block offers no supply pin
below M9, and its M5 to M9 cover the keep-out, so the monitor cannot take its
supply from the block. Leave the rest of the block free of chip wiring on
every layer: the block routes signals on M1 to M7, and M8 and M9 carry its
supply mesh, which the chip joins only through the bumps below.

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

The analysis uses the block's power in the workload run at TT, with the
specification's 2.5 mW added for each of the seven macros (17.5 mW in all).
In run r14 the block drew 74.5 mW, and the drops at 0.7 V were as below:

====  ================  =======================================  ================
Rail  Worst drop        Where                                    Margin to 3%
====  ================  =======================================  ================
VDD   2.13% (14.9 mV)   ``macro_clock_buffer_5``                 0.87% (6.1 mV)
VSS   1.74% (12.2 mV)   ``u_queue.u_hint_queue.u_macro``         1.26% (8.8 mV)
====  ================  =======================================  ================

The macros' power is only what their Liberty views and the specification
state, so both figures are estimates.
