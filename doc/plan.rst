Branch prefetch engine
======================

The branch prefetch engine (``bpe``) turns software branch-prefetch hints into
bulk insertions into the branch target buffer (BTB). Decode hands it hint
instructions, each of which names a 64-byte hint record in memory. The engine
drops duplicate hints, queues the others in order, fetches each record from
L2, fetches the code lines that the record lists, predecodes the 16
instruction slots of each line and sends the branches it finds to the BTB, two
entries at a time. Each of the chip's 128 cores carries one engine.

The engine is one flat block on the ASAP7 PDK with an 850 MHz core clock. It
contains seven ``fakeregfile_128x64`` macros and an estimated 47,000
synthesized cells. This document is the block specification, with its
floorplan and clocking. What is seen at each port and register is given in
``doc/interface.rst``.

Data flow
---------

Hints enter on the north edge. The intake presents one hint a cycle to the
duplicate filter, which looks the hint up in the recent-hint CAM and in the
filter banks. Hints that are new enter the hint queue. The hint at the head of
the queue becomes a record request on the L2 port on the west edge. A record
response fills a record buffer, and the unpacker hands its site descriptors
to the fetch tracker one a cycle. Each descriptor with a valid bit and a
non-zero slot mask becomes a site request on the same port. Site lines return
on the shared response bus, are registered at the west edge and are
predecoded beside their pins. The kept branches are packed in the centre of
the block, written into the staging buffer in the east, and sent to the BTB
port on the east edge.

=================  =========================  ==================================================  ==========
Unit               Module                     Function                                            Storage
=================  =========================  ==================================================  ==========
Control            ``bpe_ctrl`` with          Fetch tracker: 16 tags shared by record and site    Flops
                   ``bpe_fetch_track`` and    fetches with a kind bit per tag, L2 credits,
                   ``bpe_insert_arb``         compaction room and refetches, request arbitration.
                                              Insertion arbiter: staging read, bank select,
                                              output skid, BTB handshake and yield.
Decode intake      ``bpe_hint_intake``        Takes up to two hints a beat, issues one a cycle    Flops
                                              to the filter
Recent-hint CAM    ``bpe_hint_cam``           48 entries of the 42-bit record line address, one   Flops
                                              search a cycle, round-robin fill
Duplicate filter   ``bpe_dup_filter``         256 sets of two 32-bit partial tags in one 64-bit   2 macros,
                                              row, two banks on set bit 0, one replacement bit    flops
                                              a set, clearing sweep after reset
Hint queue         ``bpe_hint_queue``         128-entry FIFO of new hints, output register        1 macro
Record unpacker    ``bpe_record_unpack``      Three record buffers, one site descriptor a cycle   Flops
                                              to the fetch tracker
Predecode          ``bpe_predecode`` with     A64 branch decode and 48-bit target add for each    Flops
                   ``PREDECODE_SLOTS`` x      slot
                   ``bpe_predecode_slot``
Compaction         ``bpe_compact``            Packs kept branches in slot order into the          Flops
                                              64-entry compaction queue, up to two rows (four
                                              entries) a cycle out
Staging buffer     ``bpe_staging``            256 rows of two entries, two row writes and one     4 macros
                                              row read a cycle
Configuration      ``bpe_cfg``                AXI4-Lite slave and control registers on            Flops
                                              ``clk_cfg``, event counters on ``clk_core``
Wrappers           ``bpe_sram_2p_128x64``,    Macro wrapper and clock gate wrapper
                   ``bpe_clock_gate``
=================  =========================  ==================================================  ==========

Insertion order is the order in which site lines are taken, one cycle after
predecode, and slot order within a line. A line whose kept branches find no
room in the compaction queue is dropped and fetched again, and its entries
follow those of the lines taken before its refetch.

Memories
--------

All seven macros are ``fakeregfile_128x64`` (8.36 x 33.6 um, one read and one
write port). Both ``rclk`` and ``wclk`` are driven by ``clk_core``. Every
signal pin is on the west edge of the macro in M4, and the supply straps are
on M4.

==========================================  ===========  ==============================================
Instance                                    Use          Organisation
==========================================  ===========  ==============================================
``u_hint_queue``                            Hint FIFO    128 x 64, one write and one read a cycle
``u_filter_bank0``, ``u_filter_bank1``      Filter tags  Set = {row[6:0], bank}, row = {way 1 tag,
                                                         way 0 tag}, way written by the write mask
