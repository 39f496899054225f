Run 02: first placement on the designed floorplan
=================================================

The full block was taken through synthesis, floorplan, power grid, scan swap,
global placement with scan stitching, and placement with timing repair at the
slow corner, at 1176 ps from the start (``make place``, 8 threads). The
floorplan is derived from the scan-replaced cell area (9,205 um2) and the seven
macros (1,966 um2) at 53% utilization outside the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 133.920 x 174.150 um
   * - Core
     - 129.600 x 168.480 um
   * - Utilization outside the keep-out
     - 53.04% derived, 53.14% measured on the floorplan
   * - Placed cells
     - 59,319 (3,183 buffers), SLVT 8.8%
   * - Worst setup slack, ``scan_en`` free
     - +46.6 ps, TNS 0
   * - Worst setup slack, functional
     - +60.8 ps, TNS 0
   * - Worst hold slack, ideal clocks
     - -10.8 ps, at the hint queue macro address pins
   * - Trial global route
     - 0 overflow, 20.9% usage (M2 38%, M3 42%)

Conditions. Slow corner, ideal clocks, scan flops and clock gates in, 5% OCV
on cells and nets, 10% on the macro, 35 ps setup uncertainty plus 20 ps
between the two clocks.

The functional report starts::

   max_delay/setup group clk_core
   g_line_predecode.u_predecode.decoded_entry[859]_reg/D (SDFHx1_ASAP7_75t_L) 1111.9 1051.1   60.8 (MET)
   g_line_predecode.u_predecode.decoded_entry[862]_reg/D (SDFHx1_ASAP7_75t_L) 1112.1 1050.9   61.2 (MET)

and the worst path into each unit is:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_ctrl.response_tag[0]_reg``
     - predecode ``decoded_entry``
     - +60.8
   * - ``dec_hint_valid[0]``
     - ``u_hint_intake.committed``
     - +88.9
   * - predecode ``decoded_keep[0]``
     - ``u_compact.packed_entry``
     - +100.2
   * - ``u_ctrl.u_fetch_track.credits[0]``
     - ``u_queue.write_pointer``
     - +224.5
   * - ``u_dup_filter.insert_valid``
     - ``u_hint_cam``
     - +232.2

Diagnosis. The closest path is the tag lookup of a site response (kind, line
address and mask of the tag) into the 46-bit target add of the slot. It has
60 ps to spare, so no RTL change was made for timing. With ``scan_en`` free,
the worst path runs from ``scan_en`` through its buffer tree to the scan
enable pins of the record buffers, which the clock tree stage repairs in
shift mode. The hold misses at the hint queue macro are for hold repair after
the clock tree.

.. image:: images/r02_placed.png
   :width: 360

Cells are coloured by unit: control orange, record unpacker gold, predecode
green, compaction blue, insertion arbiter red, filter teal, CAM light blue,
intake pink, hint queue brown, configuration grey-brown. Glue logic and repair
buffers that lost their unit prefix in flat synthesis are light grey, macros
black, and the keep-out pink.

Open. The clock trees, routing and sign-off are not yet run on this database.
