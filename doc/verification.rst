Verification
============

The engine is verified at its ports by one self-checking testbench,
``bpe_tb`` in ``tb/bpe_tb.sv``, against a reference model written from
``doc/interface.rst``, the package ``bpe_model_pkg`` in ``model/bpe_model.sv``.
The testbench instantiates ``bpe`` as ``dut`` with its default parameters, so
it tests the 16-slot build. It drives every input, and at every rising edge of
``clk_core`` it hands the model the values that the edge samples. The model
predicts every transfer and fails the run on the first difference of each
kind.

You run the bench with Verilator, as sign-off does::

   signoff run signoff/bpe.toml --only design,bench

The monitors start judging a port at the first edge that samples its reset
low, so the runs also hold on a netlist that starts from random values. Each
run is selected by ``+test=NAME`` (and ``+seed=N`` where it matters), and
the list of runs is the ``bench.plusargs`` entry of ``design.json``. A run
prints its progress with the edge number, one ``FIGURE`` line for each figure
it measures, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a
run that passes 60,000 edges. The twelve runs take about 2.2 s of simulation
together on the RTL, well inside the 40 s that ``design.json`` allows.

Reference model
---------------

The model keeps the state that the specification makes visible: the intake
and issue schedule, the filter ways, replacement bits and the recent-hint
CAM, the reserved and held hint queue entries, the credits, the 16 tags with
their kinds, the records in request order, and the expected BTB entries. Its
``step`` function is called once an edge with the sampled ports, and it
checks the cycle that the edge ends before it applies the edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port or register
     - What the model checks
   * - ``evt_hint_new``, ``evt_hint_dup``
     - The exact edge and outcome of every decision, from the issue rule
       i(h) = max(t(h) + 1, i(h-1) + 1) and a filter and CAM that see every
       earlier decision
   * - ``dec_hint_ready``
     - Its value in every cycle, from the ready rule, with held entries freed
       by the record requests seen on the L2 port in that cycle
   * - L2 requests
     - A usable credit (one sampled at least two edges earlier), a tag that is
       not held and, when its last response was sampled at edge r, a request
       on the port after edge r+2 or later, record addresses in hint queue
       order, site addresses in
       descriptor order of the records in request order, no more than three
       records waiting or unpacking, no more than 64 compaction entries
       reserved, no request after the ``clk_core`` edge that follows
       the write that clears ``CTRL.FETCH_EN``, and the edge of the record
       request of a hint that finds the hint queue empty (see below)
   * - L2 responses
     - A held tag, whenever the response comes. A record line fills its
       record. A site line is predecoded with the mask of its descriptor and
       is taken or dropped two edges after the edge that samples it
   * - BTB port
     - The content of every valid lane against the expected entries in order,
       lanes held until taken, ``btb_valid[1]`` only with ``btb_valid[0]``,
       no entry at the output before its earliest edge, the pair and
       lone-entry rules, and the insertion latency
   * - Resets
     - Core outputs low after every edge that samples ``rst_core_n`` low, no
       beat taken at that edge, credits and responses ignored while it is low,
       ``dec_hint_ready`` first high after edge R+128
   * - Counter registers
     - The read value against the bench's own count of port events, within
       the window given below, and the counts from before a core reset for a
       read registered at the first edge that samples it

The model cannot see when an entry is written into the staging buffer, so it
takes the latest edge that the specification allows. An entry of a line
sampled at edge r is available at edge r+4, the edge at which the
specification writes the first entry of a line that finds the compaction
queue empty. The model writes at most four entries an edge, in order, and
writes an entry once the next entry is also available, or alone once every
earlier entry was taken at least two edges before. It writes nothing beyond
480 entries waiting, so the staging buffer always has room for what it
writes. An entry counts as staged from the edge after that write.

The checks built on this write edge need it to be no earlier than the
design's. That holds for every entry except one written alone, because the
design may still pair that entry with one from a line sampled before the
model's write, which is in its compaction queue but not yet available in the
model. The pair and lone-entry checks therefore judge only the second oldest
entry, which the model never writes alone while the oldest is waiting. The
insertion latency is measured only from an entry written with the next
entry, or written alone when no later line had been sampled by then.

