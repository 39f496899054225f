Functional ECO: filter off
==========================

Release 1.1 adds ``CTRL.FILTER_OFF`` (``doc/interface.rst``, "Filter off") to
the signed-off layout of release 1.0 as an ECO. The frozen design's RTL,
constraints and scripts are not changed, so ``make`` still rebuilds release
1.0's database and views. The ECO starts from release 1.0's final database
and changes only the cells and nets that the new bit needs.

The change
----------

The RTL change is the patch ``eco/filter_off_rtl.patch``. The model and bench
change is ``eco/filter_off_bench.patch``. ``make eco-design`` applies both to
a copy of the frozen design in ``build/eco/design``, which is the design of
the ECO's sign-off configuration ``signoff/bpe_eco.toml``.

In ``bpe_cfg`` the write data register keeps bit 1 beside bit 0
(``write_filter_off``), and ``ctrl_filter_off`` is loaded from it by the same
CTRL write that loads FETCH_EN. Its reset value is 0. A read of CTRL returns
it in bit 1. In ``bpe_dup_filter`` a hint is a duplicate only while the bit
is 0::

   duplicate = (tag_hit | cam_hit) & ~filter_off

Every consumer of the decision follows from ``duplicate``: the filter and
CAM write (``insert_valid``), the hint queue push, both event flops, and the
intake's reservation count and ready flop. So a forced-new hint is handled
exactly as any new hint, which is what the specification asks.

Timing at the switching edge
----------------------------

``ctrl_filter_off`` is a ``clk_cfg`` register, as ``ctrl_fetch_enable`` is,
and it drives the decision without a register in the core. It changes at
the write's ``clk_cfg`` edge W, which is also a ``clk_core`` edge. The
decision registered at edge W was computed in the cycle before W, so it uses
the old value. The decision registered at W+1 uses the new one. This is the
rule that the specification gives, and it needs no core-side register.

The path from ``ctrl_filter_off`` to the decision registers is a
``clk_cfg`` to ``clk_core`` path of one ``clk_core`` period (1.176 ns), timed
by the existing constraints like every other path between the two clocks,
with the 20 ps port skew in its uncertainty. There is no new exception. The
bit is launched at W and used by the decision registered at W+1, so its path
is a full one-cycle path of about 230 um of wire: from ``u_cfg`` at the south
edge to the gate beside the filter's decision logic near the north edge, and
from there to the decision registers. The added gate sits at the end of the
decision cone, on ``tag_hit | cam_hit``, whose inputs come from the filter
banks' read data and the CAM compare. At the clock tree stage the worst path
through the not-duplicate net had +244 ps at SS and the FETCH_EN path to the
intake +253 ps, so one OR2 there carries no setup risk.

Hold at edge W is the same-edge check between two in-phase clocks, as for
FETCH_EN. The new write data flop takes ``axi_wdata[1]``, whose input delay
has a minimum of 0, so it needs hold buffers, as bit 0 has.

The patch
---------

No tool computes a functional patch. The patched RTL is synthesized with
the frozen design's script (``make eco-synth``) to give the reference netlist
for the equivalence check, but its cones are not copied: flat synthesis
restructures thousands of unrelated gates, and copying the changed
registers' cones would replace repaired logic. The patch instead adds the
few gates that the change needs at nets that the script finds by structure
from named registers, and sign-off's ``equiv`` proves the result equal,
register by register, to the resynthesized netlist.

.. list-table:: Patch cells (``flow/scripts/eco_filter_off.tcl``)
   :header-rows: 1

   * - Cells
     - Function
     - Found from
   * - ``u_cfg.write_filter_off_reg`` (scan flop), inverter, AND3, AO21
     - Hold ``axi_wdata[1]`` on the write data handshake, as bit 0 is held
     - The data input cone of ``u_cfg.write_bit_reg``
   * - ``u_cfg.ctrl_filter_off_reg`` (scan flop), NAND2, OA211, inverter
     - Load the bit on a CTRL write, clear it on the configuration reset
     - The data input cone of ``u_cfg.ctrl_fetch_enable_reg``
   * - AND5, AND4, AND3, AO21
     - Return the bit in ``axi_rdata[1]`` when the read word is 1 (CTRL)
     - ``u_cfg.read_word`` registers and the data input of
       ``u_cfg.axi_rdata[1]_reg``
   * - OR2
     - Force the not-duplicate net to 1 while the bit is set
     - The net shared by the data inputs of ``u_dup_filter.insert_valid_reg``
       and ``u_dup_filter.evt_hint_dup_reg``