``u_stage_b0_l0``, ``u_stage_b0_l1``,       Staging      Bank b holds the rows whose bit 0 is b, at
``u_stage_b1_l0``, ``u_stage_b1_l1``                     address row[7:1]. Lane l holds entry l of
                                                         the row.
==========================================  ===========  ==============================================

The staging buffer was planned as one ``fakeram_256x128``, which the memory
release withdrew. It is now four macros, two deep and two wide, with the same
insertion latency. ``doc/rebank.rst`` describes the change. Two-port macros
are used for staging so that compaction writes and insertion reads never
contend for a port.

The kit's Verilog model of ``fakeregfile_128x64`` does not have the pins of its
LEF view, so the project uses its own model (``rtl/models/fakeregfile_128x64.sv``)
with the LEF pins. When one row is read and written at the same edge, the model
returns the inverted row. The design must not use such a read, and the model
makes any use of it fail in simulation. The Liberty view is typical only, so
sign-off applies a 10% derate to the macros, and every figure that rests on
that view is an estimate.

Sizing
------

``PREDECODE_SLOTS`` is 16, and the RTL builds no other value. The
requirements allow 8, at one line every two cycles. With 8 slots a site line
stays in predecode for two cycles, and because responses are never
back-pressured, a line buffer must then hold site lines, with one line
reserved at each site fetch. That buffer costs about as much area as the
eight slots save. Trial synthesis therefore counted cells at 16 slots first,
with the rule that the 8-slot build is made and counted only if the 16-slot
count, once its long paths are fixed, is more than 15% away from 47,000
(below 39,950 or above 54,050 cells).

The 16-slot count was 29% over, so the 8-slot build was made and counted
(run r01). It came out 3% larger than the 16-slot one, because its eight-line
buffer costs more than the narrower predecoder and compaction network save.
The bench never ran that configuration, so it was taken out of the RTL again
(review row R17). Any value of ``PREDECODE_SLOTS`` other than 16 now stops
elaboration, and the synthesized 16-slot netlist is identical, byte for byte,
to the one before the change.

The L2 round trip sets the tags and the record buffers. Each tag is busy for
the round trip plus two cycles, so with 16 tags and one request a cycle the
full line rate holds for a round trip of up to 14 cycles, as
``doc/interface.rst`` states.

*Record buffers.* A record buffer is reserved when the record request is
issued and is freed when its last descriptor has been handed on. It is held
for the round trip, two cycles to register the response and fill the buffer,
and eight cycles to unpack eight descriptors, which is about 20 cycles at the
workload's L2 latency of 10 cycles. Each record feeds eight site lines, and at
the bus bound of 8/9 a record is consumed every nine cycles. The number of
buffers needed is therefore 20 / 9, rounded up, which is 3. Two buffers would
give 16 site lines in 20 cycles (0.80 a cycle), below the bus bound of 0.89.
Three buffers cover a hold time of up to 27 cycles, so they keep up for every
round trip at which the tags allow full rate.

*Compaction queue.* The queue writes up to four entries into staging a
cycle. Its 64 entries hold four lines of 16 kept branches (4 x 16 = 64). A
fifth such line in a row is dropped, because by the edge that takes it only
12 entries of the first have been written into staging. Room is not
reserved at issue, because a mask selects slots whether they hold branches
or not: a reservation of popcount(mask) for each site fetch in flight would
need 16 x 16 entries at full rate with masks of 16 slots. Nor is a line
checked by its mask when it arrives, because every line in flight behind a
burst of many kept branches would then be charged its whole mask and
dropped. Instead every site line enters predecode, and in the next cycle it
is taken when its kept branches fit beside those that still wait in the
queue, or dropped (``doc/interface.rst``, compaction room). The check
compares the registered kept count, so it adds nothing to the response
path, and an entry written into staging at an edge is free for the line
taken at that edge. Lines of at most four kept branches leave the queue as
fast as they arrive while staging has room, so the queue then holds a few
entries and no line is dropped, whatever its mask. A line that does not fit,
which happens only after lines have kept more than four branches a cycle
for long enough to fill the queue, or while staging is full, is dropped and
fetched again under its tag. Its refetch reserves the mask's entries at
issue and its line is always taken, the room that it waits for is kept from
new lines, and no new site request is made until every dropped line is
refetched. So no entry is lost and every dropped line is fetched again.
Four lines of 16 kept branches and then 28 of none, repeated, with masks of
16 slots and a round trip of 14 cycles, pass without a drop at one line a
cycle without record responses (design review R26).