Compaction room and refetches. Every site line enters predecode. The model
decides a line sampled at edge r at edge r+2, the edge that ends the cycle
in which the design holds its predecoded slots, and it decides by the line's
kept entries, not by its mask. A refetch is always taken, because it
reserved the entries of its whole mask when it was issued. Any other line is
taken when its kept entries fit in the 64 entries of the compaction queue
beside three counts:

* the kept entries of the lines taken before it that are still in the
  compaction queue after edge r+2,
* the masks of the refetches on the port after edge r+1 or earlier whose
  lines are not yet taken,
* the mask of the dropped line that waits for its refetch, the one with the
  lowest tag, when a line dropped at edge r+1 or earlier waits.

The model cannot see the design's compaction queue, so it bounds the first
count. An entry whose line was sampled at edge r-1 cannot be written into
the staging buffer by edge r+2, so it is surely in the queue, and so is every
entry behind the first 521 not yet taken at the BTB port (the staging buffer
and its read path hold no more). Any entry not yet taken may be in the
queue. The refetch count is exact. The waiting line is known when no open
line (below) has a lower tag than the lowest line known to be dropped. A
line whose kept entries fit beside the upper bounds must be taken, and one
whose kept entries do not fit beside the lower bounds must be dropped. A
line with no kept entry is always taken.

A line between the bounds is open. Its entries are expected but not yet
required, its tag counts as held, and the design's ports show the outcome. A
request with the line's tag and address is its refetch. An entry at the
output other than the line's next entry shows it dropped, and its next entry
shows it taken. A request that reuses its tag shows it taken, and so does a
new site request on the port after edge r+3 or later, because no new site
request is made once a line is dropped. Three edges with an empty queue, a
credit and no refetch in flight also show it taken, since a dropped line's
refetch would then be on the port after the second of them. A request that
matches an open line and is also the next descriptor's request could be
either, so the model then follows both readings in two copies and goes on
with the one that stays free of mismatches (after 4000 edges without a
mismatch in either, the refetch reading). STATUS may show fewer tags held
than the model by the number of open lines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - The run fails when
   * - Refetch timing
     - A refetch of a line dropped at edge r+2 is on the port after edge r+2
       or earlier.
   * - No new site request after a drop
     - A new site request is on the port after edge r+3 or later while the
       line sampled at edge r, known to be dropped, waits for its refetch.
       Record requests go on.
   * - Refetch with room
     - Three edges with an empty queue, a credit and no refetch in flight
       pass while a line known to be dropped waits, and no refetch comes.
       Refetches are accepted with ``FETCH_EN`` 0.
   * - Reservation
     - The masks of the refetches in flight and the entries surely in the
       queue add up to more than 64.
   * - Taken line fetched again
     - A site request repeats the tag and address of a line that the model
       holds taken, and no descriptor due has that address. The design has
       then dropped a line that the model had to read as taken, or a
       refetch. The model
       reports it, takes the line's entries off the expected list and counts
       the request as its refetch, so that the later checks and the line
       count stay meaningful.

Every response is accepted in the cycle it comes, because the port has no
ready signal, and the drain at the end of each run checks that every site
line's entries reached the BTB port, so no entry is lost. Site lines in the
rate figures are counted when the model sees them taken, and a line taken
back off by the last rule above is subtracted again.

The checks on the BTB port timing are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - The run fails when
   * - Earliest output
     - An entry of a line sampled at edge r is at the output after an edge
       before r+7, which is three edges after its earliest write at r+4.
   * - Pair
     - An edge k samples the BTB free and takes fewer than two entries while
       the model wrote the second oldest waiting entry at edge k-4 or
       earlier.
   * - Lone entry
     - An edge k takes a lone entry while the model wrote the next entry at
       edge k-4 or earlier.
   * - Insertion latency
     - ``btb_valid[0]`` is still low five edges after an edge that samples
       the BTB free with ``btb_valid[0]`` low and an entry staged.

The pair and lone-entry rows are the rules of the specification, applied
with the model's write edge. That edge is later than the design's for the
last entry before a pause in the site lines, so the checks are weaker than
the rules for that entry. The design meets the three rows above the latency
with no edge to spare, and fails them when any limit is moved by one edge.

