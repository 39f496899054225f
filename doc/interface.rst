Interface specification
=======================

The branch prefetch engine (``bpe``) has one AXI4-Lite configuration port on
``clk_cfg`` and four streaming interfaces on ``clk_core``. This document gives
what you see at each port and register, cycle by cycle where the behaviour is
fixed, and says where the order or timing is left free. A testbench can be
written from it without the RTL.

An *edge* is a rising edge of ``clk_core`` unless ``clk_cfg`` is named. A
signal "after edge k" is its value in the cycle between edge k and edge k+1.
A transfer "at edge k" completes when edge k samples both handshake signals
high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1176 ps (850 MHz)
   * - ``clk_cfg``
     - in
     - 1
     -
     - Configuration clock, ``clk_core`` divided by two, rising with every
       other rising edge of ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Core reset, active low, synchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg
     - Configuration reset, active low, synchronous
   * - ``dec_hint_valid``
     - in
     - 2
     - clk_core
     - Lane valid bits of a decode beat
   * - ``dec_hint0``, ``dec_hint1``
     - in
     - 64 each
     - clk_core
     - Hint of lane 0 and lane 1
   * - ``dec_hint_ready``
     - out
     - 1
     - clk_core
     - The engine takes a beat at the next edge
   * - ``l2_req_valid``
     - out
     - 1
     - clk_core
     - A request is issued in this cycle
   * - ``l2_req_kind``
     - out
     - 1
     - clk_core
     - 0 record line, 1 site line
   * - ``l2_req_tag``
     - out
     - 4
     - clk_core
     - Request tag
   * - ``l2_req_addr``
     - out
     - 42
     - clk_core
     - Line address (byte address bits 47:6)
   * - ``l2_req_credit``
     - in
     - 1
     - clk_core
     - One request credit for each cycle in which it is high
   * - ``l2_rsp_valid``
     - in
     - 1
     - clk_core
     - A response line is on the bus
   * - ``l2_rsp_tag``
     - in
     - 4
     - clk_core
     - Tag of the request being answered
   * - ``l2_rsp_data``
     - in
     - 512
     - clk_core
     - The 64-byte line, byte i at bits 8i+7:8i
   * - ``btb_valid``
     - out
     - 2
     - clk_core
     - Lane valid bits of the insertion port
   * - ``btb_entry0``, ``btb_entry1``
     - out
     - 64 each
     - clk_core
     - BTB entries, lane 0 older than lane 1
   * - ``btb_ready``
     - in
     - 1
     - clk_core
     - The BTB write port can take entries
   * - ``btb_busy``
     - in
     - 1
     - clk_core
     - The BTB serves a demand lookup in this cycle
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``evt_hint_new``, ``evt_hint_dup``
     - out
     - 1 each
     - clk_core
     - One-cycle pulse at each filter decision
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - Scan chain ends; ``scan_out`` is driven low until the chains are
       stitched after placement

Every output is driven from a flop. Every input is sampled by a flop, except
``btb_ready`` and ``btb_busy`` (see `BTB insertion`_).

Formats
-------