The take decision costs one cycle of each site tag, which is held until its
line is taken. To keep the tag round trip at the round trip plus two
cycles, a new request reuses the tag of the line being taken when no other
tag is free.

Throughput
----------

================================  ================================  =======================================
Stream                            Bound                             Set by
================================  ================================  =======================================
Hints through the filter          1 a cycle                         One decision a cycle, a beat of two
                                                                    taken every second cycle
Lines into predecode              1 every 16 / ``PREDECODE_SLOTS``  Predecode width, while staging has room
                                  cycles
Site lines over the response bus  8/9 of the bus cycles             A record of eight sites costs one
                                                                    response cycle in nine
Site lines, long round trips      16 / (round trip + 2) a cycle     16 tags, binding above a 14-cycle
                                                                    round trip
Lines with k > 4 kept branches    4/k a cycle at most               Four macro write ports, with the
                                                                    compaction queue taking bursts and
                                                                    lines that find no room refetched
Entries to the BTB                2 per free cycle                  Two lanes, one row read a cycle
================================  ================================  =======================================

A single entry without a partner waits in the compaction queue. It is written
as a half row only when the staging macros hold no rows, so it follows the
last full row through the read pipeline. The skid and the output register are
repacked by entry, so a half row that reaches them is completed by the next
entry in order (``btb_valid[1]`` can rise while lane 0
waits for the BTB). Half rows therefore do not pile up during a BTB busy
period.

Latency
-------

*Filter decision, at most four cycles.* The filter read and the tag compare
complete in one cycle.

=====  ========================================================================
Edge   Event, for lane 0 of a beat taken into an empty intake
=====  ========================================================================
0      The intake samples the beat.
1      The hash has given the set and partial tag. The filter banks sample the
       read address, and the CAM search result is registered.
2      The row arrives about 240 ps after edge 1. Both ways are compared, the
       complete row of each write in flight to that set is forwarded, and the
       decision is registered. ``evt_hint_new`` or ``evt_hint_dup`` is high
       after this edge.
3      Lane 1 of the same beat is decided.
4      Latest decision. The intake takes the next beat while one hint still
       waits, so lane 1 of that beat is decided at edge 4 after its beat.
=====  ========================================================================

A new hint's row is written after its decision, so a later hint to the same
set can read that row while the write is still in flight. A read that shares
an edge with a write to the same row is never used, because the forwarded row
replaces it.

*Site line to staging.* A site line sampled at edge r passes these registers.

=====  =============================================================
Edge   Register
=====  =============================================================
r      Response register at the west pins
r+1    Predecode result (keep bit, kind, PC and target for each slot)
r+2    Compaction stage 1 (prefix count of kept slots)
r+3    Compaction stage 2 (entries packed into the compaction queue)
r+4    Staging write, after which the first entry is staged
=====  =============================================================

*Insertion, at most five cycles.* The insertion arbiter keeps its read
pipeline (macro read, bank mux register, skid of seven entries, output
register) full whenever the staging buffer holds rows. When ``btb_ready`` is
high and ``btb_busy`` is low at an edge, the pair at the output is taken at
that edge and the next pair is there after it. For an entry written at edge w
while the read pipeline and the output are empty:

=====  ========================================================================
Edge   Event
=====  ========================================================================
w      The compaction queue writes the entry's row, whole or half. The entry
       is staged after this edge, and the read address of its row is set up.
w+1    The macros of the bank that row bit 0 selects sample the read address.
       This is the first edge that can sample the BTB free with the entry
       staged and the output empty.
w+2    The bank mux register samples the row.
w+3    The output register is loaded, and ``btb_valid[0]`` is high after this
       edge.
=====  ========================================================================

Counted as ``doc/interface.rst`` counts, from the edge after the write, the
design gives two edges, for whole and half rows alike. The rest of the limit
of five leaves room for a stage on the wire from the staging channel to the
east pins, if placement needs it. The bank select is pipelined with the
address, and consecutive rows alternate banks, so no row change costs a
cycle, including the change from row 255 to row 0.

Clocks, resets and modes
------------------------