The record request of a hint is timed when the hint is decided at edge d and
no earlier hint is held after that edge. The run fails if the request is on
the port after edge d or d+1, before the hint can be at the head. If a credit,
a free tag and a free record buffer are held after edge d+1 and ``FETCH_EN``
is 1, the run also fails unless the request is on the port after edge d+2.
When a site request is on the port after that edge instead, the check moves
on one edge at a time while site requests hold the port, as long as the
credit, tag and buffer are still held the edge before. When they are not
held after edge d+1, the check ends without a verdict.

Two of these conditions are not visible at the ports, so the model reads them
on the safe side:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - How the model decides it
   * - Free record buffer
     - Fewer than three records are requested and not finished. A record
       counts until four edges after its last site request, or after its
       line arrives when it lists nothing to fetch. The design passes with
       two edges here and fails with one, so four leave two to spare.
   * - ``FETCH_EN`` is 1
     - From the edge after a CTRL write that sets it takes effect, or from
       two edges after a cfg reset ends. From the start of any CTRL
       write that writes bit 0, the value counts as unknown.

A counter read registered at ``clk_cfg`` edge R must lie between the count at
edge R-2 and the count at edge R+1. After a clear, the count is taken from a
base that lies between the counts two edges before and five edges after the
edge at which the ``CNT_CLEAR`` write took effect.

Testbench models
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Behaviour
   * - Decode driver
     - Offers beats from a list, or a stream of full beats in which a set
       share of hints is new and the rest repeat one of the last 32 new keys.
       Lanes can be valid alone, cycles can be left idle, and the ignored hint
       bits carry random values.
   * - L2 model
     - Samples each request and answers it after a latency drawn from a set
       range, in order or shuffled among the responses that are due, with an
       optional gap between responses. After each core reset it gives its
       initial credits as one pulse a cycle from the first cycle after the
       reset, and it returns one credit with each response. It never has more
       than 63 credits given and unused. Credits can be withheld, responses
       frozen, and random credits and responses driven during a core reset.
   * - Record and line content
     - A record line is a fixed function of its address. Each descriptor
       selects a set number of branch slots of its site line and may add
       masked slots that hold no branch. Descriptors can be invalid or have an
       empty mask. Site lines mix every branch form with near misses (B.cond
       with bit 4 set, a BR with a stray bit, other instructions), and some
       site addresses sit at the ends of the address range so that targets
       wrap.
   * - BTB model
     - Free, busy, stalled (ready low), or random runs of each.
   * - AXI4-Lite master
     - One write and one read at a time on their own channels. The address
       and data of a write come together or either one first, and the
       response ready can be delayed. A monitor checks the ready flops, held
       responses, and the exact ``clk_cfg`` edge of every response (see
       below).

The workload's L2 model has a latency of 10 cycles from the edge that samples
a request to the edge that samples its response, answers in order, gives 16
initial credits, and returns one credit with each response. This gives a tag
round trip of 11 cycles, within the 14 that the full line rate needs.

The AXI monitor expects each response exactly one ``clk_cfg`` edge after the
edge at which the access became complete (both write channels, or the read
address). An access to a core register moves on by one ``clk_cfg`` edge at
every edge where the registered core reset is active, which is where
``rst_core_n`` was sampled low at the ``clk_core`` edge before. A core
register can therefore answer at the first edge that samples a core reset,
and a register on ``clk_cfg`` answers on time whatever the core reset does.

