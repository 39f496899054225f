// Branch prefetch engine reference model

package bpe_model_pkg;

  localparam int HintQueueDepth = 128;
  localparam int CamEntries = 48;
  localparam int TagCount = 16;
  localparam int RecordBuffers = 3;
  localparam int CompactionEntries = 64;
  localparam int CreditLimit = 63;
  localparam int SweepEdges = 128;
  localparam int IntakeLimit = 2;
  localparam int ReadyFreeEntries = 4;
  localparam int StageDelay = 4;
  localparam int DecideDelay = 2;
  localparam int ReuseDelay = 2;
  localparam int StageWritesPerEdge = 4;
  localparam int StageModelLimit = 480;
  localparam int StagedMost = 521;
  localparam int InsertLatencyLimit = 5;
  localparam int WrittenEdges = 4;
  localparam int ReadEdges = 3;
  localparam int HistoryDepth = 256;
  localparam int ClearSettleEdges = 5;
  localparam int RecordReleaseEdges = 4;
  localparam longint Never = 64'h3fff_ffff_ffff_ffff;

  // Port values sampled at one clk_core edge
  typedef struct {
    bit          rst_n;
    bit [1:0]    dec_valid;
    bit [63:0]   dec_hint0;
    bit [63:0]   dec_hint1;
    bit          dec_ready;
    bit          req_valid;
    bit          req_kind;
    bit [3:0]    req_tag;
    bit [41:0]   req_addr;
    bit          req_credit;
    bit          rsp_valid;
    bit [3:0]    rsp_tag;
    bit [511:0]  rsp_data;
    bit [1:0]    btb_valid;
    bit [63:0]   btb_entry0;
    bit [63:0]   btb_entry1;
    bit          btb_ready;
    bit          btb_busy;
    bit          evt_new;
    bit          evt_dup;
  } port_sample_t;

  typedef struct {
    int unsigned hint_new;
    int unsigned hint_dup;
    int unsigned record_req;
    int unsigned site_req;
    int unsigned entries;
    int unsigned yield;
  } event_counts_t;

  typedef struct {
    bit [41:0] key;
    longint    taken;
  } intake_hint_t;

  typedef struct {
    bit [3:0]   tag;
    bit         arrived;
    bit [511:0] line;
    int         next;
  } record_slot_t;

  typedef struct {
    bit [63:0] entry;
    longint    avail;
    longint    staged;
    bit        known;
    bit        tentative;
    int        line_tag;
    int        line_id;
  } staged_entry_t;

  // Site tag states after the response
  // Predecode: a site line answered and not yet decided, which happens two
  // edges after the edge that samples it. Open: decided, but not yet known to
  // be taken or dropped. Dropped: the line waits for its refetch. Refetched:
  // the refetch is in flight with its mask reserved.
  typedef enum int {TagNormal, TagPredecode, TagOpen, TagDropped, TagRefetched} tag_state_t;

  // Hint key and filter hash
  function automatic bit [41:0] hint_key(bit [63:0] hint);
    return hint[47:6];
  endfunction

  function automatic bit [7:0] filter_set(bit [41:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24];
  endfunction

  function automatic bit [31:0] filter_tag_raw(bit [41:0] key);
    return key[39:8] ^ {30'b0, key[41:40]};
  endfunction

  function automatic bit [31:0] filter_tag(bit [41:0] key);
    bit [31:0] raw;
    raw = filter_tag_raw(key);
    return (raw == 0) ? 32'h1 : raw;
  endfunction

  // Branch decode of one slot
  function automatic bit [63:0] predecode_slot(bit [31:0] word, bit [47:0] pc);
    bit [2:0]  kind;
    bit [47:0] offset;
    bit [47:0] target;

    kind = 0;
    offset = 0;
    if (word[31:26] == 6'b000101) begin
      kind = 1;
      offset = {{22{word[25]}}, word[25:0]};
    end else if (word[31:26] == 6'b100101) begin
      kind = 2;
      offset = {{22{word[25]}}, word[25:0]};
    end else if (word[31:24] == 8'h54 && word[4] == 1'b0) begin
      kind = 3;
      offset = {{29{word[23]}}, word[23:5]};
    end else if (word[30:25] == 6'b011010) begin
      kind = 3;
      offset = {{29{word[23]}}, word[23:5]};
    end else if (word[30:25] == 6'b011011) begin
      kind = 3;
      offset = {{34{word[18]}}, word[18:5]};
    end else if ((word & 32'hFFFF_FC1F) == 32'hD61F_0000) begin
      kind = 4;
    end else if ((word & 32'hFFFF_FC1F) == 32'hD63F_0000) begin
      kind = 5;
    end else if ((word & 32'hFFFF_FC1F) == 32'hD65F_0000) begin
      kind = 6;
    end

    if (kind == 0) return 64'h0;
    target = pc + (offset << 2);
    if (kind >= 4) target = 48'h0;
    return {kind, pc[16:2], target[47:2]};
  endfunction

  // Kept entries of one site line in slot order
  function automatic void predecode_line(bit [41:0] line_addr, bit [15:0] mask, bit [511:0] data,
                                         ref bit [63:0] kept[$]);
    bit [63:0] entry;
    bit [47:0] pc;

    kept.delete();
    for (int s = 0; s < 16; s++) begin
      if (!mask[s]) continue;
      pc = {line_addr, s[3:0], 2'b00};
      entry = predecode_slot(data[32*s +: 32], pc);
      if (entry != 0) kept.push_back(entry);
    end
  endfunction

  class bpe_model;

    // Run bookkeeping
    longint      edge_no;
    int unsigned errors;
    int unsigned printed;
    bit          active;
    bit          reset_low_prev;
    longint      reset_release;
    longint      reset_first_low;
    port_sample_t prev;
    bit          prev_valid;

    // Filter
    bit [31:0]   way0 [256];
    bit [31:0]   way1 [256];
    bit          replace [256];
    bit [41:0]   cam_key [CamEntries];
    bit          cam_valid [CamEntries];
    int          cam_fill;

    // Intake and decisions
    intake_hint_t intake[$];
    bit          issue_pending;
    intake_hint_t issued;
    int          expect_event;
    int          reserved;
    bit [41:0]   queue_keys[$];
    longint      queue_decided[$];

    // CTRL.FILTER_OFF as the decisions see it
    bit          filter_off;
    longint      filter_off_edges[$];
    bit          filter_off_values[$];
    longint      filter_switch_edge;
    int unsigned switch_hits [2][2];
    int unsigned forced_new;
    int          filter_off_latency_max;

    // L2 port
    int          credits_usable;
    int          credits_new;
    bit          tag_held [TagCount];
    longint      tag_response_edge [TagCount];
    bit          tag_kind [TagCount];
    bit [41:0]   tag_addr [TagCount];
    bit [15:0]   tag_mask [TagCount];
    tag_state_t  tag_state [TagCount];
    longint      tag_drop_edge [TagCount];
    longint      tag_decide_edge [TagCount];
    bit [511:0]  tag_line [TagCount];
    bit          tag_line_refetch [TagCount];
    int          tag_line_id [TagCount];
    int          deciding[$];
    int          line_serial;
    int          open_popped [TagCount];
    int          open_clear [TagCount];
    int          dropped_clear;

    // Second reading of an ambiguous request
    // A site request with the tag and line address of an open line, when the
    // next descriptor has the same line address, is either that line's refetch
    // or the next descriptor's request. The model follows both readings in two
    // copies from that edge on, keeps the messages of each back, and goes on
    // with the copy that stays free of mismatches.
    bpe_model    twin;
    bit          pick_new;
    bit          quiet;
    string       held_messages[$];
    longint      twin_from;
    int unsigned refetches;
    int unsigned wide_beside_narrow [2];
    int          lines_taken;
    int unsigned drops;
    record_slot_t records[$];
    longint      fetch_stop_from;
    longint      request_edges[$];
    longint      fetch_known_from;
    longint      record_retired[$];
    longint      popped_decided;

    // Record request of a hint into an empty queue
    bit          record_open;
    longint      record_decided;
    bit          record_due;
    bit          record_deferred;

    // Staging and insertion
    staged_entry_t entries[$];
    longint      head_index;
    longint      write_index;
    longint      last_take_edge;
    bit          latency_open;
    longint      latency_start;

    // Figures and coverage
    int          filter_latency_max;
    int          insert_latency_max;
    int unsigned insert_latency_count;
    int unsigned decisions;
    int          free_min;
    int unsigned ready_low_full_edges;
    int unsigned all_tags_site_edges;
    int unsigned lone_sends;
    int unsigned record_wait_edges;
    int unsigned records_full_edges;
    int unsigned record_latency_count;
    int unsigned record_latency_deferred;
    int          reserve_most;
    bit          burst_armed;
    bit          burst_open;
    int unsigned burst_edges;
    int unsigned burst_entries;
    int          burst_figure;

    // Event counts for the counter registers
    event_counts_t counts;
    event_counts_t history [HistoryDepth];
    event_counts_t clear_low;
    event_counts_t clear_high;
    longint      clear_pending_edge;

    function new();
      edge_no = 0;
      errors = 0;
      refetches = 0;
      wide_beside_narrow = '{0, 0};
      lines_taken = 0;
      drops = 0;
      printed = 0;
      active = 0;
      reset_low_prev = 0;
      reset_release = -1;
      reset_first_low = -1;
      prev_valid = 0;
      fetch_stop_from = Never;
      fetch_known_from = Never;
      filter_latency_max = -1;
      insert_latency_max = -1;
      insert_latency_count = 0;
      decisions = 0;
      free_min = HintQueueDepth;
      ready_low_full_edges = 0;
      all_tags_site_edges = 0;
      lone_sends = 0;
      record_wait_edges = 0;
      records_full_edges = 0;
      record_latency_count = 0;
      record_latency_deferred = 0;
      for (int i = 0; i < HistoryDepth; i++) history[i] = '{default: 0};
      reserve_most = 0;
      filter_off = 0;
      filter_switch_edge = -1;
      switch_hits = '{default: '{default: 0}};
      forced_new = 0;
      filter_off_latency_max = -1;
      burst_armed = 0;
      burst_open = 0;
      burst_figure = -1;
      clear_state();
    endfunction

    function void fail(string message);
      errors++;
      if (quiet) begin
        held_messages.push_back($sformatf("MISMATCH edge %0d: %s", edge_no, message));
        return;
      end
      if (printed < 40) begin
        $display("MISMATCH edge %0d: %s", edge_no, message);
        printed++;
      end
    endfunction

    // Clear every core state
    function void clear_state();
      for (int s = 0; s < 256; s++) begin
        way0[s] = 0;
        way1[s] = 0;
        replace[s] = 0;
      end
      for (int i = 0; i < CamEntries; i++) begin
        cam_key[i] = 0;
        cam_valid[i] = 0;
      end
      cam_fill = 0;
      intake.delete();
      issue_pending = 0;
      expect_event = 0;
      reserved = 0;
      queue_keys.delete();
      queue_decided.delete();
      credits_usable = 0;
      credits_new = 0;
      for (int t = 0; t < TagCount; t++) begin
        tag_held[t] = 0;
        tag_response_edge[t] = -16;
        tag_kind[t] = 0;
        tag_addr[t] = 0;
        tag_mask[t] = 0;
        tag_state[t] = TagNormal;
        tag_drop_edge[t] = Never;
        tag_decide_edge[t] = -Never;
        tag_line[t] = 0;
        tag_line_refetch[t] = 0;
        tag_line_id[t] = 0;
        open_popped[t] = 0;
        open_clear[t] = 0;
      end
      dropped_clear = 0;
      deciding.delete();
      line_serial = 0;
      records.delete();
      record_retired.delete();
      record_open = 0;
      request_edges.delete();
      entries.delete();
      head_index = 0;
      write_index = 0;
      last_take_edge = -Never;
      latency_open = 0;
      burst_open = 0;
      counts = '{default: 0};
      clear_low = '{default: 0};
      clear_high = '{default: 0};
      clear_pending_edge = -1;
    endfunction

    function int free_entries();
      return HintQueueDepth - queue_keys.size() - reserved;
    endfunction

    function int tags_held();
      int n = 0;
      for (int t = 0; t < TagCount; t++) n += tag_held[t];
      return n;
    endfunction

    function int tags_open();
      int n = 0;
      for (int t = 0; t < TagCount; t++) n += tag_state[t] == TagOpen;
      return n;
    endfunction

    function int credits_held();
      return credits_usable + credits_new;
    endfunction

    function bit sweep_active();
      return active && !reset_low_prev && reset_release >= 0 && edge_no < reset_release + SweepEdges;
    endfunction

    function bit idle();
      return intake.size() == 0 && !issue_pending && queue_keys.size() == 0 && records.size() == 0
             && tags_held() == 0 && entries.size() == 0;
    endfunction

    // Counts at a past edge
    function event_counts_t counts_at(longint at);
      if (at > edge_no) at = edge_no;
      if (at < 0 || edge_no - at >= HistoryDepth) return '{default: 0};
      return history[at % HistoryDepth];
    endfunction

    // Record a counter clear
    function void counter_clear(longint at);
      if (twin != null) twin.counter_clear(at);
      clear_low = counts_at(at - 2);
      clear_high = counts;
      clear_pending_edge = at + ClearSettleEdges;
    endfunction

    // Stop requests after FETCH_EN clears
    function void fetch_disable(longint from);
      if (twin != null) twin.fetch_disable(from);
      fetch_stop_from = from;
      foreach (request_edges[i])
        if (request_edges[i] >= from) fail($sformatf("L2 request after edge %0d with FETCH_EN 0", request_edges[i]));
    endfunction

    function void fetch_enable();
      if (twin != null) twin.fetch_enable();
      fetch_stop_from = Never;
    endfunction

    // Track whether the core surely sees FETCH_EN 1
    // The bench calls these when a CTRL write starts, when its response shows
    // FETCH_EN set, and around a cfg reset. A request on the port after edge
    // from, or after any later edge, sees FETCH_EN 1.
    function void fetch_unknown();
      if (twin != null) twin.fetch_unknown();
      fetch_known_from = Never;
    endfunction

    function void fetch_known_on(longint from);
      if (twin != null) twin.fetch_known_on(from);
      fetch_known_from = from;
    endfunction

    // Follow CTRL.FILTER_OFF
    // The bench calls filter_off_from when a CTRL write is complete or a cfg
    // reset restores CTRL, with the first decision edge that obeys the value.
    // A write dropped by a cfg reset at its own edge is withdrawn again.
    function void filter_off_from(longint from, bit value);
      int index = filter_off_edges.size();

      if (twin != null) twin.filter_off_from(from, value);

      while (index > 0 && filter_off_edges[index - 1] > from) index--;
      filter_off_edges.insert(index, from);
      filter_off_values.insert(index, value);
    endfunction

    function void filter_off_drop(longint from);
      if (twin != null) twin.filter_off_drop(from);
      for (int i = filter_off_edges.size() - 1; i >= 0; i--) begin
        if (filter_off_edges[i] == from) begin
          filter_off_edges.delete(i);
          filter_off_values.delete(i);
        end
      end
    endfunction

    // Apply the changes due at this decision edge
    function void follow_filter_off();
      while (filter_off_edges.size() > 0 && filter_off_edges[0] <= edge_no) begin
        if (filter_off_values[0] != filter_off) filter_switch_edge = filter_off_edges[0];
        filter_off = filter_off_values[0];
        void'(filter_off_edges.pop_front());
        void'(filter_off_values.pop_front());
      end
    endfunction

    // Check whether the value changes for the decisions after this edge
    function bit filter_off_switching();
      return filter_off_edges.size() > 0 && filter_off_edges[0] == edge_no + 1 && filter_off_values[0] != filter_off;
    endfunction

    // Next expected site descriptor
    function bit next_site(output bit [41:0] addr, output bit [15:0] mask);
      bit [63:0] desc;

      while (records.size() > 0) begin
        if (!records[0].arrived) return 0;
        while (records[0].next < 8) begin
          desc = records[0].line[64*records[0].next +: 64];
          if (desc[63] && desc[57:42] != 0) begin
            addr = desc[41:0];
            mask = desc[57:42];
            return 1;
          end
          records[0].next++;
        end
        void'(records.pop_front());
        record_retired.push_back(edge_no);
      end
      return 0;
    endfunction

    // Drop finished records at the head
    function void retire_records();
      bit [41:0] addr;
      bit [15:0] mask;
      void'(next_site(addr, mask));
    endfunction

    // Check whether a request is the refetch of a dropped or open site line
    // A site request with the tag and line address of such a line is its
    // refetch, but for an ambiguous request in the copy that reads it as new.
    function bit is_refetch(port_sample_t s);
      bit pick = pick_new;

      pick_new = 0;
      if (!s.req_kind) return 0;
      if (tag_state[s.req_tag] != TagOpen && tag_state[s.req_tag] != TagDropped) return 0;
      if (s.req_addr != tag_addr[s.req_tag]) return 0;
      return !(pick && ambiguous(s));
    endfunction

    function bit ambiguous(port_sample_t s);
      bit [41:0] addr;
      bit [15:0] mask;

      if (!s.req_valid || !s.req_kind || tag_state[s.req_tag] != TagOpen || s.req_addr != tag_addr[s.req_tag]) return 0;
      return next_site(addr, mask) && addr == s.req_addr;
    endfunction

    // The copy to go on with after a step
    function bpe_model survivor();
      bpe_model next;

      if (twin == null || !twin_wins) return this;
      next = twin;
      next.twin = null;
      next.quiet = 0;
      foreach (next.held_messages[i]) if (next.printed < 40) begin
        $display("%s", next.held_messages[i]);
        next.printed++;
      end
      next.held_messages.delete();
      return next;
    endfunction

    bit twin_wins;

    // End the second reading and show the messages held back
    function void drop_twin();
      twin = null;
      quiet = 0;
      foreach (held_messages[i]) if (printed < 40) begin
        $display("%s", held_messages[i]);
        printed++;
      end
      held_messages.delete();
    endfunction

    // Settle an open site line as dropped: its entries are not expected
    // Entries of the line already taken at the output matched those of the
    // line after it, which the design sent in their place.
    function void resolve_drop(int t);
      int removed_written = 0;
      int written = int'(write_index - head_index);

      for (int i = entries.size() - 1; i >= 0; i--) begin
        if (entries[i].tentative && entries[i].line_tag == t) begin
          if (i < written) removed_written++;
          entries.delete(i);
        end
      end
      write_index -= removed_written;
      for (int i = 0; i < open_popped[t]; i++)
        if (entries.size() > 0) pop_entry();
      open_popped[t] = 0;
      tag_state[t] = TagDropped;
      tag_drop_edge[t] = tag_decide_edge[t];
      drops++;
    endfunction

    // Settle an open site line as taken: its tag was free from its decision
    function void resolve_take(int t);
      foreach (entries[i])
        if (entries[i].tentative && entries[i].line_tag == t) entries[i].tentative = 0;
      tag_state[t] = TagNormal;
      tag_held[t] = 0;
      open_popped[t] = 0;
      open_clear[t] = 0;
      lines_taken++;
    endfunction

    // Settle open lines that no refetch follows
    // With no entry and no refetch in flight the compaction queue is empty, so
    // a dropped line's refetch fits and is on the port after the next edge
    // when a credit is held, whatever FETCH_EN. An open line that three such
    // edges pass without its refetch was taken, and a line known dropped fails
    // the run.
    function void settle_idle();
      bit clear = entries.size() == 0 && credits_held() > 0;
      bit dropped = 0;

      for (int t = 0; t < TagCount; t++) begin
        if (tag_state[t] == TagRefetched || (tag_state[t] == TagPredecode && tag_line_refetch[t])) clear = 0;
        if (tag_state[t] == TagDropped) dropped = 1;
      end
      dropped_clear = clear && dropped ? dropped_clear + 1 : 0;
      if (dropped_clear == 3) fail("a dropped line is not refetched with an empty queue and a credit");
      for (int t = 0; t < TagCount; t++) begin
        if (tag_state[t] != TagOpen) continue;
        open_clear[t] = clear ? open_clear[t] + 1 : 0;
        if (open_clear[t] >= 3) resolve_take(t);
      end
    endfunction

    // Settle open lines at the output
    // An open line whose next entry is not the one at the output was dropped.
    // One whose next entry is, was taken, unless the entry after its own equals
    // it too; it then stays open.
    function void settle_output(bit [63:0] entry, int lane);
      int t;
      int after;

      while (entries.size() > lane && entries[lane].tentative) begin
        t = entries[lane].line_tag;
        if (entries[lane].entry != entry) begin
          resolve_drop(t);
          continue;
        end
        after = lane;
        while (after < entries.size() && entries[after].tentative && entries[after].line_tag == t) after++;
        if (after < entries.size() && entries[after].entry == entry) break;
        resolve_take(t);
      end
    endfunction

    // Compaction room bounds for the site line decided at this edge
    // The design takes the line when its kept entries fit in 64 less the kept
    // entries of earlier lines that are still in the compaction queue after
    // this edge, the masks of the refetches in flight and the mask of the
    // dropped line that waits, the one with the lowest tag. An entry is surely
    // in the queue when its line was sampled too late for a write at this edge,
    // or when it lies behind the first StagedMost entries not taken at the BTB
    // port, since the staging buffer and its read path hold no more. Any entry
    // not yet taken may be in the queue. An open line counts in both ways in
    // the upper bound, as kept entries and as the waiting line.
    function int site_fate(int t, int kept, int taking);
      int queue_low = 0;
      int queue_high = 0;
      int refetch = 0;
      int wait_low = 0;
      int wait_high = 0;
      int wait_least = CompactionEntries;
      bit wait_known = 0;
      int firm = 0;
      int count;
      int room_low;
      int room_high;

      for (int i = taking; i < entries.size(); i++) begin
        if (!entries[i].tentative) begin
          if (entries[i].avail > edge_no || firm >= StagedMost) queue_low++;
          firm++;
        end
        queue_high++;
      end

      // Refetches in flight, answered or not
      for (int u = 0; u < TagCount; u++) begin
        if (u == t) continue;
        if (tag_state[u] == TagRefetched || (tag_state[u] == TagPredecode && tag_line_refetch[u]))
          refetch += $countones(tag_mask[u]);
      end

      // Waiting line, from the open lines below the lowest known drop
      for (int u = 0; u < TagCount && !wait_known; u++) begin
        if (u == t || (tag_state[u] != TagOpen && tag_state[u] != TagDropped)) continue;
        count = $countones(tag_mask[u]);
        if (count > wait_high) wait_high = count;
        if (count < wait_least) wait_least = count;
        wait_known = tag_state[u] == TagDropped;
      end
      if (wait_known) wait_low = wait_least;

      room_low = CompactionEntries - queue_high - refetch - wait_high;
      room_high = CompactionEntries - queue_low - refetch - wait_low;
      if (room_low < 0) room_low = 0;
      if (room_high < 0) room_high = 0;
      if (kept <= room_low) return 1;
      if (kept > room_high) return 0;
      return 2;
    endfunction

    // Take or drop the site lines sampled DecideDelay edges before this edge
    // Called once the requests of the cycle before this edge are counted, so a
    // refetch on the port after the edge before counts as in flight. Entries
    // that the BTB takes at this edge have left the compaction queue.
    function void decide_lines(port_sample_t s);
      int taking = 0;

      if (s.btb_valid[0] && s.btb_ready && !s.btb_busy) taking = s.btb_valid[1] ? 2 : 1;
      if (taking > entries.size()) taking = entries.size();
      while (deciding.size() > 0 && tag_response_edge[deciding[0]] + DecideDelay <= edge_no)
        decide_line(deciding.pop_front(), taking);
    endfunction

    // Take or drop one line by its kept entries
    // A refetch reserved its mask when it was issued, so it is always taken.
    function void decide_line(int t, int taking);
      bit [63:0] kept[$];
      int        fate;
      bit        tentative;

      predecode_line(tag_addr[t], tag_mask[t], tag_line[t], kept);
      fate = tag_line_refetch[t] ? 1 : site_fate(t, kept.size(), taking);
      tag_decide_edge[t] = edge_no;
      tag_line_refetch[t] = 0;
      open_clear[t] = 0;
      open_popped[t] = 0;
      if (fate == 0) begin
        drops++;
        tag_state[t] = TagDropped;
        tag_drop_edge[t] = edge_no;
        return;
      end

      tentative = fate == 2;
      line_serial++;
      tag_line_id[t] = line_serial;
      tag_state[t] = tentative ? TagOpen : TagNormal;
      if (!tentative) begin
        tag_held[t] = 0;
        lines_taken++;
      end
      foreach (kept[i])
        entries.push_back('{entry: kept[i], avail: tag_response_edge[t] + StageDelay, staged: -1, known: 0,
                            tentative: tentative, line_tag: t, line_id: line_serial});
    endfunction

    // Check whether a site request fetches again a line that the model holds taken
    // The tag still names that line and no descriptor due has its address, so
    // the design dropped a line that the model saw taken, or dropped a refetch.
    function bit is_taken_refetch(port_sample_t s);
      bit [41:0] addr;
      bit [15:0] mask;
      int        t = s.req_tag;

      if (!s.req_kind || tag_state[t] != TagNormal || tag_held[t] || !tag_kind[t] || tag_line_id[t] == 0) return 0;
      if (s.req_addr != tag_addr[t]) return 0;
      return !(next_site(addr, mask) && addr == s.req_addr);
    endfunction

    // Report a wrong drop and follow the design
    // Later checks and the line count then stay meaningful.
    function void take_wrong_refetch(port_sample_t s);
      int t = s.req_tag;
      int removed_written = 0;
      int written = int'(write_index - head_index);

      fail($sformatf("site line %h of tag %0d, held taken since its decision at edge %0d, is fetched again", s.req_addr, t,
                     tag_decide_edge[t]));
      for (int i = entries.size() - 1; i >= 0; i--) begin
        if (entries[i].line_id == tag_line_id[t]) begin
          if (i < written) removed_written++;
          entries.delete(i);
        end
      end
      write_index -= removed_written;
      lines_taken--;
      drops++;
      refetches++;
      counts.site_req++;
      tag_held[t] = 1;
      tag_state[t] = TagRefetched;
    endfunction

    // Count refetches whose mask is wider than that of the site line last
    // requested with the other tag of its pair, by the parity of its own tag
    function void count_refetch_beside(int t);
      int other = t ^ 1;

      if (tag_kind[other] && $countones(tag_mask[other]) < $countones(tag_mask[t])) wide_beside_narrow[t % 2]++;
    endfunction

    // Checks of the cycle after edge k-1
    function void check_request(port_sample_t s);
      bit [41:0] addr;
      bit [15:0] mask;
      bit        due;

      if (!s.req_valid) return;
      if (credits_usable <= 0) fail("L2 request without a usable credit");
      credits_usable--;

      // A refetch repeats the request of a dropped site line with its tag, and
      // does not wait for FETCH_EN. The line waits from its decision edge, so
      // its refetch is on the port after the next edge at the earliest.
      if (is_refetch(s)) begin
        if (tag_state[s.req_tag] == TagOpen) resolve_drop(s.req_tag);
        count_refetch_beside(s.req_tag);
        if (edge_no - 1 <= tag_drop_edge[s.req_tag])
          fail($sformatf("refetch of line %h on the port after edge %0d, its drop was decided at edge %0d", s.req_addr,
                         edge_no - 1, tag_drop_edge[s.req_tag]));
        tag_state[s.req_tag] = TagRefetched;
        counts.site_req++;
        refetches++;
        return;
      end
      if (is_taken_refetch(s)) begin
        take_wrong_refetch(s);
        return;
      end
      request_edges.push_back(edge_no - 1);
      if (request_edges.size() > 16) void'(request_edges.pop_front());
      if (edge_no - 1 >= fetch_stop_from) fail("L2 request with FETCH_EN 0");

      // No new site request follows a drop until the refetch is out, so one on
      // the port after edge d+1 or later shows an open line decided at edge d
      // taken.
      for (int t = 0; t < TagCount; t++) begin
        if (s.req_kind && tag_state[t] == TagOpen && tag_decide_edge[t] + 1 <= edge_no - 1) resolve_take(t);
        if (s.req_kind && tag_state[t] == TagDropped && edge_no - 1 >= tag_drop_edge[t] + 1)
          fail($sformatf("site request %h while the line %h of tag %0d, dropped at edge %0d, waits for its refetch",
                         s.req_addr, tag_addr[t], t, tag_drop_edge[t]));
      end

      // Check the tag of a new request
      // A record response sampled at edge r frees its tag for a request on the
      // port after edge r+2, and so does a site line taken at its decision edge
      // r+2, whose tag the design can hand to a request in that same cycle.
      if (tag_state[s.req_tag] == TagOpen) resolve_take(s.req_tag);
      if (tag_state[s.req_tag] == TagDropped)
        fail($sformatf("L2 request %h with tag %0d, whose dropped line %h waits for its refetch", s.req_addr, s.req_tag,
                       tag_addr[s.req_tag]));
      if (tag_held[s.req_tag]) fail($sformatf("L2 request reuses held tag %0d", s.req_tag));
      else if (edge_no - 1 < tag_response_edge[s.req_tag] + ReuseDelay)
        fail($sformatf("L2 request on the port after edge %0d reuses tag %0d, whose response was sampled at edge %0d",
                       edge_no - 1, s.req_tag, tag_response_edge[s.req_tag]));
      tag_held[s.req_tag] = 1;
      tag_kind[s.req_tag] = s.req_kind;
      tag_addr[s.req_tag] = s.req_addr;
      tag_mask[s.req_tag] = 0;

      if (s.req_kind == 0) begin
        counts.record_req++;
        if (queue_keys.size() == 0) begin
          fail($sformatf("record request %h with no queued hint", s.req_addr));
        end else begin
          if (s.req_addr != queue_keys[0])
            fail($sformatf("record request %h, expected %h", s.req_addr, queue_keys[0]));
          void'(queue_keys.pop_front());
          popped_decided = queue_decided.pop_front();
        end
        records.push_back('{tag: s.req_tag, arrived: 0, line: '0, next: 0});
        if (records.size() > RecordBuffers)
          fail($sformatf("%0d records unpacking or in flight, more than the record buffers", records.size()));
      end else begin
        counts.site_req++;
        due = next_site(addr, mask);
        if (!due) begin
          fail($sformatf("site request %h with no descriptor due", s.req_addr));
        end else begin
          if (s.req_addr != addr) fail($sformatf("site request %h, expected %h", s.req_addr, addr));
          tag_mask[s.req_tag] = mask;
          records[0].next++;
          retire_records();
        end
      end
    endfunction

    // Count the record buffers that the design may still hold
    // The specification does not say when a buffer is released, so a record
    // counts as held until RecordReleaseEdges after the model finished it.
    function int record_buffers_taken();
      while (record_retired.size() > 0 && record_retired[0] + RecordReleaseEdges < edge_no)
        void'(record_retired.pop_front());
      return records.size() + record_retired.size();
    endfunction

    // Count tags free after edge k-1
    // A tag whose response is sampled at edge r is free after edge r+1.
    function int tags_usable();
      int n = 0;
      for (int t = 0; t < TagCount; t++) n += !tag_held[t] && tag_response_edge[t] < edge_no - 1;
      return n;
    endfunction

    // Check whether a record request is due at the next edge
    // Called after the requests of the cycle after edge k-1 are counted, so the
    // credits, tags and buffers are those held after edge k-1.
    function bit record_request_due();
      return credits_held() > 0 && tags_usable() > 0 && record_buffers_taken() < RecordBuffers
             && fetch_known_from <= edge_no;
    endfunction

    // Judge the record request of a hint decided into an empty queue
    function void check_record_latency(port_sample_t s);
      longint after = edge_no - 1;
      bit     site = s.req_valid && s.req_kind;

      // Open at the decision edge when no earlier hint is held after it
      if (!record_open) begin
        if (popped_decided == after) begin
          fail($sformatf("record request on the port after edge %0d, its own decision edge", after));
        end else if (queue_decided.size() > 0 && queue_decided[0] == after) begin
          record_open = 1;
          record_decided = after;
          record_deferred = 0;
          record_due = 0;
        end
      end else if (after == record_decided + 1) begin
        if (popped_decided == record_decided) begin
          fail($sformatf("record request of the hint decided at edge %0d on the port after edge %0d, before it was at the head",
                         record_decided, after));
          record_open = 0;
        end
      end else if (!record_due) begin
        record_open = 0;
      end else if (popped_decided == record_decided) begin
        record_latency_count++;
        if (record_deferred) record_latency_deferred++;
        record_open = 0;
      end else if (site) begin
        record_deferred = 1;
      end else begin
        fail($sformatf("record request of the hint decided at edge %0d not on the port after edge %0d, the port was free",
                       record_decided, after));
        record_open = 0;
      end

      if (record_open) record_due = record_request_due();
    endfunction

    function void check_events(port_sample_t s);
      bit want_new = (expect_event == 1);
      bit want_dup = (expect_event == 2);

      if (s.evt_new && s.evt_dup) fail("evt_hint_new and evt_hint_dup together");
      if (s.evt_new != want_new || s.evt_dup != want_dup)
        fail($sformatf("events new %0d dup %0d, expected new %0d dup %0d", s.evt_new, s.evt_dup, want_new, want_dup));
      counts.hint_new += s.evt_new;
      counts.hint_dup += s.evt_dup;
      expect_event = 0;
    endfunction

    function void check_ready(port_sample_t s);
      bit want;
      int free = free_entries();

      want = reset_release >= 0 && (edge_no - 1) >= reset_release + SweepEdges
             && intake.size() <= IntakeLimit && free >= ReadyFreeEntries;
      if (s.dec_ready != want)
        fail($sformatf("dec_hint_ready %0d, expected %0d (intake %0d, free %0d)", s.dec_ready, want, intake.size(), free));
      if (free < free_min) free_min = free;
      if (free < ReadyFreeEntries) ready_low_full_edges++;
    endfunction

    function void check_output(port_sample_t s);
      bit taken_prev;

      if (s.btb_valid[1] && !s.btb_valid[0]) fail("btb_valid[1] without btb_valid[0]");
      if (prev_valid && prev.btb_valid[0]) begin
        taken_prev = prev.btb_ready && !prev.btb_busy;
        if (!taken_prev) begin
          if (!s.btb_valid[0] || s.btb_entry0 != prev.btb_entry0) fail("btb lane 0 changed before it was taken");
          if (prev.btb_valid[1] && (!s.btb_valid[1] || s.btb_entry1 != prev.btb_entry1))
            fail("btb lane 1 changed before it was taken");
        end
      end
      if (s.btb_valid[0]) begin
        settle_output(s.btb_entry0, 0);
        if (s.btb_valid[1]) settle_output(s.btb_entry1, 1);
        if (entries.size() == 0) begin
          fail($sformatf("btb entry %h with none expected", s.btb_entry0));
        end else if (s.btb_entry0 != entries[0].entry) begin
          fail($sformatf("btb_entry0 %h, expected %h", s.btb_entry0, entries[0].entry));
        end
        if (s.btb_valid[1]) begin
          if (entries.size() < 2) fail($sformatf("btb_entry1 %h with none expected", s.btb_entry1));
          else if (s.btb_entry1 != entries[1].entry)
            fail($sformatf("btb_entry1 %h, expected %h", s.btb_entry1, entries[1].entry));
        end

        // Check the earliest output edge, three edges after the earliest write
        for (int lane = 0; lane < 2; lane++)
          if (s.btb_valid[lane] && entries.size() > lane && edge_no - 1 < entries[lane].avail + ReadEdges)
            fail($sformatf("btb lane %0d at the output after edge %0d, its line was sampled at edge %0d", lane,
                           edge_no - 1, entries[lane].avail - StageDelay));
      end

      // Close an insertion latency measurement
      if (latency_open && s.btb_valid[0]) begin
        int latency = int'(edge_no - 1 - latency_start);
        latency_open = 0;
        insert_latency_count++;
        if (latency > insert_latency_max) insert_latency_max = latency;
        if (latency > InsertLatencyLimit)
          fail($sformatf("first entry at the output %0d edges after edge %0d sampled the BTB free", latency, latency_start));
      end
      if (latency_open && edge_no - 1 - latency_start > 4 * InsertLatencyLimit) begin
        fail($sformatf("no entry at the output %0d edges after edge %0d sampled the BTB free", 4 * InsertLatencyLimit, latency_start));
        latency_open = 0;
        insert_latency_max = 4 * InsertLatencyLimit;
      end
    endfunction

    // Edge k events
    function void decide();
      bit [41:0] key;
      bit [7:0]  set;
      bit [31:0] tag;
      bit        dup;
      int        latency;

      follow_filter_off();
      if (!issue_pending) return;
      issue_pending = 0;
      key = issued.key;
      set = filter_set(key);
      tag = filter_tag(key);
      dup = (way0[set] == tag) || (way1[set] == tag);
      for (int i = 0; i < CamEntries; i++)
        if (cam_valid[i] && cam_key[i] == key) dup = 1;

      // Count duplicates decided on both sides of a FILTER_OFF change
      // The first index is the value after the change. The second is 0 for a
      // decision at the change's own edge W and 1 for one at edge W+1.
      if (dup && filter_off_switching()) switch_hits[!filter_off][0]++;
      if (dup && edge_no == filter_switch_edge) switch_hits[filter_off][1]++;

      // Decide every hint new while FILTER_OFF is 1
      if (filter_off && dup) forced_new++;
      if (filter_off) dup = 0;

      reserved--;
      if (dup) begin
        expect_event = 2;
      end else begin
        expect_event = 1;
        if (replace[set] == 0) way0[set] = tag;
        else way1[set] = tag;
        replace[set] = !replace[set];
        cam_key[cam_fill] = key;
        cam_valid[cam_fill] = 1;
        cam_fill = (cam_fill + 1) % CamEntries;
        queue_keys.push_back(key);
        queue_decided.push_back(edge_no);
      end
      decisions++;
      latency = int'(edge_no - issued.taken);
      if (latency > filter_latency_max) filter_latency_max = latency;
      if (filter_off && latency > filter_off_latency_max) filter_off_latency_max = latency;
    endfunction

    function void issue();
      if (intake.size() == 0) return;
      if (intake[0].taken + 1 > edge_no) return;
      issued = intake.pop_front();
      issue_pending = 1;
    endfunction

    function void take_beat(port_sample_t s);
      if (!s.dec_ready || s.dec_valid == 0) return;
      if (s.dec_valid[0]) begin
        intake.push_back('{key: hint_key(s.dec_hint0), taken: edge_no});
        reserved++;
      end
      if (s.dec_valid[1]) begin
        intake.push_back('{key: hint_key(s.dec_hint1), taken: edge_no});
        reserved++;
      end
    endfunction

    function void pop_entry();
      if (entries[0].tentative) open_popped[entries[0].line_tag]++;
      void'(entries.pop_front());
      head_index++;
      if (write_index < head_index) write_index = head_index;
    endfunction

    // Check whether the second oldest entry was written by edge k-4
    // Its modelled write edge is the latest allowed, and entries are written in
    // order, so the oldest entry was written by then too.
    function bit pair_written();
      return entries.size() >= 2 && !entries[0].tentative && !entries[1].tentative && entries[1].staged >= 0
             && entries[1].staged <= edge_no - WrittenEdges;
    endfunction

    function void take_entries(port_sample_t s);
      int lanes;
      bit free = s.btb_ready && !s.btb_busy;

      if (s.btb_valid[0] && s.btb_busy) counts.yield++;
      if (!(s.btb_valid[0] && free)) begin
        if (free && pair_written())
          fail($sformatf("no pair taken at a free edge, the next two entries written by edge %0d", entries[1].staged));
        return;
      end

      lanes = s.btb_valid[1] ? 2 : 1;
      if (lanes == 1) begin
        lone_sends++;
        if (pair_written())
          fail($sformatf("lone entry taken, the next entry written by edge %0d", entries[1].staged));
      end
      for (int i = 0; i < lanes; i++) begin
        if (entries.size() == 0) break;
        pop_entry();
      end
      counts.entries += lanes;
      last_take_edge = edge_no;
      if (burst_open) burst_entries += lanes;
    endfunction

    function void take_response(port_sample_t s);
      int index;

      if (!s.rsp_valid) return;
      if (!tag_held[s.rsp_tag] || tag_state[s.rsp_tag] == TagPredecode || tag_state[s.rsp_tag] == TagOpen
          || tag_state[s.rsp_tag] == TagDropped) begin
        fail($sformatf("L2 response with tag %0d not held", s.rsp_tag));
        return;
      end
      tag_response_edge[s.rsp_tag] = edge_no;
      if (tag_kind[s.rsp_tag] == 0) begin
        tag_held[s.rsp_tag] = 0;
        index = -1;
        foreach (records[i])
          if (index < 0 && !records[i].arrived && records[i].tag == s.rsp_tag) index = i;
        if (index < 0) begin
          fail($sformatf("record response with tag %0d has no record", s.rsp_tag));
          return;
        end
        records[index].arrived = 1;
        records[index].line = s.rsp_data;
        retire_records();
      end else begin
        // Hold every site line in predecode until its decision
        tag_line_refetch[s.rsp_tag] = tag_state[s.rsp_tag] == TagRefetched;
        tag_state[s.rsp_tag] = TagPredecode;
        tag_line[s.rsp_tag] = s.rsp_data;
        deciding.push_back(s.rsp_tag);
      end
    endfunction

    // Latest staging edge of each entry
    function void write_staging();
      int slots = StageWritesPerEdge;
      int index;
      bit pair_ready;
      bit lone_ready;

      while (slots > 0) begin
        index = int'(write_index - head_index);
        if (index >= entries.size()) break;
        if (index >= StageModelLimit) break;
        pair_ready = index + 1 < entries.size() && entries[index].avail <= edge_no
                     && entries[index + 1].avail <= edge_no;
        lone_ready = index == 0 && entries[0].avail <= edge_no && last_take_edge <= edge_no - 2;
        if (pair_ready) begin
          slots--;
          entries[index].known = 1;
        end else if (lone_ready && slots >= 2) begin
          slots -= 2;
          entries[index].known = entries.size() == 1 || entries[1].avail - StageDelay >= edge_no;
        end else begin
          break;
        end
        entries[index].staged = edge_no;
        write_index++;
      end
    endfunction

    function bit staged_at_least(int n);
      return entries.size() >= n && !entries[0].tentative && !entries[n-1].tentative && entries[n-1].staged >= 0
             && entries[n-1].staged <= edge_no - 1;
    endfunction

    // Start the latency only from a write edge that the design cannot pass
    // The design may still pair a lone entry with one from a line sampled before
    // the model's write, and then writes it later.
    function void track_latency(port_sample_t s);
      bit free = s.btb_ready && !s.btb_busy;

      if (!latency_open && free && !s.btb_valid[0] && staged_at_least(1) && entries[0].known) begin
        latency_open = 1;
        latency_start = edge_no;
      end

      // Burst window of the entry figure
      if (burst_armed && !burst_open && free && staged_at_least(2)) begin
        burst_open = 1;
        burst_edges = 0;
        burst_entries = 0;
      end
      if (burst_open) begin
        if (free && staged_at_least(2)) begin
          burst_edges++;
        end else begin
          burst_open = 0;
          burst_armed = 0;
          burst_figure = (burst_edges == 0) ? 0 : int'(burst_entries * 1000 / burst_edges);
        end
      end
    endfunction

    // Open the entry figure window at the next free edge
    function void arm_burst();
      if (twin != null) twin.arm_burst();
      burst_armed = 1;
      burst_open = 0;
      burst_edges = 0;
      burst_entries = 0;
      burst_figure = -1;
    endfunction

    function void take_credit(port_sample_t s);
      credits_usable += credits_new;
      credits_new = s.req_credit ? 1 : 0;
      if (credits_held() > CreditLimit) fail("L2 gave more than 63 unused credits");
    endfunction

    // Lower bound of compaction reservations
    function void check_reservation();
      int held = 0;

      for (int t = 0; t < TagCount; t++)
        if (tag_state[t] == TagRefetched || (tag_state[t] == TagPredecode && tag_line_refetch[t]))
          held += $countones(tag_mask[t]);
      foreach (entries[i])
        if (!entries[i].tentative && entries[i].avail > edge_no) held++;
      if (held > reserve_most) reserve_most = held;
      if (held > CompactionEntries)
        fail($sformatf("site lines and refetches reserve at least %0d compaction entries", held));
    endfunction

    function void track_coverage();
      int site_tags = 0;
      bit all_filled = records.size() == RecordBuffers;

      for (int t = 0; t < TagCount; t++) site_tags += tag_held[t] && tag_kind[t];
      if (site_tags == TagCount) begin
        all_tags_site_edges++;
        if (queue_keys.size() > 0) record_wait_edges++;
      end

      // Count edges with every record buffer filled and a hint waiting
      foreach (records[i]) all_filled &= records[i].arrived;
      if (all_filled && queue_keys.size() > 0) records_full_edges++;
    endfunction

    function void record_history();
      if (clear_pending_edge >= 0 && edge_no == clear_pending_edge) begin
        clear_high = counts;
        clear_pending_edge = -1;
      end
      history[edge_no % HistoryDepth] = counts;
    endfunction

    // Advance one clk_core edge
    function void step(port_sample_t s, longint at_edge);
      int unsigned own_before = errors;
      int unsigned twin_before;
      bit          own_bad;
      bit          twin_bad;

      // Start the second reading at an ambiguous request
      if (twin == null && active && !reset_low_prev && ambiguous(s)) begin
        twin = new this;
        twin.twin = null;
        twin.pick_new = 1;
        twin.quiet = 1;
        twin.held_messages.delete();
        quiet = 1;
        twin_from = at_edge;
      end
      twin_wins = 0;
      if (twin != null) begin
        twin_before = twin.errors;
        twin.step_one(s, at_edge);
      end
      step_one(s, at_edge);
      if (twin == null) return;

      // Keep the reading that stays free of mismatches
      own_bad = errors > own_before;
      twin_bad = twin.errors > twin_before;
      if (own_bad && !twin_bad) begin
        twin_wins = 1;
      end else if (twin_bad || at_edge - twin_from > 4000) begin
        drop_twin();
      end
    endfunction

    function void step_one(port_sample_t s, longint at_edge);
      edge_no = at_edge;

      // Cycle after edge k-1
      if (active) begin
        if (reset_low_prev) begin
          if (s.dec_ready || s.req_valid || s.btb_valid != 0 || s.evt_new || s.evt_dup)
            fail("core output active after an edge that sampled rst_core_n low");
        end else begin
          check_events(s);
          popped_decided = -Never;
          check_request(s);
          decide_lines(s);
          check_record_latency(s);
          check_ready(s);
          check_output(s);
        end
      end

      // Edge k
      // Keep the counts at the first edge that samples a core reset, for a read
      // that completes at that edge.
      if (!s.rst_n) begin
        if (active && !reset_low_prev) take_entries(s);
        if (!reset_low_prev) begin
          reset_first_low = edge_no;
          record_history();
        end
        clear_state();
        if (reset_low_prev) record_history();
        active = 1;
        reset_low_prev = 1;
        reset_release = -1;
        prev = s;
        prev_valid = 0;
        return;
      end
      if (!active) return;
      if (reset_low_prev) reset_release = edge_no;
      reset_low_prev = 0;

      decide();
      issue();
      take_beat(s);
      take_entries(s);
      take_response(s);
      take_credit(s);
      settle_idle();
      check_reservation();
      write_staging();
      track_latency(s);
      track_coverage();
      record_history();
      prev = s;
      prev_valid = 1;
    endfunction

    // Expected counter read range
    // A read registered at the first edge that samples a core reset returns the
    // counts from before that reset.
    function void counter_range(int index, longint at, output longint low, output longint high);
      event_counts_t earlier = counts_at(at - 2);
      event_counts_t later = (at == reset_first_low) ? counts_at(at) : counts_at(at + 1);
      longint values_low [6];
      longint values_high [6];
      longint base_low [6];
      longint base_high [6];

      values_low = '{earlier.hint_new, earlier.hint_dup, earlier.record_req, earlier.site_req, earlier.entries, earlier.yield};
      values_high = '{later.hint_new, later.hint_dup, later.record_req, later.site_req, later.entries, later.yield};
      base_low = '{clear_low.hint_new, clear_low.hint_dup, clear_low.record_req, clear_low.site_req,
                   clear_low.entries, clear_low.yield};
      base_high = '{clear_high.hint_new, clear_high.hint_dup, clear_high.record_req, clear_high.site_req,
                    clear_high.entries, clear_high.yield};
      low = values_low[index] - base_high[index];
      high = values_high[index] - base_low[index];
      if (low < 0) low = 0;
    endfunction

  endclass

endpackage