``clk_core`` has a period of 1176 ps. ``clk_cfg`` (2352 ps) is divided by two
in the core's clock controller and enters the block on its own port, rising
with every other rising edge of ``clk_core``. The constraints create both
clocks on their ports, in phase, and time the paths between them as
synchronous paths. No synchronizer is needed. The skew between the two clock
ports must stay within 20 ps either way. That limit is added to the
uncertainty of the paths between the clocks, which gives 55 ps for setup and
28 ps for hold. Both clock trees start at the south edge, and the macro clock
pins hang on the ``clk_core`` tree. Clock gates are the ICG cells behind
``bpe_clock_gate``, whose test enable is driven by ``scan_en``.

Each reset is active low, synchronous to its clock and registered at its pin.
The valid and ready output flops (``dec_hint_ready``, ``l2_req_valid``,
``btb_valid``, ``evt_hint_new``, ``evt_hint_dup``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``) also clear
from the pin's own value, so they are low after the first edge that samples
the reset. A transfer offered at that edge is discarded. No port accepts a
transfer while the logic behind it is in reset.

A core reset alone clears every ``clk_core`` state and restarts the filter
clearing sweep (128 cycles), during which ``dec_hint_ready`` stays low. The
configuration registers keep their values. A configuration reset alone
clears the AXI slave and sets the configuration registers to their reset
values, which the core follows from its next edge. Event counters run on
``clk_core`` and keep their values through a configuration reset. An AXI
access to a core register waits until a core reset ends.

A command from ``clk_cfg`` (the counter clear) reaches ``clk_core`` as a
toggle. The core keeps a copy of the toggle and detects a command when the two
differ. Either reset alone would make them differ, so while either reset is
active, and until the core has sampled the toggle after both resets end, the
copy follows the live toggle and detection is suppressed. No reset alone can
then issue a command.

Full scan uses 16 chains ordered by location, each within one clock domain so
that no lock-up latch is needed: 15 on ``clk_core`` and one on ``clk_cfg``. The
scan ports are in the RTL with ``scan_out`` tied low, and the chains are
stitched after placement.

In mode ``func`` the clocks run at 1176 ps and 2352 ps, and ``scan_en`` is held
at 0. In mode ``shift`` both clocks run at 5000 ps (200 MHz), and ``scan_en`` is
held at 1. The flow leaves ``scan_en`` free during repair, so that shift paths
get hold repair.

Ports and budgets
-----------------

Every functional input and reset goes to a flop placed at its pin, and every
functional output comes from a flop, with the one exception given below. The
scan ports connect to the ends of the chains. Budgets count from the mean clock
arrival at those flops. The time left is the period less the external delay,
the 35 ps setup uncertainty and, for inputs, a setup time of about 25 ps.

==========  ================  ========================  ==============================================
Interface   Edge              External delay            Time left in the block
==========  ================  ========================  ==============================================
Decode      North, west of    470 ps in, half the       About 645 ps in, for the wire from pin to
            the keep-out      period out                flop. About 555 ps out. Decode registers
                                                        ``dec_hint_ready`` at its boundary before it
                                                        uses it.
L2          West              620 ps in, 530 ps out     About 495 ps in, about 610 ps out
BTB         East, below the   590 ps in, 470 ps out     About 525 ps for ``btb_ready`` and
            keep-out                                    ``btb_busy`` (not registered), about 670 ps
                                                        out
AXI4-Lite   South             820 ps each way on        About 1470 ps in, about 1495 ps out
                              ``clk_cfg``
Events      South             Half the period, out      About 555 ps. The core's performance monitor
                                                        registers the pulses at its boundary.
Resets      South             Half the period of their  About 530 ps (``rst_core_n``) and 1115 ps
                              clock, in                 (``rst_cfg_n``). Each is driven from a flop
                                                        in the core's reset controller and
                                                        registered at the pin.
Scan        South             ``scan_in`` and           About 2440 ps in shift mode, where the chip's
                              ``scan_out`` half the     scan routing takes the other half. The
                              ``clk_core`` period on    sign-off constraints give ``scan_en`` a case
                              every chain, each way     value in both modes.
                              (588 ps in ``func``,
                              2500 ps in ``shift``)
==========  ================  ========================  ==============================================

A transfer to the BTB happens at an edge where ``btb_valid[0]`` and
``btb_ready`` are high and ``btb_busy`` is low, so the engine yields in every
cycle of a demand lookup. ``btb_ready`` and ``btb_busy`` must reach the
enables of the output register, ``btb_valid`` and the skid head in the same
cycle, or a pair would be sent twice or skipped. These two inputs are
therefore not registered. Their endpoints and enable buffers are placed in
the strip beside the east pins, and their 525 ps covers the input buffer, the
gating and a fan-out of about 130.