Bench figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Definition
   * - ``hints_per_kcycle``
     - Decode offers a full beat in every cycle, with 12% of hints new. Over
       4000 edges, starting 400 edges after the stream starts, the figure is
       the number of ``evt_`` pulses times 1000 divided by 4000. The run fails
       if the hint queue had fewer than four free entries in the window.
   * - ``lines_per_kcycle``
     - In the same window, with eight valid descriptors a record, one to
       three kept branches a line (two on average) and the BTB free, the
       number of site lines taken times 1000, divided by the window's edges
       less those that sampled a record line. The figure that the workload
       run prints is the lowest of this window and the cases of `Line rate`_.
   * - ``lines_with_records_per_kcycle``
     - The same site lines divided by all edges of the window. It is at most
       8/9 of 1000.
   * - ``entries_per_kcycle``
     - The BTB is held busy while the stream runs until 520 entries wait.
       Decode stops, ``CTRL.FETCH_EN`` is cleared, and the BTB is freed 60
       edges later. The window runs from the first free edge with two entries
       staged for as long as the BTB is free and two entries are staged. The
       figure is the entries taken in the window times 1000 divided by its
       edges.
   * - ``predecode_slots``
     - 16, the default of ``PREDECODE_SLOTS`` with which the bench
       instantiates the engine.
   * - ``insert_latency``
     - Printed by every run. The most edges from an edge that samples the BTB
       free, with ``btb_valid[0]`` low and an entry staged, to the edge after
       which ``btb_valid[0]`` is high.
   * - ``filter_latency``
     - Printed by every run. The most edges from the edge that takes a hint to
       the edge after which its ``evt_`` pulse is high. The model predicts
       each edge exactly, so the figure is also the design's.

A run fails if it measures no filter latency, no insertion latency or no
record request from an empty hint queue, so every run starts a few hints and
ends with a short drain of its own. Each run prints how many record requests
it timed this way.

Line rate
~~~~~~~~~

After the workload's window, the ``workload`` run measures the site line
rate in cases that the workload's content does not reach. Each case brings
the engine up again, streams full beats of new hints, answers every request
in order after a fixed tag round trip, gives a credit in every cycle in which
fewer than 63 are unused, and keeps the BTB free. Every record lists eight
sites. After 500 cycles the case counts the site lines taken over 3000
cycles, and its rate is that count times 1000 divided by the cycles that
carry no record response. A case below 1000 fails the run.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Case
     - Round trip
     - Site lines
     - Record response cycles
     - Rate
   * - Masks of 2, 3, 4, 5, 6, 8, 12 and 16 random slots, of which exactly
       two hold branches (each mask width a case)
     - 10
     - 2667
     - 333
     - 1000
   * - The same eight mask widths
     - 14
     - 2667
     - 334
     - 1000
   * - Masks of 16 slots as above, measured 500 cycles after a 400-cycle BTB
       stall that drops lines
     - 14
     - 2667
     - 333
     - 1000
   * - Bursts: masks of 16 slots, four lines of 16 kept branches and then 28
       lines of none, repeated
     - 14
     - 2667
     - 334
     - 1000

In the burst case the decode driver counts the new hint keys, and bits 1:0
of each key carry the count, so one record in four has bits 1:0 at 0. That
record lists four lines whose 16 slots all hold branches and then four lines
without a branch, and the other three records list eight lines without a
branch. Every line has a mask of 16 slots, so the stream averages two kept
branches a line. This is the failing case of review row R26. A line is charged
only its kept branches, and the compaction queue writes four entries a cycle
into the staging buffer, so the four lines of 16 kept branches fit and no
line is dropped. The RTL from before that fix (commit 4f5d613), which
charged every line its whole mask, gives 1055 site lines in 2869 cycles
without a record response in the same case, a rate of 367, with 460 lines
dropped in the window. Its ``workload`` run fails on that rate, and the model
reports each line that it dropped against the kept-count rule (``site line
... held taken since its decision at edge ... is fetched again``).

Runs
----