Both new flops are scan flops on the ``clk_cfg`` chain (chain 15, 67 stages
in release 1.0, 69 after the ECO). Each follows its bit 0 twin
(``write_bit_reg`` and ``ctrl_fetch_enable_reg``) on the chain and joins the
twin's clock leaf net and scan enable net. The twin's leaf, not merely the
nearest one, is taken because the read data flops nearby sit behind the read
clock gate, which passes an edge only on a read. The buffers that
``axi_wdata[0]`` has on its way to its AND3 (the port buffer and the hold
buffers) are repeated for bit 1 with the same masters, each beside its twin,
so that bit 1 gets bit 0's hold margin. Likewise, the buffers between each
twin's next-state gate and its D pin are repeated in front of the new flop's
D pin: ``write_bit_reg`` has one (a ``BUFx2`` of the released hold repair),
``ctrl_fetch_enable_reg`` none. Without that copy, a timing session on the
trial database below (placement parasitics, FF) read -3.5 ps of hold from
``axi_wvalid`` to ``u_cfg.write_filter_off_reg/D``, against +14.2 ps at
``write_bit_reg/D``; with it, +9.4 ps. These are estimates; sign-off's
extracted timing decides.

The procedure
-------------

The route below closed on the released database in run r11
(``runs/r11_release_1_1.rst``): two rounds, 48 nets, and ``signoff run
signoff/bpe_eco.toml`` passed on the result.

``make eco-patch eco-route eco-finish`` runs these stages on
``build/flow/results/asap7/bpe/eco/6_final.odb`` (release 1.0), each saving
its database under ``build/flow/results/asap7/bpe/filter_off``:

#. Patch. Add and connect the cells above. Every free site of the released
   block holds a fill cell and no released cell may move, so each new cell
   takes the run of adjacent fill cells nearest its place (beside its twin,
   or at the mean of the pins it connects) whose width is the cell's or just
   above it. Only those fill cells are removed. Destroy the wires of every
   net whose connections changed, and list those nets.
#. Route. A router session that reads the patched database sees markers on
   untouched wires that the routing session did not report (run r06), and
   repairing them reroutes untouched nets. So the listed nets are routed in a
   scratch session that reads the patched database, in which every other
   net is made special. Its shapes within 2 um of the pins of a net to
   route become obstructions of their own size, and the rest special
   wiring. The router then keeps clear of them but moves none. Special
   wiring alone is not enough: the router's corner spacing check finds no
   corner on it (run r11's probe: 0 markers as special wiring, 37 as
   obstructions, where the ordinary block has 10), which left corner
   spacing markers in run r10. Two things follow, both met on the released database.
   A new cell takes sites where untouched wires may cross, and the flop's
   scan enable pin lies on M2: run r10's first route left ``net7401``
   across ``u_cfg.ctrl_filter_off_reg/SE``, a short that only sign-off's
   lvs and routing checks saw, since held wires and pins are both fixed in
   the scratch session. And where a held wire stands in the only way to a
   new pin, the router is left with shorts that no pass mends (run r09:
   three M2 shorts after 53 passes). The route therefore runs in rounds
   (``flow/scripts/eco_route_rounds.py``). Each round first releases the
   held nets whose wires lie on or within one spacing of a new cell's pin
   or obstruction shapes, and routes them again with the changed nets. A
   round that ends with markers after 20 passes releases the held signal
   nets that they name, or whose obstruction shapes lie within one spacing
   of a marker that names an obstruction. A round that ends clean splices its wires into the
   patched database, where every net is an ordinary one again, and runs the
   router's checker in boxes 1 um around the routed nets
   (``flow/scripts/eco_check.py``), because the scratch router does not
   check every rule against held shapes (r10's first route left corner
   spacing and end-of-line markers on M2 and M3 that sign-off's routing
   check found). A marker there between a routed and a held net becomes an
   obstruction, grown by the layer's spacing, in the next round's scratch
   session only (releasing the held net instead moved 54 nets in r10);
   markers among routed nets alone are listed and left to sign-off. The
   stage has up to five rounds, the last with 64 passes. The stage
   fails if its last round leaves a marker, if a router marker names no
   held net or a supply net, or if more than 10 nets would be released.
   The routed wires of the changed and released nets are copied back into
   the patched database (``eco_routed_nets.txt`` lists them), and fill
   cells go into the gaps left.
#. Finish. Extract, report, and write the GDS, as the flow's final stage
   does. The rerouted nets include the clock leaf nets of the two twins and
   their scan enable nets, whose sinks capture AXI inputs with hold margins
   of a few picoseconds. Setup and hold are therefore read from sign-off's
   extracted timing of the ECO's database in both modes at every corner,
   and a miss is repaired by a further round of the same stages on the new
   cells and nets only.

Frozen figures
--------------

``signoff/bpe_eco.toml`` compares the ECO's final database with release
1.0's and keeps ports, pins, pin order, outline, placement and the clock
tree, with the two new flops listed as new clock tree sinks. Its frozen
figures do not count fill cells. The targets come from the patch above and
its trial on the clock tree database with fill cells added (16 cells, 24
fill cells replaced, 39 nets; 17 cells, 25 fill cells and 40 nets once the
D-pin hold buffer was repeated), with room for up to eight repair buffers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Basis
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - every released cell is locked and kept
   * - ``cells_added``
     - at most 24
     - 13 patch cells, the repeated port and hold buffers of ``axi_wdata[0]``
       (3 in the trial) and of the twins' D pins (1), and up to 8 repair
       buffers
   * - ``nets_rerouted``
     - at most 50
     - 39 changed nets in the trial, and the nets of up to 8 repair buffers