Floorplan
---------

The outline is W wide and 1.3 W tall, with a keep-out of 0.2 W x 0.2 H at the
north-east corner for the core's process monitor and thermal diode. The
starting utilization is 53% of the area outside the keep-out, macros
included. The first estimate of the cell area is:

=============================  ==========  ===========  ===========
Item                           Count       Area each    Area
=============================  ==========  ===========  ===========
Scan flops                     10,500      0.36 um2     3,780 um2
Other cells                    37,000      0.09 um2     3,330 um2
``fakeregfile_128x64``         7           280.9 um2    1,966 um2
Total                                                   9,076 um2
=============================  ==========  ===========  ===========

At 53% the area outside the keep-out is 9,076 / 0.53 = 17,125 um2. That area
is W x 1.3 W less 0.2 W x 0.26 W, which is 1.248 W^2. So W = sqrt(17,125 /
1.248) = 117 um and H = 152 um, with a keep-out of 23.4 x 30.5 um.

The trial synthesis replaced that estimate (runs r01 and r02 in ``runs/``).
After the scan swap the 12,697 flops and the other cells take 9,205 um2, so
with the macros the block needs 11,172 um2, and 11,172 / 0.53 = 21,079 um2
outside the keep-out. That gives W = 130.0 um, rounded to the placement grid
as a core of 129.60 x 168.48 um. A margin of 2.16 um on every side makes the
die 133.92 x 174.15 um, and the keep-out is the 26.78 x 34.83 um corner of
the die. The core outside the keep-out is 21,064 um2, so the starting
utilization is 53.04%.

The keep-out has a hard placement blockage and routing blockages on M1 to M4.
It holds no cell, macro or pin. Supply and signal wires on M5 and above may
cross it.

=================  ===========================================================================
Region             Contents
=================  ===========================================================================
West band          L2 pins in data bit order from south to north, the response register,
                   predecode slot i beside its 32 pins, record buffers beside their
                   descriptors, fetch tracker and request register at the middle of the edge
North band, west   Decode pins, intake, CAM, and the two filter banks and the hint queue in a
of the keep-out    row near the north edge, their pins facing the CAM and filter logic
Centre             Compaction network and compaction queue
East band, below   Four staging macros in two columns, bank 0 in the west column and bank 1
the keep-out       in the east column, lane 0 above lane 1. The columns face a shared channel
                   of at least 10 um that holds the write fan-out, the bank muxes and the read
                   registers. The insertion arbiter, skid and output register sit in a strip
                   between the east column and the east edge.
South band         AXI4-Lite pins, configuration registers, clock and reset entry, scan ports
=================  ===========================================================================

==============================================  =====  ====  ==============================
Ports                                           Edge   Pins  Span
==============================================  =====  ====  ==============================
``dec_``                                        North  131   West of the keep-out (107.1 um)
``l2_``                                         West   566   Full height (174.2 um)
``btb_``                                        East   132   Below the keep-out (139.3 um)
``axi_``, ``evt_``, clocks, resets, ``scan_``   South  145   Full width (133.9 um)
==============================================  =====  ====  ==============================

The macros are placed by a script that finds them by instance name. Each is on
the placement grid, either flush with a core edge or with a channel of at
least 10 um for pin access and hold buffers, and has a placement halo. A
macro is oriented so that its pin edge faces the logic that drives it. In the
staging band the west column is mirrored (``MY``, pins facing east) and the
east column is not (``R0``, pins facing west). Soft blockages keep unrelated
logic out of the channels between macros.

Signals route on M1 to M7. M8 and M9 carry only supply.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, thin M7
straps, and M8 and M9 as the main mesh. The via arrays to M8 and M9 use a cut
pitch that meets the V6 and V8 spacing rules. Each macro gets M5 straps over
its M4 supply straps.

The static IR drop limit is 3% per rail at the workload's power, with 2.5 mW
added for each macro (17.5 mW in all). The block has one level, and its drop
analysis feeds each rail at bumps that land on the block's own M9 straps, so
it covers the whole on-die path from a bump to a cell rail or macro pin. The
whole 3% is therefore the block's. Package drop lies outside this on-die
static budget. The bump sites, pitch and pad size that the analysis assumes
are given in ``doc/integration.rst``.

Timing plan
-----------

The cycle leaves 1141 ps after the setup uncertainty.