Every run starts with both resets, waits for the filter sweep, and ends by
draining all work, checking that no hint, record, site line or entry is left.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - What it drives and checks
     - Covers
   * - ``workload``
     - The sustained stream of the figures above, then the BTB burst, then the
       event counters against the bench's counts. Then the line rate with
       wide masks: for masks of 2, 3, 4, 5, 6, 8, 12 and 16 random slots, of
       which exactly two hold branches, at tag round trips of 10 and 14
       cycles, with a credit in every cycle that fewer than 63 are unused,
       full decode beats and the BTB free, the site lines taken over 3000
       cycles after 500 must be one per cycle without a record response; the
       same with masks of 16 slots at a round trip of 14 after a 400-cycle
       BTB stall that drops lines; and bursts of four lines of 16 kept
       branches and 28 lines of none at a round trip of 14 (`Line rate`_).
       The run's ``lines_per_kcycle`` figure is the lowest of the workload's
       window and these cases.
     - Throughput, R8 (both line windows), R14, R22, R23, R26, activity for
       power
   * - ``filter_hazards``
     - A hint whose raw tag is 0 first after reset and again after a core
       reset in mid-stream; a partial-tag alias of it; one set back to back;
       the same hint in both lanes and in consecutive single-lane beats; a
       hint equal to the one two or up to four places ahead, with way 0 being
       replaced while way 1 holds the later hint's tag; the CAM at 46 to 49 new
       hints; a random stream over 12 sets with mixed lanes and gaps.
     - Filter rules, R7, R15
   * - ``l2_stress``
     - Credits withheld while decode streams new hints until the queue is
       full, then released; the credit count with ``FETCH_EN`` 0; credits
       withheld in bursts; random credits and responses during a core reset.
       Then site lines answered after 70 to 110 cycles and records after 10,
       with 48 credits and shuffled responses, until all 16 tags are held by
       site fetches with a record waiting, and STATUS with responses frozen.
       Then lines of four kept branches with the BTB busy, until site
       fetches stall on dropped lines and refetches while all three record
       buffers stay filled for 200 edges, released in short free runs.
       Then records without valid descriptors answered in one or two edges,
       with 20% to 90% new hints and decode gaps, so that the hint queue is
       read as fast as it can while new hints arrive. Last, pairs of single
       hints 2 to 24 edges apart with one site a record, so that one record
       request from an empty hint queue meets a site request at its edge and
       must follow at the next edge.
     - R1, R2, R14, credit and tag rules, record buffer limit, hint queue
       order, record request latency
   * - ``l2_reorder``
     - Eight phases of 2500 edges with shuffled responses, latency 3 to 60, response gaps,
       withheld credits, invalid descriptors, empty masks, records without
       sites, and a random BTB.
     - Order of requests and entries under reordering
   * - ``btb_stress``
     - 320 site lines of one or two branches, 14 edges apart, each into an
       empty buffer, which measures the insertion latency at more than 300
       rows, through both banks and the change from row 255 to 0. Then random
       ready and busy patterns over a backlog, a buffer filled past 256 rows,
       and a long stall. Last, lines with masks of 16 slots behind a 800-edge
       BTB stall, which fills the staging buffer and drops lines, with
       ``FETCH_EN`` cleared during the stall: the refetches must go out with
       ``FETCH_EN`` 0. Then two phases of lines that keep 16 and one branch
       in turn (`Wide and narrow refetches`_).
     - R9, R12, R25, insertion latency, bank and row changes, the room kept
       for a waiting refetch
   * - ``sparse_lines``
     - Single-branch lines ten edges apart during BTB busy periods of 900,
       61, 25, 430 and 13 edges, each then released. Then lines of one to
       three branches one to four edges apart, with short BTB stalls, so that
       half rows meet an output that is being drained.
     - R4, R12
   * - ``dense_lines``
     - With the BTB busy, lines of three and of four kept branches must arrive
       at one line per edge that carries no record line (at least 0.95), and
       lines of eight at 4/8 (0.45 to 0.55), while staging has room.
     - R5, R3 (16-slot build)
   * - ``reset_core``
     - After one counter clear, a core reset alone in traffic, with random L2
       inputs during it, a counter read waiting through it and a STATUS read
       and a decode beat in the first cycle after it; counters after it;
       ``FETCH_EN`` 0 kept through a core reset; a reset during the sweep;
       a reset with entries held at the output. Then, while the core is held
       in reset, a write that clears ``CTRL.FETCH_EN``, an ID read and an
       unmapped write, which must answer before the reset ends, and a
       ``CNT_CLEAR`` write, which must wait; no L2 request until
       ``FETCH_EN`` is set again. Then eight counter reads, each with a core
       reset starting one edge later than the last, one of them registered
       at the first reset edge. A final clear.
     - R6, R13, core reset rules, register access during a core reset
   * - ``reset_cfg``
     - After three counter clears and ``FETCH_EN`` 0, a cfg reset alone in
       traffic, with a counter clear offered at its first edge, which must
       be discarded; a read and a write in the first cycle after it; CTRL back
       to 1 and requests resumed; counters unchanged. Then a cfg reset with a
       read response waiting and one with a write half taken.
     - R6, R13, cfg reset rules
   * - ``axi_regs_filter_off``
     - Every register and eight unmapped addresses, address bits 1:0,
       strobes, read-only and unmapped writes, either channel first, delayed
       response ready, CTRL read and written together, and every counter read
       during and after traffic, before and after clears that must not clear
       and one that must. Then the FILTER_OFF phases (`Filter off`_).
     - R11, register map
   * - ``random`` (two seeds)
     - Sixteen phases of 1500 edges that vary every knob above, with a core
       reset and a cfg reset among them.
     - Interactions