.. list-table:: Hint (``dec_hint0``, ``dec_hint1``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Ignored
   * - 47:6
     - Record line address (the filter key)
   * - 5:0
     - Ignored

A record line holds eight site descriptors. Descriptor d is at bits
64d+63:64d of the line.

.. list-table:: Site descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62:58
     - Ignored
   * - 57:42
     - Slot mask; bit 42+s selects slot s
   * - 41:0
     - Site line address

A site line holds sixteen 32-bit instruction slots. Slot s is the word at bits
32s+31:32s of the line, and its program counter (PC) is the 48-bit value
{line address, s[3:0], 2'b00}.

.. list-table:: BTB entry (``btb_entry0``, ``btb_entry1``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - Kind (table below); 0 means no entry
   * - 60:46
     - PC bits 16:2
   * - 45:0
     - Target bits 47:2; 0 for kinds 4 to 6

A slot is kept when its mask bit is set and its word is one of the A64
branches below. Any other word is dropped. The direct target is the slot PC
plus the sign-extended offset shifted left by two, modulo 2^48.

.. list-table:: Branch decode
   :header-rows: 1

   * - Instruction
     - Match on word w
     - Kind
     - Offset
   * - B
     - w[31:26] = 000101
     - 1
     - w[25:0]
   * - BL
     - w[31:26] = 100101
     - 2
     - w[25:0]
   * - B.cond
     - w[31:24] = 0x54 and w[4] = 0
     - 3
     - w[23:5]
   * - CBZ, CBNZ
     - w[30:25] = 011010
     - 3
     - w[23:5]
   * - TBZ, TBNZ
     - w[30:25] = 011011
     - 3
     - w[18:5]
   * - BR
     - w & 0xFFFFFC1F = 0xD61F0000
     - 4
     - none
   * - BLR
     - w & 0xFFFFFC1F = 0xD63F0000
     - 5
     - none
   * - RET
     - w & 0xFFFFFC1F = 0xD65F0000
     - 6
     - none

Kind 7 is never produced.

Decode intake and duplicate filter
----------------------------------

A beat is taken at edge k when ``dec_hint_ready`` is high after edge k-1 and
``dec_hint_valid`` is not zero. Either lane can be valid alone. The valid
hints of a beat are handled lane 0 first, one hint a cycle, in the order they
were taken.

Issue and decision timing. Hint h, taken at edge t(h), is issued to the filter
at edge i(h) = max(t(h) + 1, i(h-1) + 1), where h-1 is the hint taken before
it. Its decision is registered at edge i(h) + 1, so exactly one of
``evt_hint_new`` and ``evt_hint_dup`` is high after that edge, for one cycle.
The filter never stalls. The filter latency of h is i(h) + 1 - t(h) cycles,
2 for lane 0 of a beat taken into an empty intake, and never more than 4.

Ready rule. Let n(k) be the number of taken hints not yet issued after edge
k, and f(k) the number of hint queue entries that are neither held nor
reserved after edge k. ``dec_hint_ready`` is a flop. After edge k it is high
exactly when all of these hold:

* ``rst_core_n`` was sampled high at edge k, and by the edge before it,
* the filter clearing sweep is complete (see `Resets`_),
* n(k) is at most 2,
* f(k) is at least 4.

A taken beat reserves one entry for each valid lane at the edge that takes
it. A duplicate returns its entry at its decision edge. A new hint turns its
reservation into a held entry at its decision edge. A held entry is freed at
the edge after which its record request is on the L2 port. The hint queue
holds 128 entries. With a continuous supply of full beats and room in the
queue, a beat is taken every second cycle, which is one hint a cycle.

Duplicate decision. Each hint's key is bits 47:6 of the hint. Decisions are
made in the order hints were taken, and each decision sees every earlier
decision, whatever the pipeline spacing. A hint is a duplicate when either
of these holds, and new otherwise:

* its key equals the key of one of the last 48 new hints since the core reset
  (the recent-hint CAM),
* its partial tag is stored in one of the two ways of its filter set.

From the 42-bit key, the set (8 bits) and partial tag (32 bits) are::

   set      = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24]
   tag_raw  = key[39:8] ^ {30'b0, key[41:40]}
   tag      = (tag_raw == 0) ? 32'h1 : tag_raw

Tag value 0 marks an empty way and is never produced by the hash, so a way
cleared by the sweep never matches.

On a new hint, the engine writes its tag into the way named by the set's
replacement bit, inverts that bit, and writes the key into the CAM entry
named by the fill pointer, which then advances by one, modulo 48. A duplicate
changes no state. Two equal hints in one beat give lane 0 new (if it is new)
and lane 1 duplicate. A hint that meets a write to its own set still in
flight sees the result of that write.

After a core reset every way holds 0, every replacement bit is 0 (way 0 is
written first), every CAM entry is empty and the fill pointer is 0.

Hint queue and record fetch
---------------------------

Each new hint enters the hint queue in decision order. A record request for
the hint at the head is issued when the engine holds an L2 credit, a free
tag and a free record buffer, and ``CTRL.FETCH_EN`` is 1. Record requests
leave in hint queue order, with ``l2_req_kind`` 0 and ``l2_req_addr`` equal
to the key.

Timing. A new hint decided at edge d, with no earlier hint held in the
queue, is at the head from edge d+1. If a credit, a free tag and a free
record buffer are held after edge d+1 and FETCH_EN is 1, its record request
is on the port after edge d+2, unless a site request takes the port at that
edge, in which case it follows at the next edge the port is free.
A record buffer is free again after the edge after which the last site
request of its record is on the port. A record that lists no site frees its
buffer after edge r+2 when its response is sampled at edge r, or later if
the records before it are still being unpacked.

L2 requests and credits
-----------------------

``l2_req_valid`` is high for one cycle for each request. There is no ready
signal. The L2 samples the request at the edge that ends that cycle.
``l2_req_kind``, ``l2_req_tag`` and ``l2_req_addr`` are undefined when
``l2_req_valid`` is low.

* Credits. A cycle with ``l2_req_credit`` high gives the engine one credit.
  Every request uses one. The engine holds none after a core reset and counts
  up to 63; the L2 must never have more than 63 credits given and unused. A
  credit and a request in one cycle are both counted. A credit sampled at
  edge k can be used by a request that appears after edge k+1 at the
  earliest.
* Tags. The engine has 16 tags, shared by both kinds. A record tag is held
  from its request until the edge that samples its response. A site tag is
  held until the edge that takes its line, two edges after the edge that
  samples the response (see compaction room below), and the tag of a dropped
  line until the edge that takes the line of its refetch. For both kinds, a
  tag whose response is sampled at edge r, and whose line is not dropped,
  can be used by a request on the port after edge r+2. Which free tag is
  chosen is free.
* Kinds. Record and site requests share the port. Each kind leaves in its own
  order (record requests in hint queue order, site requests in descriptor
  order); how the two kinds interleave is free. Site requests of one record
  are never overtaken by those of a later record. A refetch repeats an
  earlier site request and can follow later ones.
* Responses. The L2 answers each request once, in any order, with a
  ``l2_rsp_valid`` cycle carrying the request's tag. Responses are never
  back-pressured, and none is lost: a record request holds its record buffer
  from issue, and a site line whose kept branches find no room in the
  compaction queue is dropped and fetched again. A response with a tag that
  is not held is a protocol error, and the engine's behaviour is then
  undefined.
* A record response fills the record buffer reserved for it. Records are
  unpacked in the order of their requests, whatever order their responses
  arrive in, and the descriptors of a record are handled in index order, one
  a cycle at most. A
  descriptor whose valid bit is 0, or whose mask is 0, is skipped and makes
  no request. Every other descriptor gives one site request, with
  ``l2_req_kind`` 1 and ``l2_req_addr`` equal to the descriptor's line
  address.
* A site request is issued when the engine holds a credit and a free tag,
  ``CTRL.FETCH_EN`` is 1 and no dropped line waits for its refetch. The tag
  of a line taken at the edge that puts the request on the port counts as
  free. A site request reserves no room.
* Compaction room. Every site line sampled at edge r enters predecode, and
  at edge r+2 it is taken or dropped by its kept branches k (the masked
  slots that hold a branch). It is taken when k entries fit in the
  compaction queue's 64 beside: the kept branches of lines taken at edge r+1
  or earlier that are not written into the staging buffer at edge r+2 or
  earlier; popcount(mask) of every refetch that is on the port after edge
  r+1 or earlier and whose line is not taken at edge r+1 or earlier; and
  popcount(mask) of the dropped line that waits for its refetch, if any (the
  one with the lowest tag), when that line was dropped at edge r+1 or
  earlier. A line with no kept branch is always taken. So an entry written
  into the staging buffer at edge w is free for the line taken at edge w,
  and a taken line holds its k entries from the edge that takes it until
  they are written into the staging buffer. A refetch's line is always
  taken, and its popcount(mask) entries are held from the edge after which
  the refetch is on the port until that line is taken, when its k entries
  replace them.
* Refetch. A site line that is not taken is dropped: none of its slots is
  kept, and its tag stays held. A refetch is a site request with that tag
  and the line's address. The dropped line with the lowest tag is refetched
  first, ahead of any new request, when the engine holds a credit and its
  popcount(mask) entries fit beside the first two counts above: a refetch
  on the port after edge e is checked against the counts that apply to the
  line taken at edge e, and that line is checked beside it. So an entry
  written into the staging buffer at edge e is free for a refetch on the
  port after edge e. A refetch completes a request already made, so it does
  not wait for ``CTRL.FETCH_EN``. A line dropped at edge d can be refetched
  by a request on the port after edge d+1 at the earliest, and no new site
  request is on the port after edge d+1 or later until every dropped line
  is refetched; record requests go on.

Throughput bounds:

* One request a cycle. A record of eight sites costs one response cycle in
  nine, so the sustained site line rate is at most 8/9 of the bus.
* Full line rate needs a tag round trip, from the edge after which a request
  is on the port to the edge that samples its response, of at most 14
  cycles. Longer round trips limit the rate to 16 / (round trip + 2) lines a
  cycle.
* A line is dropped only when kept branches or refetches fill the
  compaction queue, which happens only after lines have kept more than four
  branches a cycle for long enough to fill it, or while the staging buffer
  has no room. With lines of at most four kept branches and staging room,
  site lines enter predecode at one a cycle for any mask and any tag round
  trip of up to 14 cycles. Lines with k kept branches, k more than four,
  pass at 4/k lines a cycle at most. After drops, new site requests wait
  until every dropped line is refetched.
* The engine has three record buffers, so record fetches run ahead of site
  fetches by up to two records.

Predecode and insertion order
-----------------------------

Every site line response enters predecode in the cycle after the edge that
samples it. The kept slots of a taken line (see the compaction room rule of
the L2 ports) become BTB entries, and entries leave in the order their site
lines were taken, and in slot order within a line. A dropped line's slots
are discarded, and its entries come from its refetch. Record lines are never
predecoded.

Up to four entries a cycle move from the compaction queue into the staging
buffer, two rows of two entries, one row to each bank. At an edge, four
entries move when four or more wait and the staging buffer has room for two
rows, else two when two or more wait and it has room for one row. A single
entry moves only as the timing paragraph below says. Lines with k kept
branches, k more than four, therefore pass at 4/k lines a cycle at most;
the compaction queue holds bursts, and a line that finds no room is dropped
and refetched. The staging buffer holds 256 rows, 512 entries, and the
read path behind it (bank mux register, skid and output register) holds up
to nine entries more.

Timing. An entry written into the staging buffer at edge w is *staged*
after edge w. The first entry of a site line sampled at edge r, when no
earlier entry is in the compaction queue and the staging buffer has room, is
written at edge r+4. A single entry without a partner is written only when it
is the only entry in the compaction queue, the staging buffer holds no rows
and the output path has room for it. Otherwise it waits in the compaction
queue for the next entry.

BTB insertion
-------------

An entry pair is taken at edge k when ``btb_valid[0]``, ``btb_ready`` and not
``btb_busy`` are all high in the cycle before edge k. Both lanes are taken
together. The engine yields in every cycle that the BTB is busy.

* ``btb_valid[1]`` is high only with ``btb_valid[0]``.
* Until it is taken, ``btb_valid[0]`` and ``btb_entry0`` hold. A valid
  ``btb_entry1`` also holds. ``btb_valid[1]`` can rise while lane 0 waits,
  when the next entry reaches the output; lane 1 then carries that entry.
* ``btb_entry0`` is undefined when ``btb_valid[0]`` is low, and
  ``btb_entry1`` when ``btb_valid[1]`` is low.

Rate and latency:

* An entry written at edge w can be at the output after edge w+3. At an
  edge k that samples the BTB free, two entries are taken whenever the two
  oldest entries not yet taken were both written at edge k-4 or earlier.
* A lone entry is taken at edge k only when the next entry in order was
  written at edge k-3 or later, or not yet.
* Insertion latency. From an edge that samples the BTB free (``btb_ready``
  high, ``btb_busy`` low) with entries staged and ``btb_valid[0]`` low, the
  first entry is at the output after at most five edges, across either bank
  and any row change, 255 to 0 included. Counted from the edge after the
  entry's write, the design gives two.

Configuration registers
-----------------------

The slave handles one write and one read at a time, each independently.

* Write. ``axi_awready`` and ``axi_wready`` are flops. Each is high while its
  channel holds nothing. The address and data may arrive in either order or
  together. Once both are held, the write takes effect at the next
  ``clk_cfg`` edge and ``axi_bvalid`` rises after it; ``axi_awready`` and
  ``axi_wready`` rise again after the edge that takes the response.
* Read. ``axi_arready`` is a flop, high while no read is held. The data is
  registered at the next ``clk_cfg`` edge, with ``axi_rvalid``, and held
  until ``axi_rready``.
* A write and a read of one register in flight together: the order is free.
* A write to CTRL takes effect at a ``clk_cfg`` edge W, which is also a
  ``clk_core`` edge. The core follows from edge W+1, so a request on the L2
  port after edge W+1 or later obeys the new FETCH_EN, and a hint decision
  registered at edge W+1 or later obeys the new FILTER_OFF. A request on the
  L2 port after edge W or earlier obeys the old FETCH_EN, and a decision
  registered at edge W or earlier the old FILTER_OFF.
* Address bits 1:0 are ignored. ``axi_wstrb`` selects bytes of a write.
* Unmapped addresses read 0 and answer SLVERR (2'b10). A write to an unmapped
  or read-only register answers SLVERR and changes nothing. Other accesses
  answer OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x42504501
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - Bit 0 FETCH_EN: when 0, no new L2 request is issued (refetches of
       dropped site lines go on). Bit 1
       FILTER_OFF: when 1, every hint is decided new (see `Filter off`_).
       Other bits read 0
   * - 0x008
     - STATUS
     - RO, core
     -
     - Bits 7:0 hint queue entries held, bits 12:8 tags held, bit 13 filter
       sweep in progress
   * - 0x00C
     - CREDITS
     - RO, core
     - 0
     - Bits 5:0 L2 credits held
   * - 0x010
     - CNT_CLEAR
     - WO, core
     -
     - Writing 1 to bit 0 clears every event counter; reads return 0 with OKAY
   * - 0x020
     - CNT_HINT_NEW
     - RO, core
     - 0
     - New hint decisions
   * - 0x024
     - CNT_HINT_DUP
     - RO, core
     - 0
     - Duplicate hint decisions
   * - 0x028
     - CNT_RECORD_REQ
     - RO, core
     - 0
     - Record requests issued
   * - 0x02C
     - CNT_SITE_REQ
     - RO, core
     - 0
     - Site requests issued, refetches included
   * - 0x030
     - CNT_ENTRIES
     - RO, core
     - 0
     - Entries taken by the BTB
   * - 0x034
     - CNT_YIELD
     - RO, core
     - 0
     - Cycles in which ``btb_valid[0]`` and ``btb_busy`` are both high

Filter off
~~~~~~~~~~

``CTRL.FILTER_OFF`` is for performance debugging. While it is 1, every hint
is decided new and is then handled exactly as any new hint: it holds a hint
queue entry from its decision edge and is fetched, its tag is written into
its filter set and its key into the CAM, ``evt_hint_new`` is high after its
decision edge and ``CNT_HINT_NEW`` counts it. ``evt_hint_dup`` stays low and
``CNT_HINT_DUP`` does not count. Issue and decision timing, the filter
latency, the ready rule and the insertion order and latency are the same as
with the bit at 0.

A hint whose decision is registered at the write's edge W is decided with
the old value, and every hint decided at edge W+1 or later with the new one.
Because a duplicate written while the bit is 1 stores its tag and key again,
a set can then hold one tag in both ways and the CAM one key in two entries.
Once the bit is 0 again, every hint is decided by the rule above, on the
filter and CAM contents that these writes left. With the bit at 0 the engine
behaves exactly as without it.

Counters are 32 bits, wrap, and run on ``clk_core``. An event in the cycle
after edge c is in its counter after edge c+2 at the latest. A read of a
counter, STATUS or CREDITS returns the fields as they stand after the
``clk_core`` edge before the ``clk_cfg`` edge that registers the data.
STATUS counts a held hint queue entry from its decision edge until the edge
after which its record request is on the port, and a tag from the edge after
which its request is on the port until edge r+1 for a record response
sampled at edge r, and until edge r+2 for a site line sampled at edge r and
taken (for a dropped line, the line of its refetch). CREDITS counts a credit
sampled at edge k from edge k+1 until the edge after which the request that
uses it is on the port. An access to a
register marked core, a SLVERR write to one included, waits while the
registered core reset is active (see `Resets`_). An access that completes at
the first edge that samples ``rst_core_n`` low returns the values from before
the reset. A counter clear takes effect within four ``clk_core`` cycles of
the ``clk_cfg`` edge after which ``axi_bvalid`` rises for the write, even if a
configuration reset follows; events in those cycles may or may not be
counted.

Clocks
------

``clk_cfg`` rises with every other rising edge of ``clk_core``, in phase at
the ports. Paths between the two clocks are synchronous paths of one
``clk_core`` period. The skew between the two clock ports at the block's
boundary must stay within 20 ps either way; the constraints add it to the
uncertainty of the paths between the clocks.

Resets
------

Both resets are synchronous and registered at their pins. Let R be the first
edge of a clock that samples its reset high again.

Core reset alone (``rst_core_n`` low for at least two ``clk_core`` edges):

* ``dec_hint_ready``, ``l2_req_valid``, ``btb_valid``, ``evt_hint_new`` and
  ``evt_hint_dup`` are low after the first edge that samples the reset low.
  A beat offered at that edge is not taken.
* Every core state is cleared: intake, filter (by a sweep), CAM, hint queue,
  credits, tags, record buffers, compaction queue, staging buffer, output
  and event counters.
* L2 responses and credits sampled while the reset is low are ignored. The
  L2 side is reset with the engine, so no response of an earlier request
  arrives after R.
* The filter sweep clears the 128 rows of both banks in the 128 edges after
  R. ``dec_hint_ready`` is first high after edge R+128, so the first beat
  can be taken at edge R+129.
* Configuration registers keep their values. A core register access waiting
  for the reset completes at the first ``clk_cfg`` edge after R.

Configuration reset alone (``rst_cfg_n`` low for at least two ``clk_cfg``
edges):

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low after the first
  ``clk_cfg`` edge that samples the reset low; ``axi_bvalid`` and
  ``axi_rvalid`` are low from then too. A transfer offered at that edge is
  discarded, and its response is never sent. A write that would take effect
  at that edge is dropped too, with no effect and no response.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high again after the
  second ``clk_cfg`` edge that samples the reset high.
* CTRL returns to its reset value (FETCH_EN 1, FILTER_OFF 0) at the second
  ``clk_cfg`` edge C that samples the reset low. The core follows as after a
  write at C: a decision registered at ``clk_core`` edge C+1 or later obeys
  FILTER_OFF 0, and one registered at C or earlier the value from before.
* The core keeps running. Event counters keep their values.
* A reset of either domain alone never issues a command to the core, such as
  a counter clear, whatever commands came before it.

Scan
----

``scan_en`` high shifts every chain by one bit on each rising edge of its
clock. There are 16 chains: 15 on ``clk_core`` and one on ``clk_cfg``. In the
RTL ``scan_out`` is tied low; the chains are stitched after placement and
their order and lengths are recorded in the run records. In functional mode
``scan_en`` is held at 0.
