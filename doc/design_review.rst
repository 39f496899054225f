Design review
=============

The plan in ``doc/plan.rst`` was reviewed against the requirements by working
concrete cases through it cycle by cycle, and by recomputing its budgets. Each
row below is a fault that such a case showed, with the fix that was made to
the plan. Rows R1 to R11 came from the first review. Rows R12 to R16 came from a
second review of the corrected plan. Row R17 came from checking the frozen
RTL against its committed tests. Rows R18 to R21 came from a review of the
FILTER_OFF ECO plan (``doc/eco.rst``) by working cases through the patched
RTL, the patch script and the released databases. Rows R22 to R25 came from
a review of the site fetch change (compaction room checked when a line
arrives, dropped lines refetched), by a cycle model of the specification's
rules and a port-level bench of the RTL, and rows R26 to R28 from a second
review of the changed RTL. No requirement was eased.

The bench runs are named by their plus-arguments (``+test=NAME``) and are
described in ``doc/verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ready counted room only for the hints already in flight. With two free
       hint queue entries and no L2 credits, a beat is taken and a second one
       lands before the ready flop falls. The third new hint has no entry, so
       it is lost or the filter stalls past four cycles.
     - Serious
     - Each beat reserves an entry per lane when taken, a duplicate returns its
       entry at the decision, and ``dec_hint_ready`` is set only when four
       unreserved entries remain.
     - ``+test=l2_stress``
   * - R2
     - With all 16 tags held by site fetches, a record fetch is issued on a
       reused tag, and a record is then predecoded as code or a code line is
       unpacked as descriptors.
     - Serious
     - Every request takes one of the 16 tags, and the tracker keeps a kind
       bit per tag.
     - ``+test=l2_stress``
   * - R3
     - With 8 predecode slots, a site line arriving in the cycle after another
       overwrites the response register before the second half of the first
       is predecoded.
     - Serious
     - With 8 slots a line buffer holds site lines, reserved at each site
       fetch. The 16-slot build is made first, and 8 only under the rule in
       ``doc/plan.rst``.
     - Trial synthesis record in ``runs/``, and ``+test=dense_lines`` if the
       8-slot build is made
   * - R4
     - Sparse lines with one kept branch each are written as half rows, so
       after a long BTB busy period staging drains at one entry a cycle
       instead of two.
     - Serious
     - A lone entry waits in the compaction queue for its partner and is
       written as a half row only when the staging macros hold no rows.
     - ``+test=sparse_lines``
   * - R5
     - With three kept branches a line, one staging row a cycle drains two of
       the three entries made, and the reservations throttle site fetches
       while staging has room.
     - Serious
     - Banks interleave on row bit 0, and compaction writes up to two rows a
       cycle, one to each bank. Lines with k > 4 kept branches pass at 4/k
       lines a cycle, as specified.
     - ``+test=dense_lines``
   * - R6
     - With a registered reset, a ready output is loaded high again at the
       first edge that samples the reset, and a transfer is accepted while the
       logic behind it is in reset. An AXI write accepted this way never gets
       its response.
     - Serious
     - The ready and valid output flops also clear from the reset pin, and a
       transfer offered at that first edge is discarded.
     - ``+test=reset_core``, ``+test=reset_cfg``
   * - R7
     - After a core reset the clearing sweep leaves value V in every way, and
       the first hint whose partial tag equals V is wrongly a duplicate.
     - Minor
     - V is 0, a tag value that the hash never produces.
     - ``+test=filter_hazards``
   * - R8
     - Records and site lines share the request port and response bus, so the
       site line rate is below one a cycle, and two record buffers lower it
       further once the round trip passes ten cycles.
     - Minor
     - The 8/9 bus bound is specified, and the record buffers are sized from
       the L2 round trip. The measurement window was changed again by R14.
     - ``+test=workload``
   * - R9
     - ``btb_ready`` and ``btb_busy`` must enable the output register in the
       same cycle, or a pair is sent twice or skipped, which contradicted the
       rule that every input is registered.
     - Minor
     - The exception is specified, its endpoints are placed beside the east
       pins, and its budget (about 525 ps) is derived.
     - ``+test=btb_stress``, and routed timing in sign-off
   * - R10
     - The input budget was given as one range for every input, whereas decode
       has about 645 ps after its delay and L2 about 495 ps.
     - Minor
     - Budgets are derived per interface in ``doc/plan.rst``.
     - Routed timing in sign-off
   * - R11
     - A one-cycle core event in a cycle that starts at a ``clk_cfg`` edge is
       missed by a counter on ``clk_cfg``, so counts read about half.
     - Minor
     - Event counters run on ``clk_core`` and are read as synchronous core
       registers. Commands from ``clk_cfg`` reach ``clk_core`` as levels or
       toggles.
     - ``+test=axi_regs``
   * - R12
     - During a BTB busy period, lone entries written into empty macros pile
       up as half rows in the skid, and each costs a BTB cycle when the BTB is
       free again.
     - Serious
     - The skid and the output register are repacked by entry, and
       ``btb_valid[1]`` can rise while lane 0 waits.
     - ``+test=sparse_lines``, ``+test=btb_stress``
   * - R13
     - A reset of one domain alone clears one side of the counter clear toggle
       crossing, the two sides differ, and the core sees a clear that was
       never written.
     - Serious
     - While either reset is active, and until the toggle is seen after both
       end, the core copy follows the live toggle and detection is
       suppressed.
     - ``+test=reset_core``, ``+test=reset_cfg``
   * - R14
     - With a long L2 round trip, the 16 tags and the compaction reservations
       hold the line rate below one a cycle, and a goal measured only over
       back-to-back responses cannot see it.
     - Serious
     - The compaction queue has 64 entries and there are three record
       buffers. The round-trip bound is specified in ``doc/interface.rst``,
       and ``lines_per_kcycle`` is measured over a long window with
       descriptors waiting, excluding only record response cycles.
     - ``+test=workload``, ``+test=l2_stress``
   * - R15
     - Filter forwarding relied on a read of a row that is written at the same
       edge, and such a read returns undefined data.
     - Serious
     - The complete row of every write in flight is forwarded, and a read
       that collides with a write is never used. The project's macro model
       returns the inverted row on such a read, so any use of it fails in
       simulation.
     - ``+test=filter_hazards``
   * - R16
     - The skew between the ``clk_core`` and ``clk_cfg`` ports was neither
       limited nor included in hold timing, so a skew of a few tens of
       picoseconds could break hold between the domains.
     - Serious
     - The skew is limited to 20 ps either way in ``doc/integration.rst`` and
       added to the uncertainty between the clocks for setup and hold.
     - Setup and hold in sign-off, both modes and corners
   * - R17
     - ``PREDECODE_SLOTS`` = 8 was selectable in the frozen RTL, with its line
       buffer and 8-wide predecode, but only a scratch copy of the bench had
       run it. A build at 8 would have shipped logic that no committed test
       had run.
     - Serious
     - The 8-slot configuration and its line buffer are removed from the RTL,
       and any other value than 16 stops elaboration. The 16-slot netlist is
       unchanged.
     - Synthesis of the changed RTL gives a netlist identical to the frozen
       one (run r07), and every bench run
   * - R18
     - Every free site of the released block holds a fill cell and the plan
       locked every released cell, so the legalizer had no site for a new
       cell. Clearing a window round each cell took 13 to 32 fill cells each
       (220 for the patch on a filled clock tree database), far above the
       plan's target for removed fill cells, and refilling the windows would
       have added as many.
     - Moderate
     - Each new cell takes the nearest run of adjacent fill cells whose width
       is the cell's or just above, and only that run is removed (25 fill
       cells for 17 cells in the trial). The frozen figures and targets do not
       count fill cells, and the targets are set from a trial of the patch
       stage.
     - ``eco_cells.txt`` of the patch stage; ``frozen`` and ``goals`` of
       ``signoff/bpe_eco.toml``
   * - R19
     - The plan repaired timing only before routing, while the clock leaf
       net of the CTRL flops (10 sinks capturing AXI inputs) and two scan
       enable nets of 41 and 45 pins are routed again. A hold miss from the
       new leaf wiring, against release margins of +7.6 ps on ``clk_cfg``,
       would have had no stage left to repair it.
     - Moderate
     - Setup and hold of the ECO's database are read from sign-off in both
       modes at every corner, and a miss is repaired by another round of the
       stages on new cells and nets only.
     - ``slack`` of ``signoff/bpe_eco.toml``
   * - R20
     - The specification said that a hint forced new while the bit was 1,
       and every later one with its key, is a duplicate once the bit is 0.
       On the patched RTL, after 48 other new hints and two inserts into its
       set, that key is rightly decided new again.
     - Minor
     - The sentence is replaced: once the bit is 0, every hint is decided by
       the duplicate rule on the contents that the forced writes left.
     - ``+test=axi_regs_filter_off`` (the set after the bit clears)
   * - R21
     - The plan said that the bit settles one cycle before a decision uses
       it, while it is launched at W and used at W+1 over about 230 um of
       wire; and it joined the new flops to the nearest ``clk_cfg`` leaf,
       where the nearest flops sit behind the read clock gate, which passes
       an edge only on a read, so CTRL writes would be lost.
     - Minor
     - The plan gives the one-cycle path with its measured slack (+244 ps at
       the clock tree stage), and each new flop joins its bit 0 twin's leaf
       and scan enable.
     - ``slack``, ``clocks`` and ``equiv`` of ``signoff/bpe_eco.toml``
   * - R22
     - Dropped lines were refetched lowest tag first while new site requests
       went on. Each freed lower tag carried a new line that was dropped in
       turn and went ahead, so a line with a high tag waited as long as the
       stream lasted (20,282 cycles in a stream of masks of 16 slots after
       four lines of 16 branches).
     - Serious
     - No new site request is made while a dropped line waits for its
       refetch; record requests go on. The waiting lines are refetched
       before any new line can be dropped, so a wait is bounded by the
       queue's drain and the refetches ahead (146 cycles at most in the same
       case on the changed RTL).
     - ``+test=workload`` (the line rate after a BTB stall); the model fails
       a new site request while a line it knows dropped waits; faults
       ``refetch_not_waited`` and ``refetch_room_not_kept``
   * - R23
     - With new site requests going on, each refetch reserved popcount(mask)
       entries for its round trip, three or four refetches of masks of 16
       slots held the queue while it was nearly empty, and every new line
       was dropped: after a 400-cycle BTB stall the line rate stayed at 0.21
       a cycle.
     - Serious
     - The fix of R22: once the dropped lines are refetched, new lines find
       the queue empty. The rate after the same stall is 1000 lines per 1000
       non-record cycles.
     - ``+test=workload`` (stall case, which gives 432 without the fix)
   * - R24
     - The specification released a refetch's reservation at the edge that
       samples its response, one cycle before the RTL returns its unkept
       part, so a second refetch could be predicted to fit where the RTL
       keeps it waiting.
     - Minor
     - The rule counts popcount(mask) of every refetch on the port and not
       yet sampled before the current edge, and counts a refetch sampled at
       edge r-1 or earlier by its kept branches, as the RTL does.
     - ``doc/interface.rst``, compaction room
   * - R25
     - Refetches waited for ``CTRL.FETCH_EN``, so with FETCH_EN 0 a dropped
       line kept its tag and its entries never reached the BTB: a drain by
       software never ended.
     - Moderate
     - A refetch completes a request already made and does not wait for
       FETCH_EN; CTRL says so.
     - ``+test=btb_stress`` (refetches after FETCH_EN is cleared during a
       stall); fault ``refetch_waits_fetch_en`` of ``signoff/bpe.toml``
   * - R26
     - Masks of 16 slots, BTB free, tag round trip 14: four lines of 16 kept
       branches and then 28 lines of none, repeated (two kept branches a line
       on average), gave 0.35 site lines a cycle, because every line in
       flight behind a drop was charged its whole mask, was dropped too, and
       waited for refetches of which at most four fit at once.
     - Moderate
     - Every site line enters predecode, and the fetch tracker takes or drops
       it in the next cycle by its registered kept count, so the keep decode
       stays off the response path. The reservation counts kept entries, and
       a new request reuses the tag of the line being taken when no other
       tag is free, which keeps the tag round trip. The pattern gives 1000
       lines per 1000 cycles without record responses (367 on the previous
       RTL).
     - ``+test=workload`` (burst case of the line rate)
   * - R27
     - The plan said that 64 entries hold five lines of 16 kept branches in a
       row; the fifth is dropped, because the first staging write comes at
       the edge that samples it.
     - Minor
     - The plan says four lines.
     - ``doc/plan.rst``, Sizing
   * - R28
     - The specification did not tie a refetch's room check, nor the start of
       the waiting line's count, to an edge.
     - Minor
     - Both are stated: a refetch on the port after edge e is checked
       beside the line taken at edge e, and a line dropped at edge d counts
       for the line taken at edge d+1.
     - ``doc/interface.rst``, compaction room and refetch