R3 is covered by the 16-slot build only. The 8-slot configuration was removed
from the RTL (R17), so the bench has no run for it. R10 and R16 are timing findings, covered by sign-off
and not by the bench.

Results
-------

These sign-off checks ran in the second pass of run r14 (release 1.3),
``make signoff-checks SIGNOFF_ARGS=--release``, on the RTL that decides a
site line by its kept entries, with the bench as described here.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``bench`` and ``coverage``
     - All twelve runs pass. Lines 99.6% (535 of 537) and branches 99.6%
       (246 of 247) are reached. The two lines left are the read of an
       address written in the same cycle in the macro model
       (``rtl/models/fakeregfile_128x64.sv`` line 29), on which the design
       must not depend.
   * - ``faults``
     - All nine faults are caught (see `Filter off`_).
   * - ``mutants``
     - 30 of 30 and 19 of 20 caught (see `Mutants`_).

The bench figures of that run are ``lines_per_kcycle`` 1000,
``hints_per_kcycle`` 1000, ``entries_per_kcycle`` 2000,
``lines_with_records_per_kcycle`` 889, ``insert_latency`` 2 and
``filter_latency`` 4.

Filter off
----------

``CTRL.FILTER_OFF`` came into release 1.1 as an ECO (``doc/eco.rst``), and
the RTL, model and bench hold it since release 1.2. The model follows the
bit as each decision sees it. When both write channels are held after
``clk_cfg`` edge E, the write takes effect at W = E+2 and applies to
decisions from edge W+1. A write due at an edge that samples ``rst_cfg_n``
low is dropped, and the second such edge C restores 0 for decisions from
edge C+1. While the bit is 1, every hint is new and is written into its set
and the CAM.

The run ``+test=axi_regs_filter_off`` runs the ``axi_regs`` sequence and
then the phases below. In ``axi_regs`` the three CTRL read-backs after
writes with bit 1 set expect it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - What it checks
   * - One set, bit set
     - Equal hints in one beat and back to back, all in one filter set:
       exactly the seven repeats are forced new, and the counters read back
       the decisions.
   * - The set after the bit clears
     - After 48 other keys have moved the CAM past the set, a repeated
       sequence finds one tag in both ways of the set, so one tag survives a
       replacement that would otherwise evict it.
   * - Switches in traffic
     - Ten switches each way in a stream of 90% repeats, with the write's
       order and lag varied. A repeat is decided at W and at W+1 in both
       directions (the run fails if any of the four cases is missing).
       ``CNT_HINT_DUP`` is unchanged while the bit is 1, and both counters
       are checked after each switch. Events, ready, request order, entries
       and both latencies are checked by the model throughout.
   * - Configuration reset
     - A cfg reset alone with the bit set, in traffic. A CTRL read offered in
       the first cycle after it returns ``00000001`` with OKAY, a repeat is a
       duplicate again at C+1, and a fresh key sent as a pair and then alone
       gives exactly two duplicates.

