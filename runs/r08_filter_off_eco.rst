Run 08: functional ECO for CTRL.FILTER_OFF
==========================================

This run builds the ECO that adds ``CTRL.FILTER_OFF`` (``doc/eco.rst``) on
release 1.0's database. It rebuilt release 1.0 on a new build machine from
commit 58f6ccb, developed the patch and routing stages on trial databases of
that rebuild, and ran the bench of the patched copy. The ECO on the released
database and its sign-off are not in this record yet; the section at the end
says where the run stood.

Patched design and bench
------------------------

``make eco-design`` applies ``eco/filter_off_rtl.patch`` and
``eco/filter_off_bench.patch`` to a copy in ``build/eco/design``. On that copy,
``signoff run signoff/bpe_eco.toml --only lock,design,bench`` passes (16 of
16 bench items, 63 s). Coverage reached 99.6% of lines and branches, and the
mutant draw 30 of 30 (one proved equivalent) and 19 of 20 in control logic,
the survivor being the record unpacker's ``offer_last``, as in release 1.0.
The draw put one mutant on the changed RTL (``tag_hit | cam_hit`` inverted,
caught by ``dense_lines``). The five planted faults in
``tests/faults/filter_off_*.patch`` each fail ``axi_regs_filter_off`` when
applied by hand. With the RTL patch alone, the release 1.0 bench fails as it
should, since it expects CTRL bit 1 to read 0::

   fail run/test=axi_regs: BENCH FAIL, after: FAIL edge 365: read 004 gave 00000002, expected 00000000

Resynthesis
-----------

``make eco-synth`` gave 60,506 cells against release 1.0's 60,605. Beside the
two new registers (``u_cfg.write_filter_off_reg``, ``u_cfg.ctrl_filter_off_reg``),
ABC restructured thousands of gates all over the block (for example 296 fewer
``OA211x2_ASAP7_75t_R`` and 324 more ``OA21x2_ASAP7_75t_R``). Copying the
changed registers' cones from this netlist would therefore have replaced
repaired logic, so the patch script adds only the gates that the change
needs, and sign-off's ``equiv`` proves the patched database equal to this
netlist register by register.

Patch stage on trial databases
------------------------------

The patch script was run on the placed database (``3_place.odb``) and on the
clock tree database with fill cells added (``4_cts.odb`` and
``filler_placement``, 80,392 fill cells), since the released database was not
yet rebuilt. On the placed database, sign-off's ``equiv`` first failed::

   fail registers: 1 of 12699 registers' next states differ from the synthesised netlist: u_cfg.ctrl_filter_off_reg

The script had taken FETCH_EN's NAND2 input by net, and placement repair had
put a buffer (``place8112``) on the flop's QN, so the buffered QN was taken
for the CTRL write enable. The script now follows every input through
buffers to its driving cell, and finds the data pin of the write data AND3
by the port behind it. ``equiv`` then passed (6 of 6 items, 167 s, with
``scan_en`` held at 0).

On the clock tree database with fill::

   ECO: decision net _039626_, driven by _085130_
   ECO: axi_wdata[1] buffered by 3 cells, as bit 0
   ECO: removed 24 fill cells under the new cells
   ECO: 16 cells added, 24 fill cells removed, 39 nets to route

Every new cell landed within 4 um of its place. The first version cleared a
window round each cell instead and would have removed about 220 fill cells
(review row R18).

Routing only the changed nets
-----------------------------

The release 1.0 records left an ECO with new cells unroutable: a router
session that reads a routed database reports markers that the session that
routed it did not, and repairing them reroutes untouched nets (run r06). On
ORFS's ``gcd`` for ASAP7 the same was reproduced and the markers explained.
The router's checker, run in a new session (``drt::check_drc``), flags
``Metal Spacing`` and ``Lef58EolKeepOut`` between two vias 36 nm apart on one
M3 or M2 track of a single net whose wire is continuous there. The router
accepted them in its own passes, and the kit's DRC deck in KLayout reports
none of them. On ``gcd`` 14 such markers stand on the router's own output,
the same pattern as r06's (a 36 nm M2 segment between a VIA23 and a VIA12).

The stage therefore routes in a scratch session (``flow/scripts/eco_route.py``).
It reads the patched database and makes every net except the changed ones
special, with each wire's segments, vias and patches as special wiring, and
removes their guides. The router then keeps clear of those shapes but
neither checks nor moves them. Two tool faults needed work-arounds:
``pin_access`` crashed in ``odb::dbITerm::setAccessPoint`` until the stored
access points were cleared, and stale guides of the converted nets stopped
the router (``DRT-0218``). ``flow/scripts/eco_splice.py`` then copies the
routed wires of the changed nets opcode by opcode into the patched database,
and fills the sites left beside the new cells.

On ``gcd`` this routed the changed nets with every untouched wire byte-equal
(441 of 441 nets). One limit showed: the router does not check corner spacing
from the corners of special wiring, which left five ``Corner Spacing``
markers against untouched nets on one trial. Those are judged by sign-off's
DRC on the GDS.

On the trial clock tree database (no wires, so nothing to convert), the
scratch session routed the 39 nets with markers by pass 21, 11, 6, 0 in
1,613 s on one thread; pin access alone took 14.5 min there, because the
Python session did not take ``-threads``. The stage now sets the thread count
itself. A whole-die ``drt::check_drc`` added at the end of that trial grew to
20.8 GB and, beside the release rebuild's detailed route (28.2 GB), exhausted
the machine's memory: the kernel killed the detailed route after 2 h 20 min.
The stage judges the router's own final report instead, and the rebuild's
route was started again.

State at the end of this record
-------------------------------

- Release 1.0's rebuild from 58f6ccb: synthesis to global route done
  (synthesis 245 s, floorplan 130 s, global placement 757 s, placement 149 s,
  clock trees 803 s, global route 1,197 s). These are up to 2.3 times r07's,
  on a build machine of the same kind with trial sessions beside the flow.
  The first detailed route reached 22,064 markers after its first pass, as
  r07 did, and was killed in its second pass after 2 h 20 min (see above).
  The second started at 15:54 UTC and had not finished its first pass after
  66 minutes. Its first pass ended with 22,064 markers again, and its second
  pass was at 30% after 31 minutes. At that pace the route, finish and ECO
  stages could not end within the session, so it was stopped at 17:50 UTC.
- Not run: the ECO stages on the released database, ``signoff run
  signoff/bpe_eco.toml``, the project's scripts on the ECO database, release
  1.1's views and the release run. On the trial database the scan shift run
  passed through all 16 chains (chain 15 at 69 stages) and the project checks
  passed.
