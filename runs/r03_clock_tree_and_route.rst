Run 03: clock trees, global and detailed route
===============================================

The placed block of run 02 was taken through the clock trees and their
timing repair (``make cts``), global route with its repair (``make grt``)
and detailed route (``make route``), 8 threads throughout.

Clock trees
-----------

The first tree used clusters fixed at 20 sinks within 25 um. The tree
builder's own sizing from the buffers' load limits (10 sinks within 50 um)
gave less skew, so the flow keeps it.

.. list-table:: Register arrival of clk_core before repair, slow corner, late
   :header-rows: 1

   * - Clusters
     - Mean (ps)
     - Skew (ps)
     - Port registers, farthest from their mean (ps)
   * - 20 sinks, 25 um
     - 329.4
     - 80.7
     - 46.6
   * - automatic
     - 339.6
     - 56.5
     - 28.0

Two further changes came from the first trees:

* ``clk_cfg`` has 67 registers and got a tree 200 ps shallower than
  ``clk_core``'s, although the two clocks are timed as synchronous. The hook
  now inserts BUFx4 delay buffers at the ``clk_cfg`` port one at a time until
  the means agree. Eight buffers left clk_cfg 3.9 ps later than clk_core.
* A macro hung beside the nearest register leaf was clocked 46 ps after the
  registers, which would have cost hold buffers on every macro input. Each
  macro now gets a BUFx12f beside its clock pins whose input moves up the
  register tree one level at a time until the macro is clocked no later than
  the registers' mean. The seven macros ended 5 to 34 ps ahead of it.

``scan_en`` is left free in the flow, and its 12,850 loads missed the
functional period into the clock gates (-144 ps at the ``clk_cfg`` gate).
``flow/constraints/bpe_flow_tree.sdc`` gives scan_en four clk_core cycles in
the flow only. A first version counted hold in ``clk_cfg`` cycles and showed
-3,342 ps of hold at that gate, hence ``-start`` on both checks.

.. list-table:: After the tree and its repair (placement parasitics)
   :header-rows: 1

   * - Item
     - Value
   * - Setup WNS / TNS, slow corner
     - +6.4 ps / 0
   * - Hold WNS / TNS
     - -3.1 ps / -25.7 ps, fast corner (+22.7 ps slow)
   * - Hold buffers
     - 11,913, of which 9,104 on scan inputs (SI)
   * - Area, utilization
     - 12,750 um2, 58%
   * - Run time
     - 657 s, of which 252 s hold repair

.. list-table:: Clock trees after repair, in ps (late: slow corner, early: fast corner, derates included)
   :header-rows: 1

   * - Clock
     - Side
     - Registers
     - Mean
     - Skew
     - Port registers, farthest from their mean
     - Macros against the register mean
   * - clk_core
     - late
     - 12,630
     - 340.6
     - 58.9
     - 32.4 (871 registers)
     - -12.4
   * - clk_core
     - early
     - 12,630
     - 178.0
     - 36.7
     - 13.9
     - -3.2
   * - clk_cfg
     - late
     - 67
     - 346.9
     - 5.9
     - 2.9
     -
   * - clk_cfg
     - early
     - 67
     - 178.5
     - 1.6
     - 0.8
     -

Gated registers (11,194, behind 153 gates) and free ones (1,436) have means
10.5 ps apart at the slow corner.

Global route
------------

Global route had no overflow (usage 24.9%, M2 40%, M3 46%, M4 22%, M5 18%).
Its repair brought setup from -60.4 ps to +0.6 ps with 15 resizes, and added
185 hold buffers (hold +9.2 ps at the fast corner). It took 564 s.

Detailed route, first attempt
-----------------------------

The hook had given the 682 clock trunk nets a rule of double width and double
spacing. The router's first pass took 49 minutes and ended with::

   [INFO DRT-0199]   Number of violations = 44303.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   Metal Spacing       61    600      0   2018      0   2176      0   2461 ...
   Rect Only            0   1077      0    943      0   3470      0   5847 ...

Diagnosis. M4 and above allow only the widths of the technology LEF's width
table (``WIDTHTABLE 0.024 0.12 0.216 ...`` on M4), and M2 to M7 take
rectangles only, so a trunk drawn at 0.048 um can never be legal. The run was stopped in the second pass. The
trunk rule is now double spacing at the default width, and the tree was built
again.

Detailed route, second attempt
------------------------------

With the trunk rule at default width and double spacing, the first pass took
48 minutes and ended with about half the violations, none of them of the
rectangle class::

   [INFO DRT-0199]   Number of violations = 24130.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   Metal Spacing       67    512      0   1741      0    563      0    464 ...
   Short                0   1799     69    842     26    278     56    187 ...
   eolKeepOut           0   6000      0    845      0    662      0     90 ...

Signal wire length after the first pass was 428,252 um, most of it on M3
(192,481 um) and M2 (94,377 um). The second pass had reached 40% after
32 minutes with 18,018 violations, which put the whole route at four hours
or more, and the run was stopped there.

Diagnosis. Two causes stood out in the reports.

* Most markers were on M2 (end-of-line keep-out 6,000, shorts 1,799, and
  4,154 to recheck), where global route had left 40% of the derated
  capacity used, and M3 46%, against 22% on M4 and 18% on M5.
* The tree had cost 11,913 hold buffers, 9,104 of them on SI pins. Chains
  are stitched by location before the tree exists, and 10,176 of the 12,681
  neighbours in a chain were on different clock leaf nets.

Fixes, both in the third attempt:

* ``flow/scripts/grt_setup.tcl`` lowers the global route capacity of M2 to
  0.5 and of M3 to 0.4 (M4 to M7 stay at the platform's 0.25).
* ``flow/scripts/scan_reorder.tcl``, run in the tree hook before repair,
  regroups each chain's flops by leaf net, keeping the chain's flops, ends
  and the rule that no reset register ends a chain, and writes the chain
  table again. Leaf changes along the chains fell from 10,176 to 2,442.

Third attempt
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Second attempt
     - Third attempt
   * - Endpoints failing hold before repair
     - 8,254
     - 2,125
   * - Hold buffers from the tree hook
     - 11,913
     - 4,451
   * - Hold after the tree hook
     - -3.1 ps (fast)
     - +9.8 ps
   * - Area after the tree hook
     - 12,750 um2, 58%
     - 12,206 um2, 56%
   * - Tree stage time
     - 661 s
     - 397 s
   * - Global route demand on M2 / M3 / M4 / M5
     - 196,552 / 321,709 / 119,512 / 101,566
     - 154,838 / 308,969 / 155,091 / 155,483
   * - Setup / hold after global route repair
     - -15.9 ps / +9.5 ps
     - -6.1 ps / +8.0 ps