Five faults in ``tests/faults/filter_off_*.patch`` show that the bench
catches errors in the FILTER_OFF logic whatever the mutant draw: the bit
ignored by the decision, the bit one ``clk_core`` edge late, the bit kept
through a cfg reset, bit 1 not read back, and a forced-new hint not written
into the filter. Each fails ``axi_regs_filter_off``. Not covered by the
bench: the bit kept through a core reset, and bit 1 set with FETCH_EN 0 in
traffic. Four more show the same for the site fetch logic. The patches of
the first three below were written again for the fetch tracker that decides
a line one cycle after its response. The first two plant their error in the
new room check, and the third changes only its context.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Error planted
     - Runs that fail
   * - ``room_not_checked``
     - Every site line in predecode is taken whatever the room, so the
       compaction queue can overflow and lose entries
     - ``workload``, ``l2_stress``, ``btb_stress``, ``dense_lines``,
       ``random`` (both seeds)
   * - ``refetch_not_waited``
     - New site requests go on while a dropped line waits for its refetch
     - The same six
   * - ``refetch_room_not_kept``
     - A line in predecode is checked against the room without keeping the
       mask of the waiting refetch from it
     - ``l2_stress``, ``dense_lines``, ``random`` (both seeds)
   * - ``refetch_waits_fetch_en``
     - A refetch waits for FETCH_EN
     - ``btb_stress``

All nine are ``[[fault]]`` entries of ``signoff/bpe.toml``, and sign-off's
``faults`` check caught each of them on this RTL in run r14. Sign-off names the first run that fails, and the last column comes from
running all twelve runs on each faulty copy.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The latest run, the mutants check
of ``make signoff-checks`` in run r14 (release 1.3), gives these results:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent by sign-off
     - Survived
     - Required
   * - All modules
     - 30 of 30
     - 1
     - 0
     - 26 of 30
   * - Control logic
     - 19 of 20
     - 0
     - 1
     - 14 of 20

Each mutant that survived a run has its answer below. The numbers are those
of the run that drew it, and the draw changed with the site fetch change.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 104
     - ``~read_valid`` stuck at 0 in the bypass of the hint queue
       (``rtl/bpe_hint_queue.sv`` line 40), so a hint reaches the head two
       edges late
     - Caught by the record request timing. Every run fails, and sign-off
       names ``reset_cfg``.
   * - 103, and 104 in the latest draw
     - ``offer_last`` of the record unpacker stuck at 1
       (``rtl/bpe_record_unpack.sv`` line 143), so a buffer counts as taken
       while any of its sites is offered, not only its last
     - Changes no port, shown by the proof below. It stays a survivor in the
       sign-off report, whose own search does not settle it.
   * - 0 in the latest draw
     - Bit 0 of ``refetch_tag`` stuck at 0 where it selects the mask count
       of the waiting refetch (``rtl/bpe_fetch_track.sv`` line 113), so for
       an odd tag the room kept for it, and its own room check, use the
       count stored for the even tag below it
     - Caught by the wide and narrow refetch case of ``btb_stress``
       (`Wide and narrow refetches`_), applied by hand and in sign-off's
       mutants check of run r14. The runs before that case did not catch
       it.

An earlier site of a record is offered only from the buffer being unpacked,
which is still filled, so that buffer is not free in either copy. The check in
``tests/formal/record_unpack_offer_last`` proves this with SymbiYosys. You run
it with::

   tests/formal/record_unpack_offer_last/run_offer_last.sh

The script writes the mutant from ``rtl/bpe_record_unpack.sv``, then proves
by k-induction that the unit and the mutant drive the same outputs under the
handshakes of the fetch tracker (``tracker_environment.sv``). Those handshakes
reserve only a free buffer, fill only a reserved one, and take a site only
while one is offered. The unit is read as it stands, clock gates included, so
each clock phase is a step of the proof. The script then checks that a false
claim fails under the same handshakes. That claim says that no earlier site
is ever offered from the next buffer to allocate, which is where the mutated
term is true. The script prints ``OFFER-LAST PASS`` only when the proof passes and the false
claim fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Proof, tracker handshakes
     - PASS, by k-induction
     - 17 s
   * - False claim
     - FAIL at step 7
     - 1 s
   * - Proof with ``--any-fill``, where a fill may name any buffer
     - UNKNOWN, the induction fails, so the script fails
     - 55 s

Wide and narrow refetches
~~~~~~~~~~~~~~~~~~~~~~~~~

