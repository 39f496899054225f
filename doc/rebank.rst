Staging buffer rebank
=====================

The staging buffer holds 256 rows of two 64-bit BTB entries. It was planned
as one ``fakeram_256x128``, a single-port macro of 256 rows of 128 bits
(16.72 x 84 um). The memory release withdrew that macro, so the buffer is
built from four ``fakeregfile_128x64`` two-port register files (8.36 x 33.6
um), the macro that the block already uses for its hint queue and filter. No
other memory, no port and no latency of the block changed.

What changed
------------

The four macros are arranged two deep and two wide. Row bit 0 selects the
bank, row bits 7:1 give the address within it, and each lane macro holds one
entry of the row.

====================  ====  ====  ===========================================
Instance              Bank  Lane  Holds
====================  ====  ====  ===========================================
``u_stage_b0_l0``     0     0     Entry 0 of even rows, at address row[7:1]
``u_stage_b0_l1``     0     1     Entry 1 of even rows, at address row[7:1]
``u_stage_b1_l0``     1     0     Entry 0 of odd rows, at address row[7:1]
``u_stage_b1_l1``     1     1     Entry 1 of odd rows, at address row[7:1]
====================  ====  ====  ===========================================

Writes. Consecutive rows fall in different banks, so compaction writes two
rows in one cycle, one into each bank, which is four entries a cycle. The
withdrawn macro took one row a cycle and shared its one port with the reads.

Bank select and mux. The insertion arbiter reads one row a cycle. The read
address goes to both lane macros of the bank that row bit 0 selects, and
that bit is registered with the address. It drives the bank mux, whose
output is registered in the channel between the two macro columns and then
passes to the skid and the output register at the east edge. A row is read
only after the edge that wrote it, and freed only after the edge that read
it, so a read and a write of one row never share an edge.

Why the latencies are unchanged
-------------------------------

An entry written at edge w while the read path and the output are empty,
whole row or half row, is at the BTB port after edge w+3. The macros sample
the read address at w+1, the bank mux register samples the row at w+2, and
the output register is loaded at w+3. Counted from the edge after the write,
as the specification counts, that is two edges. Consecutive rows alternate
banks, so no change of row costs a cycle, including row 255 to row 0. The
insertion limit of five cycles therefore holds, and the filter path (limit
four cycles) does not pass through the staging buffer.

Every bench run checks the content and order of each entry at the BTB port
against the reference model, that no entry appears before its earliest edge,
and the insertion latency. In the twelve runs of sign-off's bench check
on the RTL of release 1.3 (run r14), the largest insertion latency was 2
cycles and the largest filter latency 4, as the bench defines them (``doc/verification.rst``).
The ``btb_stress`` run sends 320 lines into an empty buffer one at a time,
which measures the latency at more than 300 rows through both banks and the
change from row 255 to 0, then fills the buffer past 256 rows under random
ready and busy patterns. The ``workload`` run sends 2000 entries per 1000
cycles when the BTB is free, two a cycle.

Cost
----

Measured on the routed block of run r06, release 1.0 (sign-off's figures at
SS for timing, at TT on the workload run for power). The staging buffer's
RTL is the same in release 1.3, and these figures were not measured again on
its layout (run r14):

==========================  =========================================================
Item                        Figure
==========================  =========================================================
Macro area                  1,124 um2 for the four macros, against 1,404 um2 for the
                            withdrawn one (280 um2 less)
Bank mux and its register   262 cells, 22.9 um2
Staging control             282 cells, 20.7 um2 (26 flops and the macros' 256 tie
                            cells)
Timing                      Worst setup slack from a staging macro to the bank mux
                            register 718 ps; bank mux register to the skid 575 ps;
                            the BTB port's own paths (69 ps at ``btb_entry1``) are
                            not staging paths
Power                       18.9 mW for the four macros (4.7 mW each, 2.5 mW of it
                            the specification's allowance), 0.03 mW in the staging
                            control
==========================  =========================================================

The withdrawn macro was never built into this block, so no figure of it was
measured. Its area comes from its LEF. The macro timing and power rest on a
typical-only Liberty view and are estimates.

Withdrawn macro absent
----------------------

The technology set-up script (``flow/scripts/setup_platform.py``) copies the
installed ASAP7 platform to ``build/platform/asap7``, leaves out every view
of ``fakeram_256x128`` and removes its name from every list in the copy. It
stops with an error if the kit has no view of that macro. ``make checks``
runs ``flow/scripts/check_withdrawn.py`` over the platform copy (library
lists, LEF, Liberty and Verilog), the stage results (netlists, DEF, GDS) and
the hand-off views, the GDS among them. In run r14 it found the name in none of
257 files.
