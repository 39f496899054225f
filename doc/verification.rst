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
run that passes 60,000 edges. The twelve runs take about 1.6 s of simulation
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
       not held, record addresses in hint queue order, site addresses in
       descriptor order of the records in request order, no more than three
       records waiting or unpacking, no more than 64 compaction entries
       reserved, no request after the ``clk_core`` edge that follows
       the write that clears ``CTRL.FETCH_EN``, and the edge of the record
       request of a hint that finds the hint queue empty (see below)
   * - L2 responses
     - A held tag; a record line fills its record, a site line is predecoded
       with the mask of its descriptor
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

Compaction room and refetches. The model cannot see the design's compaction
queue, so it bounds it: an entry whose line was sampled less than four edges
before is surely in the queue, and so is every entry behind the first 521
not yet taken at the BTB port (the staging buffer and its read path hold no
more); any entry not yet taken may be. With refetches in flight counted in
full, and the waiting refetches counted from none to all, a site line whose
mask fits beside the upper bound must be taken, and one whose mask does not
fit beside the lower bound must be dropped. A line between the bounds is
open: its entries are expected but not yet required, and the design's port
shows the outcome. A request with the line's tag and address is its refetch,
an entry at the output other than the line's next entry shows it dropped,
its next entry shows it taken, a new site request on the port two edges or
more after its response shows it taken (no new site request is made while a
dropped line waits), and three edges with an empty queue, a credit and no
refetch show it taken. A new site request while a line that the model knows
dropped waits fails the run, and so does a line known dropped that four edges
with an empty queue, a credit and no refetch in flight pass without its
refetch. Refetches are accepted with ``FETCH_EN`` 0. A request that matches an
open line and is also the next descriptor's request could be either, so the
model then follows both readings in two copies and goes on with the one that
stays free of mismatches (after 4000 edges without a mismatch in either, the
refetch reading). STATUS may show fewer tags held than the model by the
number of open lines. The sum of refetch reservations and the entries surely
in the queue must never exceed 64. Site lines in the rate figures are counted
when the model sees them taken.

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
       figure is the number of site line responses times 1000, divided by the
       window's edges less those that sampled a record line.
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
       cycles after 500 must be one per cycle without a record response; and
       the same with masks of 16 slots at a round trip of 14 after a 400-cycle
       BTB stall that drops lines. The run's ``lines_per_kcycle`` figure is
       the lowest of the workload's window and these cases.
     - Throughput, R8 (both line windows), R14, R22, R23, activity for power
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
       ``FETCH_EN`` 0.
     - R9, R12, R25, insertion latency, bank and row changes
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
traffic. Four more show the same for the site fetch logic: every line taken
whatever the room (``room_not_checked``: fails ``workload``,
``l2_stress``, ``btb_stress``, ``dense_lines`` and ``random``), new site
requests made while a dropped line waits (``refetch_not_waited``: the
same five), the waiting refetch's room not kept from new lines
(``refetch_room_not_kept``: ``l2_stress`` and ``dense_lines``), and a
refetch that waits for FETCH_EN (``refetch_waits_fetch_en``:
``btb_stress``). All nine are ``[[fault]]`` entries of ``signoff/bpe.toml``,
and sign-off's ``faults`` check caught each of them in run r13.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The latest run of
``signoff run --only coverage,mutants`` gives these results:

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

Each mutant that survived an earlier run has its answer below.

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
   * - 103
     - ``offer_last`` of the record unpacker stuck at 1
       (``rtl/bpe_record_unpack.sv`` line 143), so a buffer counts as taken
       while any of its sites is offered, not only its last
     - Changes no port, shown by the proof below. It stays a survivor in the
       sign-off report, whose own search does not settle it.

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