The room that a dropped line keeps back while it waits, and the room that
its refetch waits for, are both the popcount of its own mask. A design
that took the count of another held line passed the runs before this case
(mutant 0 above). The last part of
``btb_stress`` gives the descriptors of each record masks of 16 slots and of
one slot in turn, with every slot a branch, so lines that follow each other
on the port keep 16 and one branch and usually hold neighbouring tags. The
BTB is busy, so lines of 16 fill the compaction queue faster than it moves
into the staging buffer, and lines are dropped while the queue is nearly
full. Which later lines fit then depends on the mask of the waiting line.
The BTB is then freed for one to four edges at a time between runs of 20
busy edges, so the queue gains a little room in each free run. The two
phases start with the wide mask and with the narrow one, at L2 latencies
of 10 and 13. The run fails unless refetches on both even and odd tags had
a wider mask than the site line last requested with the other tag of their
pair, which the model counts from the requests. On this RTL it counts 37 on
even tags and 13 on odd tags.

The two forms of mutant 0 were applied by hand to a copy of the project,
with the bench and model of this version, and ``btb_stress`` was run with
Verilator on each copy and on the RTL as it stands:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - RTL
     - ``btb_stress``
   * - As it stands
     - Passes, with 52 and 55 refetches in the two phases.
   * - Room of a refetch taken from the even tag of its pair
       (``tag_count[{refetch_tag[3:1], 1'b0}]``)
     - Fails in the first phase. The first mismatch is ``MISMATCH edge
       15097: site request 251d2cd8b15 while the line 1e016cc2b63 of tag 4,
       dropped at edge 15094, waits for its refetch``, because lines were
       taken that the room of the waiting refetch had to drop. Work is left
       at the drains and the watchdog ends the run.
   * - Room of a refetch taken from the odd tag of its pair
       (``tag_count[{refetch_tag[3:1], 1'b1}]``)
     - Fails in the first phase. The first mismatch is ``MISMATCH edge
       15045: site lines and refetches reserve at least 65 compaction
       entries``, because a refetch went out before its mask fit. Work is
       left at the drains and the watchdog ends the run.

The case adds 1500 edges to the run's 15,000, and about a fifth to its
simulation time. The sign-off mutants check was not run again with this
case, so the counts in the table above are those of the run before it.

Tag reuse
---------

The tag reuse case was first a miss. With all 16 tags held and the only free
tag coming from a response sampled at edge d+1, the record request of a hint
decided at edge d was due after edge d+2 under the first wording, and the
design sends it one edge later::

   MISMATCH edge 4087: record request of the hint decided at edge 4084 not on the port after edge 4086, the port was free

The specification now states that a tag whose response is sampled at edge r
is free after edge r+1, as the design has it, and the model counts tags that
way. The case runs as the second phase of ``+test=l2_reorder`` and passes.
A site line is taken only at edge r+2, but when no other tag is free the
design gives its tag to a request in the cycle that ends at that edge, so a
site tag is reused as early as a record tag. The model accepts the reuse on
the port after edge r+2 and fails a request that reuses a tag earlier.

Choices in the specification
----------------------------

Where the specification leaves room, the bench takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reading
   * - BTB transfer at the first edge that samples a core reset
     - It completes, because ``btb_valid`` was high before that edge, and its
       content is checked.
   * - Counter read value
     - An event may be counted at the edge after which it shows at the
       ports, and the register may take the counter's value after the edge
       that registers the data. This sets the upper bound one edge after
       that edge.
   * - Core register access after a core reset
     - A waiting access completes at the first ``clk_cfg`` edge at which the
       registered core reset is no longer active, because an access waits
       only while it is active.
   * - Staging writes
     - No entry is written before the edge r+4 of its line, and four entries
       move at every edge while they are available and the staging buffer
       has room.
   * - Free tag in the record request timing
     - A tag is free after the edge that samples its response, as the tag
       rule says, so a response sampled at edge d+1 gives the free tag that
       makes the request due after edge d+2.
   * - Release of a record buffer
     - Not given. The model counts a buffer as held for four edges after
       its record is finished, as in the table above.

Not covered
-----------

* Counter wrap at 2^32 and the 63-credit limit from the engine's side beyond
  the credit count register.
* The scan chains and ``scan_en``, which a netlist-level run covers
  (``tests/scan_shift``).
* Exact compaction timing for a lone entry while other rows are staged,
  which the specification does not fix.
* The rate at which the hint queue feeds record requests while earlier hints
  are held. The specification fixes only the request of a hint that finds
  the queue empty, so a hint queue that is slower behind a held hint but
  keeps the order passes.
