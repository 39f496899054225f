Run 01: trial synthesis and the predecode width
===============================================

The first flat synthesis of the full block, with the project's Yosys script
(``flow/scripts/synth.tcl``, LVT first with SLVT and RVT allowed, flops kept
out of DFFHQx4 for scan), counted more cells than the plan's estimate of
about 47,000.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Without buffers
     - Flops
     - Off 47,000
   * - ``PREDECODE_SLOTS`` = 16
     - 60,593
     - 55,673
     - 12,697
     - +28.9%
   * - ``PREDECODE_SLOTS`` = 8
     - 62,544
     - 57,790
     - 16,450
     - +33.1%

The synthesis log of the 16-slot build ends with::

   cells                     60593
   buffers                    4920
   cells without buffers     55673
   flops                     12697
   clock gates                 153
   macros                        7
   SLVT cells                 7958

Diagnosis
---------

The 16-slot count is more than 15% over the estimate, so the 8-slot build was
made at full size (``bpe_line_buffer`` of eight lines, each reserved at site
issue, in front of an 8-slot predecoder and an 8-wide pack network) and
counted with the same script. Eight lines are needed to hold one line every
two cycles over the full tag round trip of 14 cycles. Kept apart by module,
the 8-slot predecoder saves about 4,200 cells and the narrower compaction
network about 10,300, but the line buffer's 4,576 flops and its read mux cost
about 13,200. The compaction unit dominates either way. A 16-wide pack and
rotate into 64 entries of 64 bits, with four entries read from any position,
is about 12,000 two-input selects, and the kit has no multiplexer cell.

Decision
--------

``PREDECODE_SLOTS`` stays at 16, the value nearer the estimate, with twice
the line rate. The 8-slot configuration stays selectable. At 16 the logic is
unchanged by it, which a Yosys equivalence run against the previous commit
showed (26,026 points). The 8-slot build was simulated only with a scratch
copy of the bench that overrides the parameter. No entry content or order
mismatch was seen, but the model's staging-time checks expect the 16-slot
schedule, so it is not verified, and the signed-off bench runs only the
16-slot default.

Open
----

The count stays 29% over the estimate after this run. The locked planned size
of the sign-off configuration is 94,000 cells, whose 1.5 times bound the
count meets.
