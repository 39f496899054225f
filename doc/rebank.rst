Staging buffer rebank
=====================

The staging buffer holds 256 rows of two 64-bit BTB entries. It was planned as
one ``fakeram_256x128``, a single-port macro of 256 rows of 128 bits
(16.72 x 84 um). The memory release withdrew that macro, so the buffer is now
built from four ``fakeregfile_128x64`` macros, the two-port register file that
the block already uses for its hint queue and filter. No other memory and no
port of the block changed.

Organisation
------------

The four macros are arranged two deep and two wide. Row bit 0 selects the
bank, row bits 7:1 give the address within it, and each lane macro holds one
entry of the row.

====================  ====  ====  ==========================================
Instance              Bank  Lane  Holds
====================  ====  ====  ==========================================
``u_stage_b0_l0``     0     0     Entry 0 of even rows, at address row[7:1]
``u_stage_b0_l1``     0     1     Entry 1 of even rows, at address row[7:1]
``u_stage_b1_l0``     1     0     Entry 0 of odd rows, at address row[7:1]
``u_stage_b1_l1``     1     1     Entry 1 of odd rows, at address row[7:1]
====================  ====  ====  ==========================================

The four macros take 1,124 um2 against 1,404 um2 for the withdrawn one.

Writes
------

Because consecutive rows fall in different banks, the compaction queue writes
two rows in one cycle, one into each bank, which is four entries a cycle. The
withdrawn macro took one row a cycle and shared its single port with the
reads. With separate read and write ports, compaction writes and insertion
reads no longer contend.

Reads and latency
-----------------

The insertion arbiter reads one row a cycle. The read address goes to both
lane macros of the bank that row bit 0 selects, and that bit travels with the
address to the bank mux. The bank mux output is registered in the channel
between the two macro columns, and then passes to the skid and the output
register at the east edge. The read path therefore has three edges: macro
read, bank mux register and output register.

The insertion latency bound of five cycles is unchanged. The design gives
three, and four when a half row is written into empty macros. Consecutive rows
alternate banks, so a change of row costs no cycle, including the change from
row 255 to row 0.

A row is read only after the edge that wrote it, and is freed only after the
edge that reads it, so a read and a write of one row never share an edge. The
project's macro model returns the inverted row for such a read, so that any
use of it fails in simulation.

Build set-up
------------

The technology set-up script copies the installed ASAP7 platform to
``build/platform/asap7``, leaves out every file of ``fakeram_256x128`` (its LEF,
Liberty and Verilog views) and removes the name from any list in the copy that
holds it. It stops with an error if the kit has no view of that macro, because
the kit is then not the release that this change expects. The installed kit
is not modified, and no other view changes. A project check,
run by ``make signoff``, shows that ``fakeram_256x128`` appears in no library
list, netlist, LEF, DEF or GDS of the build.