==========================================================================  ======================
Path                                                                        Budget
==========================================================================  ======================
Filter: macro read (218 ps plus 10%), bank mux, two 32-bit compares,        About 600 ps
forwarding and CAM hit to the decision flop
CAM: key fan-out to 48 compares of 42 bits and the hit OR                   About 400 ps
Predecode: branch decode and 48-bit add                                     About 500 ps
Compaction: prefix count, then pack and rotate                              Two stages
Staging read: macro to bank mux register, then over the east column to the  One stage each
skid
L2 response fan-out: pin flop to predecode slot and record buffer           One stage, slot beside
                                                                            its pins
==========================================================================  ======================

LVT is the base flavour, for flops and clock buffers too. SLVT is used only
where a path needs it (the filter compare, the CAM and the BTB enable path
are the expected users) and must stay at or below 32% of cells. RVT is used
for leakage recovery on paths with slack.

Verification and sign-off
-------------------------

The specification (this document and ``doc/interface.rst``) and a reference
model (``model/bpe_model.sv``) come before the RTL. The model predicts every
port transfer cycle by cycle for a given stimulus, including both latencies
and the insertion order. The self-checking testbench (``tb/bpe_tb.sv``)
compares the design against it. Its runs are described in
``doc/verification.rst``. Each run prints the figures below, and the goals
bind the workload run for rates and the maximum over all runs for latencies.

=========================  =================================================================  =============
Figure                     Measured over                                                      Goal
=========================  =================================================================  =============
``entries_per_kcycle``     Entries taken per 1000 cycles, over a window in which the BTB is   At least 2000
                           free and at least two entries are staged throughout
``hints_per_kcycle``       Filter decisions (``evt_`` pulses) per 1000 cycles, over a window  At least 1000
                           in which the intake never empties and the hint queue has room
``lines_per_kcycle``,      Site lines taken into predecode per 1000 cycles, over a long       At least 1000
``predecode_slots``        window with descriptors waiting, at most two kept branches a line
                           on average, in bursts that the compaction queue takes without a
                           drop (four lines of 16 kept branches in a row, not five), and
                           staging room, excluding only the cycles of record responses. The
                           goal applies to ``lines_per_kcycle`` x 16 / ``predecode_slots``.
``insert_latency``         Most cycles from an edge that samples the BTB free, with entries   At most 5
                           staged and the output empty, to an entry at the output
``filter_latency``         Most cycles from the edge that takes a hint to its ``evt_`` pulse  At most 4
=========================  =================================================================  =============

The block is signed off by ``signoff run signoff/bpe.toml``, which includes the
limits in ``signoff/bpe.limits.toml``. The project's own scripts, run by
``make signoff``, cover what the command does not measure. They run a scan
shift simulation through every chain and a short four-state simulation
(Icarus) in which no control output may be unknown after reset. They show that
``fakeram_256x128`` appears in no library list, netlist, LEF, DEF or GDS. They
measure the Vt mix, the utilization outside the keep-out, the keep-out itself,
pin sides, macro orientation, routing layers, clock skew and insertion delay.
Flat timing across a hierarchy does not apply, because the block has one
level. A target that is not yet met is listed in ``signoff/pending`` with its
figure.

RTL freeze
----------

RTL freeze is declared at commit 9dff396, the last commit that changed
``rtl/``, after the first full pass (run r04: routed GDS, one whole
``signoff run`` in both modes at every corner, the project's own scripts
run, coverage 99.6%). The full pass called for no RTL change: structure,
equivalence, RTL match and gate simulation pass on the routed netlist, and
its three misses (setup by 11.9 ps on 8 endpoints, scan-enable slew, IR drop
0.14 points over) are left to the back end.

==================================  ==========================================
Item                                Frozen value
==================================  ==========================================
RTL commit                          9dff396 (8-slot configuration
                                    removed after freeze, see below)
``PREDECODE_SLOTS``                 16
Synthesized cells                   60,586 (sign-off's count in run r04;
                                    60,593 in the trial synthesis of r01)
Die (width x height)                133.92 x 174.15 um
Core (width x height)               129.60 x 168.48 um
Utilization outside the keep-out    53.04% at the floorplan; 54.06% with the
                                    netlist of 4e724e0 in the same outline
==================================  ==========================================

After freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit. One such change was made: the 8-slot
predecode configuration, which no committed test ran, was removed (review row
R17). It changes no logic at 16 slots, because the synthesized netlist is
identical to that of the frozen commit.
