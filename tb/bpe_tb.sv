// Branch prefetch engine testbench

`timescale 1ns/1ps

module bpe_tb;
  import bpe_model_pkg::*;

  localparam bit [11:0] RegId = 12'h000;
  localparam bit [11:0] RegCtrl = 12'h004;
  localparam bit [11:0] RegStatus = 12'h008;
  localparam bit [11:0] RegCredits = 12'h00C;
  localparam bit [11:0] RegClear = 12'h010;
  localparam bit [11:0] RegHintNew = 12'h020;
  localparam bit [11:0] RegHintDup = 12'h024;
  localparam bit [11:0] RegRecordReq = 12'h028;
  localparam bit [11:0] RegSiteReq = 12'h02C;
  localparam bit [11:0] RegEntries = 12'h030;
  localparam bit [11:0] RegYield = 12'h034;
  localparam bit [31:0] IdValue = 32'h4250_4501;
  localparam bit [1:0] RespOkay = 2'b00;
  localparam bit [1:0] RespSlverr = 2'b10;

  localparam int BtbFree = 0;
  localparam int BtbBusy = 1;
  localparam int BtbStalled = 2;
  localparam int BtbRandom = 3;

  // Clocks
  real    period_ns;
  bit     clk_core;
  bit     clk_cfg;
  longint core_edge;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_cfg = 0;
    core_edge = 0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_core) core_edge++;
      clk_core = !clk_core;
      if (clk_core) clk_cfg = !clk_cfg;
    end
  end

  // Ports
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [1:0]   dec_hint_valid;
  logic [63:0]  dec_hint0;
  logic [63:0]  dec_hint1;
  logic         dec_hint_ready;
  logic         l2_req_valid;
  logic         l2_req_kind;
  logic [3:0]   l2_req_tag;
  logic [41:0]  l2_req_addr;
  logic         l2_req_credit;
  logic         l2_rsp_valid;
  logic [3:0]   l2_rsp_tag;
  logic [511:0] l2_rsp_data;
  logic [1:0]   btb_valid;
  logic [63:0]  btb_entry0;
  logic [63:0]  btb_entry1;
  logic         btb_ready;
  logic         btb_busy;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         evt_hint_new;
  logic         evt_hint_dup;
  logic [15:0]  scan_out;

  bpe dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .dec_hint_valid (dec_hint_valid),
    .dec_hint0      (dec_hint0),
    .dec_hint1      (dec_hint1),
    .dec_hint_ready (dec_hint_ready),
    .l2_req_valid   (l2_req_valid),
    .l2_req_kind    (l2_req_kind),
    .l2_req_tag     (l2_req_tag),
    .l2_req_addr    (l2_req_addr),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_data    (l2_rsp_data),
    .btb_valid      (btb_valid),
    .btb_entry0     (btb_entry0),
    .btb_entry1     (btb_entry1),
    .btb_ready      (btb_ready),
    .btb_busy       (btb_busy),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .evt_hint_new   (evt_hint_new),
    .evt_hint_dup   (evt_hint_dup),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // Run state
  string    test_name;
  int       seed;
  int       tb_errors;
  int       tb_printed;
  longint   watchdog_edges;
  bpe_model model;

  function automatic void tb_fail(string message);
    tb_errors++;
    if (tb_printed < 40) begin
      $display("FAIL edge %0d: %s", core_edge, message);
      tb_printed++;
    end
  endfunction

  // Random streams
  function automatic longint unsigned mix64(longint unsigned x);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic longint unsigned next_random(ref longint unsigned state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state);
  endfunction

  function automatic int below(ref longint unsigned state, input int n);
    if (n <= 1) return 0;
    return int'(next_random(state) % longint'(n));
  endfunction

  longint unsigned rng_test;
  longint unsigned rng_decode;
  longint unsigned rng_l2;
  longint unsigned rng_btb;
  longint unsigned content_salt;

  // Site line content
  int site_dense;
  int rate_mask_bits;
  int mask_turns;
  bit rate_burst;
  int burst_sequence;

  // Pick the first count slots of a random order of the sixteen
  // A line's first two picks hold its branches and its first rate_mask_bits
  // picks form its mask, so both branches are always masked.
  function automatic bit [15:0] rate_slots(bit [41:0] line_addr, int count);
    longint unsigned state;
    bit [15:0] slots;
    int order[16];
    int pick;
    int slot;

    state = mix64({22'b0, line_addr} ^ content_salt ^ 64'h7A7E_0000_0000_0000);
    foreach (order[i]) order[i] = i;
    slots = 0;
    for (int i = 0; i < count; i++) begin
      pick = i + below(state, 16 - i);
      slot = order[pick];
      order[pick] = order[i];
      order[i] = slot;
      slots[slot] = 1;
    end
    return slots;
  endfunction

  function automatic bit [31:0] site_word(bit [41:0] line_addr, int slot);
    longint unsigned h;
    bit [31:0] r;
    bit [15:0] branches;
    int kind;

    h = mix64({22'b0, line_addr} ^ (longint'(slot + 1) << 44) ^ content_salt);
    r = h[63:32];
    kind = site_dense ? int'(h[15:0] % 12) : int'(h[3:0]);

    // Kinds 0 to 11 are branches, 12 to 15 decode to no branch
    // A burst site line holds 16 branches when its address bit 0 is set, and
    // none otherwise.
    if (rate_burst) begin
      kind = line_addr[0] ? int'(h[15:0] % 12) : 12 + int'(h[1:0]);
    end else if (rate_mask_bits > 0) begin
      branches = rate_slots(line_addr, 2);
      kind = branches[slot] ? int'(h[15:0] % 12) : 12 + int'(h[1:0]);
    end
    case (kind)
      0, 10:   return {6'b000101, r[25:0]};
      1:       return {6'b100101, r[25:0]};
      2, 11:   return {8'h54, r[23:5], 1'b0, r[3:0]};
      3:       return {r[31], 6'b011010, r[24], r[23:5], r[4:0]};
      4:       return {r[31], 6'b011011, r[24], r[23:19], r[18:5], r[4:0]};
      5:       return 32'hD61F_0000 | {22'b0, r[4:0], 5'b0};
      6:       return 32'hD63F_0000 | {22'b0, r[4:0], 5'b0};
      7:       return 32'hD65F_0000 | {22'b0, r[4:0], 5'b0};
      8:       return {6'b100101, r[25:0]};
      9:       return {r[31], 6'b011011, r[24], r[23:19], r[18:5], r[4:0]};
      12:      return {8'h54, r[23:5], 1'b1, r[3:0]};
      13:      return 32'hD61F_0000 | {22'b0, r[4:0], 5'b0} | {21'b0, 1'b1, 10'b0};
      14:      return {8'h8B, r[23:0]};
      default: return 32'hD503_201F;
    endcase
  endfunction

  function automatic bit [511:0] site_line(bit [41:0] line_addr);
    bit [511:0] line;
    for (int s = 0; s < 16; s++) line[32*s +: 32] = site_word(line_addr, s);
    return line;
  endfunction

  function automatic bit slot_is_branch(bit [41:0] line_addr, int slot);
    return predecode_slot(site_word(line_addr, slot), {line_addr, slot[3:0], 2'b00}) != 0;
  endfunction

  // Check that a site line of the rate profile holds two branches, both masked
  function automatic void line_kept_check(bit [41:0] line_addr);
    bit [15:0] mask;
    int held;
    int kept;

    mask = rate_slots(line_addr, rate_mask_bits);
    held = 0;
    kept = 0;
    for (int s = 0; s < 16; s++) begin
      if (slot_is_branch(line_addr, s)) begin
        held++;
        kept += mask[s];
      end
    end
    if ($countones(mask) != rate_mask_bits || held != 2 || kept != 2)
      tb_fail($sformatf("site line %h has mask %h and %0d branches, %0d of them masked", line_addr, mask, held, kept));
  endfunction

  // Check that a site line of the burst profile holds 16 branches or none
  function automatic void burst_kept_check(bit [41:0] line_addr);
    int held = 0;

    for (int s = 0; s < 16; s++) held += slot_is_branch(line_addr, s);
    if (held != (line_addr[0] ? 16 : 0))
      tb_fail($sformatf("burst site line %h holds %0d branches", line_addr, held));
  endfunction

  // Record line content
  int record_sites;
  int kept_min;
  int kept_max;
  int extra_max;
  int invalid_percent;
  int zero_mask_percent;

  function automatic bit [511:0] record_line(bit [41:0] key);
    longint unsigned state;
    bit [511:0] line;
    bit [41:0]  site;
    bit [15:0]  mask;
    bit         valid;
    int         want;
    int         extra;
    int         start;
    int         s;

    state = mix64({22'b0, key} ^ content_salt ^ 64'h5151_0000_0000_0000);
    for (int d = 0; d < 8; d++) begin
      site = next_random(state);
      case (below(state, 40))
        0: site = 42'h0;
        1: site = '1;
        2: site[41:12] = '0;
        default: ;
      endcase
      want = kept_min + below(state, kept_max - kept_min + 1);
      extra = below(state, extra_max + 1);
      start = below(state, 16);
      mask = 0;
      if (rate_burst) begin
        // Make the first four sites of one record in four the dense lines
        site[0] = key[1:0] == 2'd0 && d < 4;
        mask = 16'hFFFF;
      end else if (mask_turns > 0) begin
        // Give every other descriptor all 16 slots and the rest one slot
        mask = (d % 2 == mask_turns - 1) ? 16'hFFFF : 16'(1 << start);
      end else if (rate_mask_bits > 0) begin
        mask = rate_slots(site, rate_mask_bits);
      end else begin
        for (int i = 0; i < 16; i++) begin
          s = (start + i) % 16;
          if (slot_is_branch(site, s)) begin
            if (want > 0) begin
              mask[s] = 1;
              want--;
            end
          end else if (extra > 0) begin
            mask[s] = 1;
            extra--;
          end
        end
      end
      valid = d < record_sites && below(state, 100) >= invalid_percent;
      if (valid && below(state, 100) < zero_mask_percent) mask = 0;
      if (!valid) mask = mask | 16'h0001;
      line[64*d +: 64] = {valid, 5'(next_random(state)), mask, site};
    end
    return line;
  endfunction

  // Hint keys
  function automatic bit [41:0] fresh_key();
    return 42'(next_random(rng_test));
  endfunction

  function automatic bit [41:0] key_for(bit [7:0] set, bit [31:0] tag, bit [1:0] high);
    bit [41:0] key;
    key[41:40] = high;
    key[39:8] = tag ^ {30'b0, high};
    key[7:0] = set ^ key[15:8] ^ key[23:16] ^ key[31:24];
    return key;
  endfunction

  function automatic bit [63:0] hint_of(bit [41:0] key);
    longint unsigned noise = next_random(rng_decode);
    return {noise[15:0], key, noise[21:16]};
  endfunction

  // Resets
  bit core_reset_hold;
  bit cfg_reset_hold;
  bit core_low_at [64];

  initial begin
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_hold = 1;
    cfg_reset_hold = 1;
  end

  always @(posedge clk_core) begin
    core_low_at[core_edge % 64] = !rst_core_n;
    rst_core_n <= !core_reset_hold;
  end

  // Registered core reset at an edge, from the pin sampled one edge earlier
  function automatic bit core_reset_registered(longint at);
    return core_low_at[(at - 1) % 64];
  endfunction

  always @(posedge clk_cfg) rst_cfg_n <= !cfg_reset_hold;

  // Decode driver
  typedef struct {
    bit [1:0]  valid;
    bit [63:0] hint0;
    bit [63:0] hint1;
  } beat_t;

  beat_t       beats[$];
  int          dec_gap_percent;
  bit          dec_stream;
  int          stream_new_percent;
  bit [41:0]   stream_recent[$];

  function automatic beat_t beat_of(bit [1:0] valid, bit [41:0] key0, bit [41:0] key1);
    beat_t beat;
    beat.valid = valid;
    beat.hint0 = hint_of(key0);
    beat.hint1 = hint_of(key1);
    return beat;
  endfunction

  function automatic bit [41:0] stream_key();
    bit [41:0] key;
    if (stream_recent.size() == 0 || below(rng_decode, 100) < stream_new_percent) begin
      key = 42'(next_random(rng_decode));
      if (rate_burst) begin
        key[1:0] = 2'(burst_sequence);
        burst_sequence++;
      end
      stream_recent.push_back(key);
      if (stream_recent.size() > 32) void'(stream_recent.pop_front());
      return key;
    end
    return stream_recent[below(rng_decode, stream_recent.size())];
  endfunction

  initial begin
    dec_hint_valid = 0;
    dec_hint0 = 0;
    dec_hint1 = 0;
    dec_gap_percent = 0;
    dec_stream = 0;
    stream_new_percent = 12;
  end

  always @(posedge clk_core) begin
    if (dec_hint_valid != 0 && dec_hint_ready && rst_core_n && beats.size() > 0) void'(beats.pop_front());
    if (dec_stream && beats.size() < 2) beats.push_back(beat_of(2'b11, stream_key(), stream_key()));
    if (beats.size() > 0 && below(rng_decode, 100) >= dec_gap_percent) begin
      dec_hint_valid <= beats[0].valid;
      dec_hint0 <= beats[0].hint0;
      dec_hint1 <= beats[0].hint1;
    end else begin
      dec_hint_valid <= 0;
      dec_hint0 <= next_random(rng_decode);
      dec_hint1 <= next_random(rng_decode);
    end
  end

  // L2 model
  typedef struct {
    bit [3:0]  tag;
    bit        kind;
    bit [41:0] addr;
    longint    due;
  } l2_open_t;

  l2_open_t l2_open[$];
  int       l2_latency_min;
  int       l2_latency_max;
  int       l2_record_latency;
  bit       l2_shuffle;
  int       l2_gap;
  bit       l2_freeze;
  bit       l2_credit_hold;
  bit       l2_credit_return;
  int       l2_credit_initial;
  bit       l2_reset_noise;
  int       l2_credit_backlog;
  int       l2_credit_out;
  bit       l2_in_reset;
  longint   l2_last_response;
  bit       l2_rsp_site;
  int       l2_most_open;

  initial begin
    l2_req_credit = 0;
    l2_rsp_valid = 0;
    l2_rsp_tag = 0;
    l2_rsp_data = 0;
    l2_rsp_site = 0;
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_record_latency = -1;
    l2_shuffle = 0;
    l2_gap = 0;
    l2_freeze = 0;
    l2_credit_hold = 0;
    l2_credit_return = 1;
    l2_credit_initial = 16;
    l2_reset_noise = 0;
    l2_credit_backlog = 0;
    l2_credit_out = 0;
    l2_in_reset = 1;
    l2_last_response = -1000;
    l2_most_open = 0;
  end

  function automatic int l2_choose();
    int eligible[$];
    int best;

    if (l2_freeze) return -1;
    if (core_edge + 1 - l2_last_response < l2_gap) return -1;
    foreach (l2_open[i])
      if (l2_open[i].due <= core_edge + 1) eligible.push_back(i);
    if (eligible.size() == 0) return -1;
    if (l2_shuffle) return eligible[below(rng_l2, eligible.size())];
    best = eligible[0];
    foreach (eligible[i])
      if (l2_open[eligible[i]].due < l2_open[best].due) best = eligible[i];
    return best;
  endfunction

  always @(posedge clk_core) begin
    int pick;
    int latency;

    l2_req_credit <= 0;
    l2_rsp_valid <= 0;
    l2_rsp_site <= 0;

    // Accept the request sampled at this edge
    if (rst_core_n && l2_req_valid) begin
      if (!l2_req_kind && l2_record_latency >= 0) latency = l2_record_latency;
      else latency = l2_latency_min + below(rng_l2, l2_latency_max - l2_latency_min + 1);
      l2_open.push_back('{tag: l2_req_tag, kind: l2_req_kind, addr: l2_req_addr, due: core_edge + latency});
      l2_credit_out--;
      if (l2_open.size() > l2_most_open) l2_most_open = l2_open.size();
    end

    if (core_reset_hold) begin
      l2_open.delete();
      l2_credit_backlog = 0;
      l2_credit_out = 0;
      l2_in_reset = 1;
      if (l2_reset_noise) begin
        l2_req_credit <= below(rng_l2, 2);
        l2_rsp_valid <= below(rng_l2, 2);
        l2_rsp_tag <= below(rng_l2, 16);
        l2_rsp_data <= {8{next_random(rng_l2)}};
      end
    end else begin
      if (l2_in_reset) begin
        l2_in_reset = 0;
        l2_credit_backlog = l2_credit_initial;
      end

      pick = l2_choose();
      if (pick >= 0) begin
        l2_rsp_valid <= 1;
        l2_rsp_tag <= l2_open[pick].tag;
        l2_rsp_site <= l2_open[pick].kind;
        l2_rsp_data <= l2_open[pick].kind ? site_line(l2_open[pick].addr) : record_line(l2_open[pick].addr);
        l2_last_response = core_edge + 1;
        l2_open.delete(pick);
        if (l2_credit_return) l2_credit_backlog++;
      end else begin
        l2_rsp_tag <= below(rng_l2, 16);
      end

      if (!l2_credit_hold && l2_credit_backlog > 0 && l2_credit_out < CreditLimit) begin
        l2_req_credit <= 1;
        l2_credit_backlog--;
        l2_credit_out++;
      end
    end
  end

  // BTB model
  int btb_mode;
  int btb_busy_percent;
  int btb_stall_percent;
  int btb_run_max;
  int btb_run;
  bit btb_state_busy;
  bit btb_state_stall;

  initial begin
    btb_ready = 0;
    btb_busy = 0;
    btb_mode = BtbFree;
    btb_busy_percent = 30;
    btb_stall_percent = 15;
    btb_run_max = 6;
    btb_run = 0;
  end

  always @(posedge clk_core) begin
    case (btb_mode)
      BtbBusy: begin
        btb_ready <= below(rng_btb, 4) != 0;
        btb_busy <= 1;
      end
      BtbStalled: begin
        btb_ready <= 0;
        btb_busy <= below(rng_btb, 2);
      end
      BtbRandom: begin
        if (btb_run == 0) begin
          btb_state_busy = below(rng_btb, 100) < btb_busy_percent;
          btb_state_stall = below(rng_btb, 100) < btb_stall_percent;
          btb_run = 1 + below(rng_btb, btb_run_max);
        end
        btb_run--;
        btb_ready <= !btb_state_stall;
        btb_busy <= btb_state_busy;
      end
      default: begin
        btb_ready <= 1;
        btb_busy <= 0;
      end
    endcase
  end

  // Model and window counts
  int unsigned window_edges;
  int unsigned window_events;
  int          window_sites;
  int          taken_before;
  int unsigned window_records;
  bit          window_open;
  int          window_free_min;

  initial begin
    model = new();
    window_open = 0;
  end

  always @(posedge clk_core) begin
    port_sample_t s;

    s.rst_n = rst_core_n;
    s.dec_valid = dec_hint_valid;
    s.dec_hint0 = dec_hint0;
    s.dec_hint1 = dec_hint1;
    s.dec_ready = dec_hint_ready;
    s.req_valid = l2_req_valid;
    s.req_kind = l2_req_kind;
    s.req_tag = l2_req_tag;
    s.req_addr = l2_req_addr;
    s.req_credit = l2_req_credit;
    s.rsp_valid = l2_rsp_valid;
    s.rsp_tag = l2_rsp_tag;
    s.rsp_data = l2_rsp_data;
    s.btb_valid = btb_valid;
    s.btb_entry0 = btb_entry0;
    s.btb_entry1 = btb_entry1;
    s.btb_ready = btb_ready;
    s.btb_busy = btb_busy;
    s.evt_new = evt_hint_new;
    s.evt_dup = evt_hint_dup;
    taken_before = model.lines_taken;
    model.step(s, core_edge);
    model = model.survivor();

    // Site lines are counted as the model learns that they were taken into
    // predecode; a dropped line is counted when its refetch is taken. A line
    // that the model took and the design fetches again is taken back off.
    if (window_open) begin
      window_edges++;
      window_events += evt_hint_new + evt_hint_dup;
      window_sites += model.lines_taken - taken_before;
      if (rst_core_n && l2_rsp_valid && !l2_rsp_site) window_records++;
      if (model.free_entries() < window_free_min) window_free_min = model.free_entries();
    end

    if (core_edge > watchdog_edges) begin
      $display("FAIL edge %0d: watchdog expired in test %s", core_edge, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI4-Lite master
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        order;
    int        lag;
    int        hold;
    int        id;
  } axi_op_t;

  axi_op_t     write_ops[$];
  axi_op_t     read_ops[$];
  axi_op_t     write_op;
  axi_op_t     read_op;
  bit          write_active;
  bit          write_aw_done;
  bit          write_w_done;
  bit          write_b_seen;
  int          write_age;
  int          write_wait;
  bit          read_active;
  bit          read_ar_done;
  bit          read_r_seen;
  int          read_wait;
  int          next_op_id;
  bit [1:0]    write_resp_of [int];
  bit          write_discarded [int];
  bit [1:0]    read_resp_of [int];
  bit [31:0]   read_data_of [int];
  longint      read_edge_of [int];
  bit          read_discarded [int];

  function automatic bit is_core_register(bit [11:0] addr);
    bit [9:0] word = addr[11:2];
    return word == 2 || word == 3 || word == 4 || (word >= 8 && word <= 13);
  endfunction

  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    write_active = 0;
    read_active = 0;
    next_op_id = 1;
  end

  // Write channel
  bit fetch_reset_seen;
  int cfg_low_edges;

  initial begin
    fetch_reset_seen = 0;
    cfg_low_edges = 0;
  end

  always @(posedge clk_cfg) begin
    bit aw_go;
    bit w_go;
    bit write_held;

    // Follow FETCH_EN through a cfg reset
    // CTRL holds its reset value from the edges that sample the reset low, so
    // FETCH_EN is surely 1 a little after the reset ends.
    if (!rst_cfg_n) begin
      fetch_reset_seen = 1;
      model.fetch_unknown();
    end else if (fetch_reset_seen) begin
      fetch_reset_seen = 0;
      model.fetch_known_on(core_edge + 2);
    end

    // Follow FILTER_OFF through a cfg reset
    // A CTRL write due at an edge that samples the reset low is dropped, and
    // CTRL takes its reset value at the second such edge.
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      model.filter_off_drop(core_edge + 1);
      if (cfg_low_edges == 2) model.filter_off_from(core_edge + 1, 1'b0);
    end else begin
      cfg_low_edges = 0;
    end

    if (write_active) begin
      if (!rst_cfg_n) begin
        write_discarded[write_op.id] = 1;
        write_active = 0;
      end else begin
        write_held = write_aw_done && write_w_done;
        if (axi_awvalid && axi_awready) write_aw_done = 1;
        if (axi_wvalid && axi_wready) write_w_done = 1;

        // Apply FILTER_OFF to the decisions after the write's edge
        // Both channels are held after this edge, so the write takes effect at
        // the next clk_cfg edge W, two clk_core edges on.
        if (!write_held && write_aw_done && write_w_done && write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0])
          model.filter_off_from(core_edge + 3, write_op.data[1]);

        if (axi_bvalid && !write_b_seen) begin
          write_b_seen = 1;
          write_wait = 0;
          if (write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0] && !write_op.data[0] && axi_bresp == RespOkay)
            model.fetch_disable(core_edge - 1);
          if (write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0] && write_op.data[0] && axi_bresp == RespOkay)
            model.fetch_known_on(core_edge - 1);
          if (write_op.addr[11:2] == RegClear[11:2] && write_op.strb[0] && write_op.data[0] && axi_bresp == RespOkay)
            model.counter_clear(core_edge - 2);
        end
        if (axi_bvalid && axi_bready) begin
          write_resp_of[write_op.id] = axi_bresp;
          write_active = 0;
        end
      end
    end

    if (!write_active && write_ops.size() > 0) begin
      write_op = write_ops.pop_front();
      write_active = 1;
      write_aw_done = 0;
      write_w_done = 0;
      write_b_seen = 0;
      write_age = 0;
      if (write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0]) model.fetch_unknown();
      if (write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0] && write_op.data[0]) model.fetch_enable();
    end

    write_age++;
    if (write_b_seen) write_wait++;
    aw_go = write_active && !write_aw_done && (write_op.order != 2 || write_age > write_op.lag);
    w_go = write_active && !write_w_done && (write_op.order != 1 || write_age > write_op.lag);
    axi_awvalid <= aw_go;
    axi_awaddr <= aw_go ? write_op.addr : 12'(next_random(rng_test));
    axi_wvalid <= w_go;
    axi_wdata <= w_go ? write_op.data : 32'(next_random(rng_test));
    axi_wstrb <= w_go ? write_op.strb : 4'(next_random(rng_test));
    axi_bready <= write_active && (write_op.hold < 0 || (write_b_seen && write_wait > write_op.hold));
  end

  // Read channel
  always @(posedge clk_cfg) begin
    bit ar_go;

    if (read_active) begin
      if (!rst_cfg_n) begin
        read_discarded[read_op.id] = 1;
        read_active = 0;
      end else begin
        if (axi_arvalid && axi_arready) read_ar_done = 1;
        if (axi_rvalid && !read_r_seen) begin
          read_r_seen = 1;
          read_wait = 0;
          read_edge_of[read_op.id] = core_edge - 2;
        end
        if (axi_rvalid && axi_rready) begin
          read_resp_of[read_op.id] = axi_rresp;
          read_data_of[read_op.id] = axi_rdata;
          read_active = 0;
        end
      end
    end

    if (!read_active && read_ops.size() > 0) begin
      read_op = read_ops.pop_front();
      read_active = 1;
      read_ar_done = 0;
      read_r_seen = 0;
    end

    if (read_r_seen) read_wait++;
    ar_go = read_active && !read_ar_done;
    axi_arvalid <= ar_go;
    axi_araddr <= ar_go ? read_op.addr : 12'(next_random(rng_test));
    axi_rready <= read_active && (read_op.hold < 0 || (read_r_seen && read_wait > read_op.hold));
  end

  // AXI port rules
  bit     cfg_reset_seen;
  bit     cfg_low_prev;
  bit     cfg_low_prev2;
  bit     mon_aw_held;
  bit     mon_w_held;
  bit     mon_ar_held;
  longint mon_write_due;
  longint mon_read_due;
  bit     mon_write_core;
  bit     mon_read_core;
  bit     mon_b_prev;
  bit     mon_r_prev;
  bit [1:0]  mon_bresp_prev;
  bit [1:0]  mon_rresp_prev;
  bit [31:0] mon_rdata_prev;
  bit [11:0] mon_write_addr;
  bit [11:0] mon_read_addr;

  initial begin
    cfg_reset_seen = 0;
    cfg_low_prev = 1;
    cfg_low_prev2 = 1;
    mon_aw_held = 0;
    mon_w_held = 0;
    mon_ar_held = 0;
    mon_b_prev = 0;
    mon_r_prev = 0;
  end

  always @(posedge clk_cfg) begin
    // Cycle after the previous clk_cfg edge
    if (!cfg_reset_seen) begin
    end else if (cfg_low_prev) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        tb_fail("AXI ready or valid high after an edge that sampled rst_cfg_n low");
    end else begin
      if (!cfg_low_prev2) begin
        if (axi_awready != !mon_aw_held) tb_fail($sformatf("axi_awready %0d with the write address channel %s", axi_awready, mon_aw_held ? "held" : "empty"));
        if (axi_wready != !mon_w_held) tb_fail($sformatf("axi_wready %0d with the write data channel %s", axi_wready, mon_w_held ? "held" : "empty"));
        if (axi_arready != !mon_ar_held) tb_fail($sformatf("axi_arready %0d with the read channel %s", axi_arready, mon_ar_held ? "held" : "empty"));
      end

      if (axi_bvalid) begin
        if (!(mon_aw_held && mon_w_held)) tb_fail("axi_bvalid without a held write");
        else if (!mon_b_prev && core_edge - 2 != mon_write_due)
          tb_fail($sformatf("axi_bvalid rose after edge %0d, the write to %h was due at edge %0d", core_edge - 2,
                            mon_write_addr, mon_write_due));
        if (mon_b_prev && axi_bresp != mon_bresp_prev) tb_fail("axi_bresp changed while axi_bvalid waited");
      end else if (mon_b_prev) begin
        tb_fail("axi_bvalid fell before axi_bready");
      end else if (mon_aw_held && mon_w_held && core_edge - 2 >= mon_write_due) begin
        tb_fail($sformatf("axi_bvalid low after edge %0d, the write to %h was due at edge %0d", core_edge - 2,
                          mon_write_addr, mon_write_due));
      end

      if (axi_rvalid) begin
        if (!mon_ar_held) tb_fail("axi_rvalid without a held read");
        else if (!mon_r_prev && core_edge - 2 != mon_read_due)
          tb_fail($sformatf("axi_rvalid rose after edge %0d, the read of %h was due at edge %0d", core_edge - 2,
                            mon_read_addr, mon_read_due));
        if (mon_r_prev && (axi_rresp != mon_rresp_prev || axi_rdata != mon_rdata_prev))
          tb_fail("axi_rdata or axi_rresp changed while axi_rvalid waited");
      end else if (mon_r_prev) begin
        tb_fail("axi_rvalid fell before axi_rready");
      end else if (mon_ar_held && core_edge - 2 >= mon_read_due) begin
        tb_fail($sformatf("axi_rvalid low after edge %0d, the read of %h was due at edge %0d", core_edge - 2,
                          mon_read_addr, mon_read_due));
      end
    end

    // This clk_cfg edge
    cfg_low_prev2 = cfg_low_prev;
    if (!rst_cfg_n) begin
      cfg_reset_seen = 1;
      cfg_low_prev = 1;
      mon_aw_held = 0;
      mon_w_held = 0;
      mon_ar_held = 0;
      mon_b_prev = 0;
      mon_r_prev = 0;
    end else begin
      cfg_low_prev = 0;
      mon_b_prev = axi_bvalid && !axi_bready;
      mon_r_prev = axi_rvalid && !axi_rready;
      mon_bresp_prev = axi_bresp;
      mon_rresp_prev = axi_rresp;
      mon_rdata_prev = axi_rdata;
      if (axi_bvalid && axi_bready) begin
        mon_aw_held = 0;
        mon_w_held = 0;
      end
      if (axi_rvalid && axi_rready) mon_ar_held = 0;
      if (axi_awvalid && axi_awready) begin
        mon_aw_held = 1;
        mon_write_addr = axi_awaddr;
      end
      if (axi_wvalid && axi_wready) mon_w_held = 1;
      if ((axi_awvalid && axi_awready || axi_wvalid && axi_wready) && mon_aw_held && mon_w_held) begin
        mon_write_due = core_edge + 2;
        mon_write_core = is_core_register(mon_write_addr);
      end
      if (axi_arvalid && axi_arready) begin
        mon_ar_held = 1;
        mon_read_addr = axi_araddr;
        mon_read_due = core_edge + 2;
        mon_read_core = is_core_register(axi_araddr);
      end

      // Hold a core register access at an edge where the registered core reset is active
      if (mon_aw_held && mon_w_held && mon_write_core && mon_write_due == core_edge && core_reset_registered(core_edge))
        mon_write_due = core_edge + 2;
      if (mon_ar_held && mon_read_core && mon_read_due == core_edge && core_reset_registered(core_edge))
        mon_read_due = core_edge + 2;
    end
  end

  // Test steps
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic wait_core(int edges);
    repeat (edges) @(posedge clk_core);
    settle();
  endtask

  task automatic wait_cfg(int edges);
    repeat (edges) @(posedge clk_cfg);
    settle();
  endtask

  function automatic int submit_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                                      int order = 0, int lag = 0, int hold = 0);
    int id = next_op_id++;
    write_ops.push_back('{addr: addr, data: data, strb: strb, order: order, lag: lag, hold: hold, id: id});
    return id;
  endfunction

  function automatic int submit_read(bit [11:0] addr, int hold = 0);
    int id = next_op_id++;
    read_ops.push_back('{addr: addr, data: 0, strb: 0, order: 0, lag: 0, hold: hold, id: id});
    return id;
  endfunction

  task automatic await_write(int id, output bit [1:0] resp);
    int waited = 0;
    while (!write_resp_of.exists(id) && !write_discarded.exists(id)) begin
      wait_core(1);
      waited++;
      if (waited == 4000) begin
        tb_fail($sformatf("AXI write %0d never answered", id));
        break;
      end
    end
    resp = write_resp_of.exists(id) ? write_resp_of[id] : 2'bxx;
  endtask

  task automatic await_read(int id, output bit [31:0] data, output bit [1:0] resp, output longint at);
    int waited = 0;
    while (!read_resp_of.exists(id) && !read_discarded.exists(id)) begin
      wait_core(1);
      waited++;
      if (waited == 4000) begin
        tb_fail($sformatf("AXI read %0d never answered", id));
        break;
      end
    end
    data = read_data_of.exists(id) ? read_data_of[id] : 0;
    resp = read_resp_of.exists(id) ? read_resp_of[id] : 2'bxx;
    at = read_edge_of.exists(id) ? read_edge_of[id] : -1;
  endtask

  task automatic cfg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] want_resp = RespOkay,
                           bit [3:0] strb = 4'hF, int order = 0, int lag = 0, int hold = 0);
    bit [1:0] resp;
    await_write(submit_write(addr, data, strb, order, lag, hold), resp);
    if (resp !== want_resp) tb_fail($sformatf("write %h answered %b, expected %b", addr, resp, want_resp));
  endtask

  task automatic cfg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] want_resp = RespOkay,
                          input int hold = 0);
    bit [1:0] resp;
    longint   at;
    await_read(submit_read(addr, hold), data, resp, at);
    if (resp !== want_resp) tb_fail($sformatf("read %h answered %b, expected %b", addr, resp, want_resp));
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] want, bit [1:0] want_resp = RespOkay);
    bit [31:0] data;
    cfg_read(addr, data, want_resp);
    if (data !== want) tb_fail($sformatf("read %h gave %h, expected %h", addr, data, want));
  endtask

  // Check one counter
  task automatic read_counter(bit [11:0] addr, output bit [31:0] data, input int hold = 0);
    bit [1:0]  resp;
    longint    at;
    longint    low;
    longint    high;
    int        index = (int'(addr) - int'(RegHintNew)) / 4;

    await_read(submit_read(addr, hold), data, resp, at);
    if (resp !== RespOkay) tb_fail($sformatf("counter %h answered %b", addr, resp));
    model.counter_range(index, at, low, high);
    if (longint'(data) < low || longint'(data) > high)
      tb_fail($sformatf("counter %h reads %0d, bench counted %0d to %0d", addr, data, low, high));
  endtask

  task automatic check_counter(bit [11:0] addr, int hold = 0);
    bit [31:0] data;
    read_counter(addr, data, hold);
  endtask

  task automatic check_all_counters();
    for (bit [11:0] addr = RegHintNew; addr <= RegYield; addr += 4) check_counter(addr);
  endtask

  task automatic check_status();
    bit [31:0] data;
    cfg_read(RegStatus, data);
    // A site line that the model has not yet seen taken or dropped holds its
    // tag if it was dropped, so the tag count may be lower by those lines.
    if (data[7:0] != model.queue_keys.size() || data[12:8] > model.tags_held()
        || data[12:8] < model.tags_held() - model.tags_open() || data[13] != model.sweep_active())
      tb_fail($sformatf("STATUS %h, expected held %0d tags %0d (%0d of them open) sweep %0d", data, model.queue_keys.size(),
                        model.tags_held(), model.tags_open(), model.sweep_active()));
    if (data[31:14] != 0) tb_fail($sformatf("STATUS %h has reserved bits set", data));
    cfg_read(RegCredits, data);
    if (data != model.credits_held())
      tb_fail($sformatf("CREDITS %h, expected %0d", data, model.credits_held()));
  endtask

  task automatic core_reset(int edges);
    core_reset_hold = 1;
    wait_core(edges + 1);
    core_reset_hold = 0;
    wait_core(1);
  endtask

  task automatic cfg_reset(int edges);
    model.fetch_enable();
    cfg_reset_hold = 1;
    wait_cfg(edges + 1);
    cfg_reset_hold = 0;
    wait_cfg(1);
  endtask

  // Drain all work
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!(model.idle() && beats.size() == 0 && l2_open.size() == 0)) begin
      wait_core(1);
      waited++;
      if (waited >= limit) begin
        tb_fail($sformatf("work left after %0d edges: intake %0d, queue %0d, records %0d, tags %0d, entries %0d",
                          limit, model.intake.size(), model.queue_keys.size(), model.records.size(),
                          model.tags_held(), model.entries.size()));
        return;
      end
    end
    wait_core(8);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!dec_hint_ready) begin
      wait_core(1);
      if (++waited > 400) begin
        tb_fail("dec_hint_ready never rose");
        return;
      end
    end
  endtask

  function automatic void set_profile(int sites, int low, int high, int extra, int invalid, int zero);
    record_sites = sites;
    kept_min = low;
    kept_max = high;
    extra_max = extra;
    invalid_percent = invalid;
    zero_mask_percent = zero;
  endfunction

  function automatic void push_keys(bit [41:0] keys[$]);
    for (int i = 0; i < keys.size(); i += 2) begin
      if (i + 1 < keys.size()) beats.push_back(beat_of(2'b11, keys[i], keys[i+1]));
      else beats.push_back(beat_of(2'b01, keys[i], 0));
    end
  endfunction

  task automatic bring_up();
    $display("[%0d] bring-up: both resets", core_edge);
    core_reset_hold = 1;
    cfg_reset_hold = 1;
    wait_core(6);
    core_reset_hold = 0;
    cfg_reset_hold = 0;
    wait_core(1);
    wait_ready();
    $display("[%0d] bring-up: sweep done, dec_hint_ready high", core_edge);
  endtask

  // Count events, site lines taken and record responses over a window
  task automatic measure_window(int edges);
    window_edges = 0;
    window_events = 0;
    window_sites = 0;
    window_records = 0;
    window_free_min = HintQueueDepth;
    window_open = 1;
    wait_core(edges);
    window_open = 0;
  endtask

  // Short traffic for both latencies
  task automatic baseline(int hints);
    bit [41:0] keys[$];
    for (int i = 0; i < hints; i++) keys.push_back(fresh_key());
    keys.push_back(keys[0]);
    push_keys(keys);
    drain();
  endtask

  // Runs
  task automatic run_workload();
    int hint_figure;
    int line_figure;
    int mixed_figure;
    int busy_edges;

    set_profile(8, 1, 3, 1, 0, 0);
    bring_up();

    // Sustained stream
    $display("[%0d] workload: full beats, one hint in %0d%% new, L2 latency 10, 16 credits", core_edge, stream_new_percent);
    dec_stream = 1;
    wait_core(400);
    measure_window(4000);
    hint_figure = window_events * 1000 / window_edges;
    line_figure = window_sites * 1000 / (window_edges - window_records);
    mixed_figure = window_sites * 1000 / window_edges;
    $display("[%0d] workload: window %0d edges, %0d decisions, %0d site lines, %0d record lines, fewest free entries %0d",
             core_edge, window_edges, window_events, window_sites, window_records, window_free_min);
    if (window_free_min < ReadyFreeEntries) tb_fail("hint queue ran out of room in the rate window");

    // Burst after a busy period
    $display("[%0d] workload: BTB busy while lines keep arriving", core_edge);
    btb_mode = BtbBusy;
    busy_edges = 0;
    while (model.entries.size() < 520 && busy_edges < 1500) begin
      wait_core(1);
      busy_edges++;
    end
    dec_stream = 0;
    cfg_write(RegCtrl, 0);
    wait_core(60);
    $display("[%0d] workload: %0d entries waiting, BTB released", core_edge, model.entries.size());
    model.arm_burst();
    btb_mode = BtbFree;
    busy_edges = 0;
    while (model.burst_armed && busy_edges < 3000) begin
      wait_core(1);
      busy_edges++;
    end
    if (model.burst_armed) tb_fail("burst window never closed");
    $display("[%0d] workload: burst of %0d entries in %0d edges", core_edge, model.burst_entries, model.burst_edges);
    cfg_write(RegCtrl, 1);
    drain();
    check_all_counters();

    $display("FIGURE hints_per_kcycle %0d", hint_figure);
    workload_line_figure = line_figure;
    $display("FIGURE lines_with_records_per_kcycle %0d", mixed_figure);
    $display("FIGURE entries_per_kcycle %0d", model.burst_figure);
    $display("FIGURE predecode_slots 16");
  endtask

  task automatic run_filter();
    bit [41:0] keys[$];
    bit [41:0] a;
    bit [41:0] b;
    bit [41:0] c;
    bit [41:0] filler[$];
    bit [41:0] pool[$];
    bit [7:0]  set;

    set_profile(2, 1, 2, 0, 10, 10);
    bring_up();

    // Raw tag 0 straight after the sweep
    $display("[%0d] filter: raw tag 0 key first after reset", core_edge);
    a = key_for(8'h00, 32'h0, 2'b00);
    b = key_for(8'h00, 32'h1, 2'b01);
    c = key_for(8'h00, 32'h1, 2'b00);
    keys = '{a, b, c, key_for(8'h37, 32'h1, 2'b10)};
    push_keys(keys);
    drain();

    // Same set and same hint
    $display("[%0d] filter: same set back to back, same hint in both lanes", core_edge);
    set = 8'h5A;
    keys = '{key_for(set, 32'h1111, 0), key_for(set, 32'h2222, 0), key_for(set, 32'h3333, 0),
             key_for(set, 32'h1111, 1), key_for(set, 32'h4444, 0), key_for(set, 32'h4444, 0)};
    push_keys(keys);
    a = fresh_key();
    beats.push_back(beat_of(2'b11, a, a));
    beats.push_back(beat_of(2'b10, 0, a));
    beats.push_back(beat_of(2'b01, a, fresh_key()));
    drain();

    // Equal hints two apart
    $display("[%0d] filter: equal hints two apart, way 0 replaced while way 1 holds the later tag", core_edge);
    set = 8'hC3;
    a = key_for(set, 32'hAAAA_0001, 0);
    b = key_for(set, 32'hBBBB_0002, 0);
    c = key_for(set, 32'hCCCC_0003, 0);
    keys = '{a, b};
    for (int i = 0; i < 50; i++) keys.push_back(key_for(8'(i + 1), 32'h7000 + i, 0));
    push_keys(keys);
    drain();
    for (int spacing = 1; spacing <= 4; spacing++) begin
      keys.delete();
      keys.push_back(key_for(set, 32'hD000_0000 + spacing, 2'b11));
      for (int i = 1; i < spacing; i++) keys.push_back(fresh_key());
      keys.push_back(b);
      keys.push_back(a);
      push_keys(keys);
      drain();
    end
    keys = '{c, fresh_key(), c, fresh_key(), fresh_key(), c};
    push_keys(keys);
    beats.push_back(beat_of(2'b10, 0, key_for(8'h99, 32'h55, 0)));
    beats.push_back(beat_of(2'b01, fresh_key(), 0));
    beats.push_back(beat_of(2'b10, 0, key_for(8'h99, 32'h55, 0)));
    drain();

    // Recent-hint CAM depth
    $display("[%0d] filter: recent-hint CAM at 47 and 48 new hints", core_edge);
    for (int depth = 46; depth <= 49; depth++) begin
      set = 8'(8'h10 + depth);
      a = key_for(set, 32'hE000_0000 + depth, 0);
      keys = '{a, key_for(set, 32'hE100_0000 + depth, 0), key_for(set, 32'hE200_0000 + depth, 0)};
      for (int i = 0; i < depth - 2; i++) keys.push_back(fresh_key());
      keys.push_back(a);
      push_keys(keys);
      drain();
    end

    // Dense random stream over few sets
    $display("[%0d] filter: random stream over 12 sets, mixed lanes and gaps", core_edge);
    for (int i = 0; i < 160; i++) pool.push_back(key_for(8'(below(rng_test, 12) * 19), 32'(below(rng_test, 40) + 1), 2'(below(rng_test, 2))));
    dec_gap_percent = 25;
    for (int i = 0; i < 1200; i++) begin
      case (below(rng_test, 4))
        0: beats.push_back(beat_of(2'b01, pool[below(rng_test, 160)], fresh_key()));
        1: beats.push_back(beat_of(2'b10, fresh_key(), pool[below(rng_test, 160)]));
        default: beats.push_back(beat_of(2'b11, pool[below(rng_test, 160)], pool[below(rng_test, 160)]));
      endcase
      if (beats.size() > 40) wait_core(20);
    end
    drain();
    dec_gap_percent = 0;

    // Core reset, then raw tag 0
    $display("[%0d] filter: core reset in the stream, raw tag 0 key after it", core_edge);
    for (int i = 0; i < 60; i++) beats.push_back(beat_of(2'b11, pool[below(rng_test, 160)], pool[below(rng_test, 160)]));
    wait_core(37);
    core_reset(3);
    beats.delete();
    keys = '{key_for(8'h00, 32'h0, 2'b00), key_for(8'h00, 32'h1, 2'b01), pool[0], pool[1], pool[0]};
    push_keys(keys);
    drain();
  endtask

  task automatic run_credits();
    bit [41:0] keys[$];
    int waited;

    set_profile(3, 1, 2, 1, 0, 0);
    l2_credit_hold = 1;
    bring_up();

    // Fill the hint queue with no credits
    $display("[%0d] credits: credits withheld, full beats of new hints", core_edge);
    dec_stream = 1;
    stream_new_percent = 100;
    waited = 0;
    while (model.ready_low_full_edges < 200 && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    if (model.ready_low_full_edges < 200) tb_fail("hint queue never filled");
    $display("[%0d] credits: queue full, %0d held, %0d reserved", core_edge, model.queue_keys.size(), model.reserved);
    dec_stream = 0;
    wait_core(10);
    check_status();

    // Release credits
    $display("[%0d] credits: credits released", core_edge);
    l2_credit_hold = 0;
    drain();

    // Credit count, fetch disabled
    $display("[%0d] credits: credit count with FETCH_EN 0", core_edge);
    cfg_write(RegCtrl, 0);
    l2_credit_backlog = l2_credit_backlog + 40;
    wait_core(80);
    check_status();
    for (int i = 0; i < 20; i++) keys.push_back(fresh_key());
    push_keys(keys);
    wait_core(60);
    check_status();
    cfg_write(RegCtrl, 1);
    drain();

    // Credit starvation in bursts
    $display("[%0d] credits: credits withheld in bursts", core_edge);
    stream_new_percent = 40;
    dec_stream = 1;
    for (int i = 0; i < 12; i++) begin
      l2_credit_hold = 1;
      wait_core(40 + below(rng_test, 60));
      l2_credit_hold = 0;
      wait_core(20 + below(rng_test, 40));
    end
    dec_stream = 0;
    drain();

    // Noise during core reset
    $display("[%0d] credits: noise on the L2 inputs during core reset", core_edge);
    l2_reset_noise = 1;
    core_reset(6);
    l2_reset_noise = 0;
    wait_ready();
    wait_core(30);
    check_status();
    baseline(12);
    check_status();
  endtask

  task automatic run_tags();
    int waited;

    set_profile(8, 1, 3, 1, 0, 0);
    l2_latency_min = 70;
    l2_latency_max = 110;
    l2_record_latency = 10;
    l2_shuffle = 1;
    l2_credit_initial = 48;
    bring_up();

    $display("[%0d] tags: site latency 70 to 110, record latency 10, 48 credits, out of order", core_edge);
    stream_new_percent = 30;
    dec_stream = 1;
    waited = 0;
    while (model.record_wait_edges < 50 && waited < 4000) begin
      wait_core(1);
      waited++;
    end
    $display("[%0d] tags: %0d edges with 16 site tags held and a record waiting", core_edge, model.record_wait_edges);
    if (model.record_wait_edges == 0) tb_fail("all 16 tags never held by site fetches with a record waiting");

    // Status with responses frozen
    l2_freeze = 1;
    dec_stream = 0;
    wait_core(200);
    check_status();
    l2_freeze = 0;
    drain();
    l2_record_latency = -1;
    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_record_latency = -1;
    l2_shuffle = 0;
    baseline(8);
  endtask

  task automatic run_records_ahead();
    int unsigned start;
    int waited;

    set_profile(8, 4, 4, 0, 0, 0);
    btb_mode = BtbFree;
    bring_up();

    // Stall site fetches behind a full staging buffer
    $display("[%0d] records ahead: BTB busy until site fetches stall, new hints keep coming", core_edge);
    btb_mode = BtbBusy;
    stream_new_percent = 100;
    dec_stream = 1;
    start = model.records_full_edges;
    waited = 0;
    while (model.records_full_edges - start < 200 && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    $display("[%0d] records ahead: %0d edges with every record buffer filled, %0d entries waiting", core_edge,
             model.records_full_edges - start, model.entries.size());
    if (model.records_full_edges - start < 200) tb_fail("record buffers never all filled while site fetches stalled");

    // Free the BTB in short runs so that sites leave one by one while records refill
    $display("[%0d] records ahead: BTB free in short runs", core_edge);
    btb_mode = BtbRandom;
    btb_busy_percent = 85;
    btb_stall_percent = 0;
    btb_run_max = 3;
    wait_core(1500);
    dec_stream = 0;
    btb_mode = BtbFree;
    drain();
  endtask

  task automatic run_queue_rate();
    int unsigned records;

    // Records without sites, answered at once, so the queue is read as fast as it can
    set_profile(0, 1, 1, 0, 0, 0);
    l2_latency_min = 1;
    l2_latency_max = 2;
    btb_mode = BtbFree;
    bring_up();
    dec_stream = 1;
    for (int phase = 0; phase < 8; phase++) begin
      stream_new_percent = 20 + 10 * phase;
      dec_gap_percent = 10 * (phase % 4);
      l2_gap = phase % 3;
      records = model.counts.record_req;
      wait_core(300);
      $display("[%0d] queue rate: %0d%% new, decode gaps %0d%%, response gap %0d, %0d record requests in 300 edges, %0d held",
               core_edge, stream_new_percent, dec_gap_percent, l2_gap, model.counts.record_req - records,
               model.queue_keys.size());
    end
    dec_stream = 0;
    dec_gap_percent = 0;
    l2_gap = 0;
    drain();
    l2_latency_min = 10;
    l2_latency_max = 10;
  endtask

  task automatic run_record_latency();
    int unsigned timed;
    int unsigned deferred;

    // Time the second hint of each pair so that one pair meets the first site request of the first hint's record
    $display("[%0d] record latency: single hints in pairs 2 to 24 edges apart, one site a record, L2 latency 6", core_edge);
    set_profile(1, 1, 1, 0, 0, 0);
    l2_latency_min = 6;
    l2_latency_max = 6;
    timed = model.record_latency_count;
    deferred = model.record_latency_deferred;
    for (int spacing = 2; spacing <= 24; spacing++) begin
      beats.push_back(beat_of(2'b01, fresh_key(), 0));
      wait_core(spacing);
      beats.push_back(beat_of(2'b01, fresh_key(), 0));
      drain();
    end
    $display("[%0d] record latency: %0d record requests timed, %0d after a site request", core_edge,
             model.record_latency_count - timed, model.record_latency_deferred - deferred);
    if (model.record_latency_deferred == deferred) tb_fail("no record request from an empty hint queue followed a site request");
    l2_latency_min = 10;
    l2_latency_max = 10;
  endtask

  // Free the last tag at the edge after a hint reaches the head
  // The specification frees a tag at the edge that samples its response, so the
  // record request is due one edge after that edge.
  task automatic run_tag_reuse();
    bit [41:0] keys[$];

    $display("[%0d] tag reuse: 16 site fetches of 40 edges, then a hint 20 to 69 edges later", core_edge);
    set_profile(8, 1, 1, 0, 0, 0);
    l2_latency_min = 40;
    l2_latency_max = 40;
    l2_record_latency = 4;
    l2_credit_initial = 40;
    bring_up();
    for (int spacing = 20; spacing < 70; spacing++) begin
      keys = '{fresh_key(), fresh_key()};
      push_keys(keys);
      wait_core(spacing);
      beats.push_back(beat_of(2'b01, fresh_key(), 0));
      drain();
    end
    l2_record_latency = -1;
    l2_latency_min = 10;
    l2_latency_max = 10;
  endtask

  task automatic run_reorder();
    $display("[%0d] reorder: random latency 3 to 60, out of order, BTB random", core_edge);
    set_profile(8, 0, 5, 3, 15, 10);
    l2_latency_min = 3;
    l2_latency_max = 60;
    l2_shuffle = 1;
    btb_mode = BtbRandom;
    bring_up();
    stream_new_percent = 25;
    dec_stream = 1;
    dec_gap_percent = 20;
    for (int phase = 0; phase < 8; phase++) begin
      l2_gap = below(rng_test, 3);
      l2_credit_hold = below(rng_test, 4) == 0;
      btb_busy_percent = below(rng_test, 60);
      btb_stall_percent = below(rng_test, 30);
      set_profile(below(rng_test, 9), 0, 1 + below(rng_test, 8), below(rng_test, 4), below(rng_test, 30), below(rng_test, 20));
      $display("[%0d] reorder: phase %0d, gap %0d, busy %0d%%, stall %0d%%, %0d sites a record", core_edge, phase,
               l2_gap, btb_busy_percent, btb_stall_percent, record_sites);
      wait_core(2500);
    end
    dec_stream = 0;
    l2_credit_hold = 0;
    btb_mode = BtbFree;
    drain();
    l2_shuffle = 0;
    l2_gap = 0;
  endtask

  task automatic run_btb();
    bit [41:0] keys[$];
    int unsigned refetches_before;

    // Every row, one at a time
    $display("[%0d] btb: 300 lines of one or two branches into an empty buffer", core_edge);
    set_profile(8, 1, 2, 0, 0, 0);
    l2_gap = 14;
    bring_up();
    for (int i = 0; i < 40; i++) keys.push_back(fresh_key());
    push_keys(keys);
    drain();
    $display("[%0d] btb: %0d latency measurements, most %0d", core_edge, model.insert_latency_count, model.insert_latency_max);
    if (model.insert_latency_count < 300) tb_fail("fewer than 300 insertion latency measurements");

    // Busy and ready stress with a backlog
    $display("[%0d] btb: ready and busy stress with lines back to back", core_edge);
    l2_gap = 0;
    set_profile(8, 1, 4, 1, 0, 0);
    btb_mode = BtbRandom;
    for (int pattern = 0; pattern < 6; pattern++) begin
      btb_busy_percent = 10 + 15 * pattern;
      btb_stall_percent = 5 * pattern;
      btb_run_max = 1 + 4 * pattern;
      keys.delete();
      for (int i = 0; i < 16; i++) keys.push_back(fresh_key());
      push_keys(keys);
      wait_core(500);
    end
    btb_mode = BtbFree;
    drain();

    // Staging full and wrapped
    $display("[%0d] btb: buffer filled past 256 rows, then released", core_edge);
    btb_mode = BtbBusy;
    keys.delete();
    for (int i = 0; i < 60; i++) keys.push_back(fresh_key());
    push_keys(keys);
    wait_core(900);
    btb_mode = BtbFree;
    drain();
    btb_mode = BtbStalled;
    keys.delete();
    for (int i = 0; i < 30; i++) keys.push_back(fresh_key());
    push_keys(keys);
    wait_core(500);
    btb_mode = BtbRandom;
    drain();
    btb_mode = BtbFree;

    // Lines dropped behind a stall are refetched with FETCH_EN 0
    // The staging buffer is full after about 300 edges of lines of two
    // branches, and lines are dropped from then on. FETCH_EN is cleared while
    // the BTB is still busy, so the refetches go out with FETCH_EN 0.
    $display("[%0d] btb: lines with masks of 16 slots dropped behind a stall, then FETCH_EN 0", core_edge);
    rate_mask_bits = 16;
    set_profile(8, 0, 0, 0, 0, 0);
    btb_mode = BtbBusy;
    keys.delete();
    for (int i = 0; i < 60; i++) keys.push_back(fresh_key());
    push_keys(keys);
    wait_core(700);
    cfg_write(RegCtrl, 0);
    refetches_before = model.refetches;
    wait_core(100);
    btb_mode = BtbFree;
    wait_core(1000);
    $display("[%0d] btb: %0d refetches with FETCH_EN 0", core_edge, model.refetches - refetches_before);
    if (model.refetches == refetches_before) tb_fail("no refetch with FETCH_EN 0");
    cfg_write(RegCtrl, 1);
    drain();
    rate_mask_bits = 0;
    run_btb_mask_turns();
  endtask

  // Refetches of wide masks beside narrow ones
  // Descriptors give all 16 slots and one slot in turn, and every slot holds a
  // branch, so lines that follow each other keep 16 and one branch and often
  // hold neighbouring tags. With the BTB busy, lines of 16 fill the compaction
  // queue faster than it moves into staging, and lines are dropped while the
  // queue is nearly full. The room kept for the waiting refetch then decides
  // which later lines fit, and the refetch must wait for the room of its own
  // mask. The BTB is then freed for one to four edges at a time, so the queue
  // gains a little room in each free run and nothing drains between them.
  task automatic run_btb_mask_turns();
    bit [41:0] keys[$];
    int unsigned refetches_before;
    int unsigned drops_before;
    int unsigned beside_before [2];
    int waited;

    site_dense = 1;
    set_profile(8, 0, 0, 0, 0, 0);
    beside_before = model.wide_beside_narrow;
    for (int phase = 0; phase < 2; phase++) begin
      mask_turns = 1 + phase;
      l2_latency_min = 10 + 3 * phase;
      l2_latency_max = 10 + 3 * phase;
      $display("[%0d] btb: masks of %s in turn, L2 latency %0d, BTB busy", core_edge,
               phase == 0 ? "16 and one slot" : "one and 16 slots", l2_latency_min);
      refetches_before = model.refetches;
      drops_before = model.drops;
      btb_mode = BtbBusy;
      keys.delete();
      for (int i = 0; i < 12; i++) keys.push_back(fresh_key());
      push_keys(keys);
      waited = 0;
      while (model.drops == drops_before && waited < 1000) begin
        wait_core(1);
        waited++;
      end
      wait_core(40);
      $display("[%0d] btb: %0d lines dropped, %0d entries waiting, BTB freed in short runs", core_edge,
               model.drops - drops_before, model.entries.size());
      for (int run = 0; run < 12; run++) begin
        btb_mode = BtbFree;
        wait_core(1 + run % 4);
        btb_mode = BtbBusy;
        wait_core(20);
      end
      btb_mode = BtbFree;
      drain();
      $display("[%0d] btb: %0d refetches", core_edge, model.refetches - refetches_before);
    end

    // Check that both tag parities saw a refetch wider than its pair
    $display("[%0d] btb: %0d refetches on an even tag and %0d on an odd tag wider than the line on the other tag of the pair",
             core_edge, model.wide_beside_narrow[0] - beside_before[0], model.wide_beside_narrow[1] - beside_before[1]);
    if (model.wide_beside_narrow[0] == beside_before[0] || model.wide_beside_narrow[1] == beside_before[1])
      tb_fail("no refetch wider than the line on the other tag of its pair, on one tag parity");
    mask_turns = 0;
    site_dense = 0;
    l2_latency_min = 10;
    l2_latency_max = 10;
  endtask

  task automatic run_sparse();
    bit [41:0] keys[$];
    int lengths[5] = '{900, 61, 25, 430, 13};

    set_profile(8, 1, 1, 2, 0, 0);
    l2_gap = 10;
    bring_up();
    foreach (lengths[n]) begin
      $display("[%0d] sparse: single-branch lines ten edges apart, BTB busy for %0d edges", core_edge, lengths[n]);
      keys.delete();
      for (int i = 0; i < 2 + lengths[n] / 80; i++) keys.push_back(fresh_key());
      push_keys(keys);
      wait_core(40);
      btb_mode = BtbBusy;
      wait_core(lengths[n]);
      $display("[%0d] sparse: %0d entries waiting, BTB released", core_edge, model.entries.size());
      model.arm_burst();
      btb_mode = BtbFree;
      drain();
      if (model.burst_figure >= 0)
        $display("[%0d] sparse: %0d entries in %0d edges", core_edge, model.burst_entries, model.burst_edges);
      model.burst_armed = 0;
    end

    // Send odd lines close together with short stalls, so that half rows meet a moving output.
    $display("[%0d] sparse: lines of one or three branches one to four edges apart, short BTB stalls", core_edge);
    set_profile(8, 1, 3, 1, 0, 0);
    for (int phase = 0; phase < 6; phase++) begin
      l2_gap = 1 + phase % 4;
      btb_mode = BtbRandom;
      btb_busy_percent = 10 * phase;
      btb_stall_percent = 40 - 5 * phase;
      btb_run_max = 2 + 3 * phase;
      keys.delete();
      for (int i = 0; i < 12; i++) keys.push_back(fresh_key());
      push_keys(keys);
      wait_core(700);
    end
    btb_mode = BtbFree;
    l2_gap = 0;
    drain();
  endtask

  // Line rate with the BTB busy
  task automatic line_rate(int kept, int edges, output real rate);
    bit [41:0] keys[$];
    int waited;

    set_profile(8, kept, kept, 0, 0, 0);
    for (int i = 0; i < 40; i++) keys.push_back(fresh_key());
    btb_mode = BtbBusy;
    push_keys(keys);
    waited = 0;
    while (model.entries.size() == 0 && waited < 500) begin
      wait_core(1);
      waited++;
    end
    wait_core(20);
    measure_window(edges);
    rate = real'(window_sites) / real'(window_edges - window_records);
    $display("[%0d] compact: %0d kept a line, %0d site lines in %0d edges without a record line, %0d entries waiting",
             core_edge, kept, window_sites, window_edges - window_records, model.entries.size());
    btb_mode = BtbFree;
    drain();
  endtask

  task automatic run_compact();
    real rate;

    site_dense = 1;
    bring_up();
    line_rate(3, 90, rate);
    if (rate < 0.95) tb_fail($sformatf("three kept a line gave %.3f lines an edge, not one", rate));
    line_rate(4, 70, rate);
    if (rate < 0.95) tb_fail($sformatf("four kept a line gave %.3f lines an edge, not one", rate));
    line_rate(8, 60, rate);
    if (rate < 0.45 || rate > 0.55) tb_fail($sformatf("eight kept a line gave %.3f lines an edge, not 4/8", rate));
    site_dense = 0;
  endtask

  // Site line rate into predecode with wide masks
  // Each case brings the engine up, streams full beats of new hints and answers
  // every request in order after a fixed tag round trip, with credits topped up
  // to 63 and the BTB free. The rate counts site lines per 1000 cycles without
  // a record response. A burst case gives every site a mask of 16 slots and
  // sends four lines of 16 kept branches and then 28 lines of none, repeated.
  task automatic line_rate_case(int bits, int round_trip, int stall, bit burst, output int rate);
    int lines;
    int cycles;
    int records;
    int drops;
    string profile;

    rate_mask_bits = burst ? 0 : bits;
    rate_burst = burst;

    // Drop the beats made for the last case, so that the first record after
    // the reset opens a burst and every later record keeps the pattern
    if (burst) beats.delete();
    burst_sequence = 0;
    for (int i = 0; i < 64; i++) begin
      if (burst) burst_kept_check(42'(next_random(rng_test)));
      else line_kept_check(42'(next_random(rng_test)));
    end
    profile = burst ? "bursts of 4 lines of 16 kept and 28 of none" : $sformatf("mask bits %0d", bits);

    // Set the responder one edge short of the round trip
    // Its latency counts from the edge that samples the request, one edge after
    // the request is on the port.
    l2_latency_min = round_trip - 1;
    l2_latency_max = round_trip - 1;
    bring_up();
    wait_core(500);

    // A BTB stall fills the staging buffer and drops lines; the rate is
    // measured once the dropped lines are refetched
    if (stall > 0) begin
      btb_mode = BtbBusy;
      wait_core(stall);
      btb_mode = BtbFree;
      wait_core(500);
    end
    drops = model.drops;
    measure_window(3000);
    lines = window_sites;
    cycles = window_edges;
    records = window_records;
    rate = lines * 1000 / (cycles - records);
    $display("[%0d] line rate: %s, round trip %0d, BTB stall %0d, %0d cycles, %0d site lines, %0d record response cycles, %0d lines per 1000 cycles (%.2f), %0d drops in the window, %0d refetches so far",
             core_edge, profile, round_trip, stall, cycles, lines, records, rate, 1000.0 * lines / (cycles - records),
             model.drops - drops, model.refetches);
    if (lines < cycles - records)
      tb_fail($sformatf("line rate %.2f per 1000 cycles with %s at round trip %0d, below 1000", 1000.0 * lines / (cycles - records),
                        profile, round_trip));
  endtask

  // Line rate of the workload's window, when the run had one
  int workload_line_figure = -1;

  task automatic run_line_rate();
    int mask_bits[8] = '{2, 3, 4, 5, 6, 8, 12, 16};
    int round_trips[2] = '{10, 14};
    int rate;
    int lowest;

    // Allow eighteen cases of about 3700 cycles, one stall and the drain of the last
    watchdog_edges = core_edge + 18 * 4000 + 1000 + 20000;
    set_profile(8, 0, 0, 0, 0, 0);
    l2_record_latency = -1;
    l2_shuffle = 0;
    l2_gap = 0;
    l2_credit_hold = 0;

    // Give a backlog that never runs out, so a credit goes out in every cycle
    // with fewer than 63 given and unused
    l2_credit_initial = 1 << 30;
    btb_mode = BtbFree;
    stream_new_percent = 100;
    dec_gap_percent = 0;
    dec_stream = 1;
    lowest = 1 << 30;
    foreach (round_trips[t]) begin
      foreach (mask_bits[n]) begin
        line_rate_case(mask_bits[n], round_trips[t], 0, 0, rate);
        if (rate < lowest) lowest = rate;
      end
    end
    line_rate_case(16, 14, 400, 0, rate);
    if (rate < lowest) lowest = rate;
    line_rate_case(16, 14, 0, 1, rate);
    if (rate < lowest) lowest = rate;

    // Drain the last case, then return to the usual content
    $display("[%0d] line rate: decode stopped, draining", core_edge);
    dec_stream = 0;
    drain();
    check_all_counters();
    rate_mask_bits = 0;
    rate_burst = 0;
    l2_credit_initial = 16;
    l2_latency_min = 10;
    l2_latency_max = 10;
    // The figure is the lowest over these cases and the workload's window
    if (workload_line_figure >= 0 && workload_line_figure < lowest) lowest = workload_line_figure;
    $display("FIGURE lines_per_kcycle %0d", lowest);
  endtask

  task automatic run_reset_core();
    longint low;
    longint high;
    int read_id;
    int status_id;
    int write_id;
    int first_edge_reads;
    bit [31:0] data;
    bit [1:0]  resp;
    longint    at;

    set_profile(6, 0, 4, 1, 10, 5);
    l2_latency_min = 8;
    l2_latency_max = 30;
    l2_shuffle = 1;
    btb_mode = BtbRandom;
    bring_up();
    stream_new_percent = 30;
    dec_stream = 1;
    wait_core(600);

    // One counter clear
    $display("[%0d] reset_core: one counter clear in traffic", core_edge);
    cfg_write(RegClear, 1);
    wait_core(200);
    check_counter(RegHintNew);
    check_counter(RegEntries);

    // Core reset in traffic
    $display("[%0d] reset_core: core reset alone in traffic, counter read during it", core_edge);
    l2_reset_noise = 1;
    core_reset_hold = 1;
    wait_core(3);
    read_id = submit_read(RegHintNew);
    wait_core(6);
    core_reset_hold = 0;
    status_id = submit_read(RegStatus);
    wait_core(1);
    l2_reset_noise = 0;
    await_read(read_id, data, resp, at);
    model.counter_range(0, at, low, high);
    if (resp !== RespOkay || data < low || data > high)
      tb_fail($sformatf("CNT_HINT_NEW read across core reset gave %h %b, expected %0d to %0d", data, resp, low, high));
    if (at <= model.reset_release) tb_fail("counter read registered before core reset ended");
    await_read(status_id, data, resp, at);
    if (at < model.reset_release + 120 && data[13] !== 1'b1)
      tb_fail($sformatf("STATUS %h read at edge %0d shows no sweep after reset at %0d", data, at, model.reset_release));
    wait_ready();
    $display("[%0d] reset_core: traffic resumed", core_edge);
    wait_core(800);
    dec_stream = 0;
    btb_mode = BtbFree;
    drain();
    check_all_counters();

    // More core resets
    $display("[%0d] reset_core: FETCH_EN 0 kept across core reset", core_edge);
    cfg_write(RegCtrl, 0);
    core_reset(2);
    dec_stream = 1;
    wait_core(300);
    dec_stream = 0;
    if (model.counts.record_req != 0) tb_fail("record requests after core reset with FETCH_EN 0");
    cfg_write(RegCtrl, 1);
    drain();
    $display("[%0d] reset_core: reset during the sweep", core_edge);
    core_reset(2);
    wait_core(50);
    core_reset(4);
    wait_ready();
    $display("[%0d] reset_core: reset with entries held at the output", core_edge);
    dec_stream = 1;
    wait_core(300);
    btb_mode = BtbBusy;
    wait_core(200);
    core_reset(2);
    btb_mode = BtbFree;
    wait_core(400);
    dec_stream = 0;
    drain();

    // Configuration registers during a core reset
    // Registers on clk_cfg answer at once, and a write to CTRL must reach the core
    // when it leaves reset.
    $display("[%0d] reset_core: CTRL, ID and an unmapped address accessed while the core is held in reset", core_edge);
    dec_stream = 1;
    wait_core(200);
    core_reset_hold = 1;
    wait_core(4);
    write_id = submit_write(RegCtrl, 0);
    read_id = submit_read(RegId);
    await_write(write_id, resp);
    if (resp !== RespOkay) tb_fail($sformatf("CTRL write during core reset answered %b", resp));
    if (!model.reset_low_prev) tb_fail("CTRL write waited for the core reset to end");
    await_read(read_id, data, resp, at);
    if (data !== IdValue || resp !== RespOkay) tb_fail($sformatf("ID read during core reset gave %h %b", data, resp));
    if (!model.reset_low_prev) tb_fail("ID read waited for the core reset to end");
    cfg_write(12'h100, 32'hFFFF_FFFF, RespSlverr);
    if (!model.reset_low_prev) tb_fail("unmapped write waited for the core reset to end");
    expect_read(RegCtrl, 0);
    write_id = submit_write(RegClear, 1);
    wait_core(24);
    if (write_resp_of.exists(write_id)) tb_fail("CNT_CLEAR write answered during core reset");
    core_reset_hold = 0;
    wait_core(1);
    await_write(write_id, resp);
    if (resp !== RespOkay) tb_fail($sformatf("CNT_CLEAR write after core reset answered %b", resp));
    wait_ready();
    wait_core(300);
    $display("[%0d] reset_core: %0d hints held, %0d L2 requests with FETCH_EN 0", core_edge, model.queue_keys.size(),
             model.counts.record_req + model.counts.site_req);
    if (model.counts.record_req + model.counts.site_req != 0) tb_fail("L2 request after CTRL was cleared during core reset");
    if (model.queue_keys.size() == 0) tb_fail("no hint held while FETCH_EN was 0");
    cfg_write(RegCtrl, 1);
    wait_core(100);
    if (model.counts.record_req == 0) tb_fail("no record request after FETCH_EN was set again");

    // Counter reads around the first reset edge
    $display("[%0d] reset_core: counter reads registered around the first edge of a core reset", core_edge);
    first_edge_reads = 0;
    for (int offset = 0; offset < 8; offset++) begin
      wait_ready();
      wait_core(60);
      read_id = submit_read(RegHintNew);
      wait_core(offset);
      core_reset_hold = 1;
      wait_core(3);
      core_reset_hold = 0;
      await_read(read_id, data, resp, at);
      model.counter_range(0, at, low, high);
      if (resp !== RespOkay || data < low || data > high)
        tb_fail($sformatf("CNT_HINT_NEW read at edge %0d around a core reset from edge %0d gave %0d %b, expected %0d to %0d",
                          at, model.reset_first_low, data, resp, low, high));
      if (at == model.reset_first_low) first_edge_reads++;
    end
    $display("[%0d] reset_core: %0d of 8 reads registered at the first reset edge", core_edge, first_edge_reads);
    if (first_edge_reads == 0) tb_fail("no counter read registered at the first edge of a core reset");
    dec_stream = 0;
    drain();

    // A clear still works
    cfg_write(RegClear, 1);
    wait_core(20);
    check_all_counters();
    l2_shuffle = 0;
  endtask

  task automatic run_reset_cfg();
    int unsigned requests;
    int write_id;
    int read_id;
    bit [31:0] data;
    bit [1:0]  resp;
    longint    at;

    set_profile(6, 0, 4, 1, 10, 5);
    btb_mode = BtbRandom;
    bring_up();
    stream_new_percent = 30;
    dec_stream = 1;
    wait_core(400);

    // Three counter clears
    $display("[%0d] reset_cfg: three counter clears", core_edge);
    repeat (3) begin
      cfg_write(RegClear, 1);
      wait_core(40);
    end
    cfg_write(RegCtrl, 0);
    wait_core(100);

    // Clear offered at the reset edge
    $display("[%0d] reset_cfg: cfg reset alone, a clear offered at its first edge", core_edge);
    wait_cfg(1);
    cfg_reset_hold = 1;
    model.fetch_enable();
    write_id = submit_write(RegClear, 1);
    wait_cfg(4);
    read_id = submit_read(RegCtrl);
    void'(submit_write(RegCtrl, 1, 4'hF, 1, 2));
    cfg_reset_hold = 0;
    wait_cfg(1);
    await_write(write_id, resp);
    if (!write_discarded.exists(write_id)) tb_fail("write offered at the reset edge was answered");
    await_read(read_id, data, resp, at);
    if (data !== 32'h1 || resp !== RespOkay) tb_fail($sformatf("CTRL after cfg reset read %h %b", data, resp));
    requests = model.counts.record_req + model.counts.site_req;
    wait_core(100);
    if (model.counts.record_req + model.counts.site_req == requests) tb_fail("no L2 request after cfg reset");
    check_all_counters();

    // Reset with a read response waiting
    $display("[%0d] reset_cfg: cfg reset with a read response waiting", core_edge);
    read_id = submit_read(RegId, 40);
    wait_cfg(6);
    cfg_reset(3);
    await_read(read_id, data, resp, at);
    if (!read_discarded.exists(read_id)) tb_fail("read response survived cfg reset");
    check_all_counters();

    // Reset with a write half taken
    $display("[%0d] reset_cfg: cfg reset with a write half taken", core_edge);
    write_id = submit_write(RegClear, 1, 4'hF, 1, 30);
    wait_cfg(5);
    cfg_reset(2);
    await_write(write_id, resp);
    wait_core(20);
    check_all_counters();

    dec_stream = 0;
    btb_mode = BtbFree;
    drain();
    check_all_counters();
    cfg_write(RegClear, 1);
    wait_core(20);
    check_all_counters();
  endtask

  task automatic run_axi();
    bit [31:0] data;
    int write_id;
    int read_id;
    bit [1:0]  resp;
    longint    at;
    bit [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};

    set_profile(4, 0, 3, 1, 5, 5);
    btb_mode = BtbRandom;
    bring_up();

    // Every register at reset
    $display("[%0d] axi: register values after reset", core_edge);
    expect_read(RegId, IdValue);
    expect_read(RegId | 12'h1, IdValue);
    expect_read(RegId | 12'h3, IdValue);
    expect_read(RegCtrl, 1);
    expect_read(RegClear, 0);
    check_status();
    check_all_counters();
    foreach (unmapped[i]) expect_read(unmapped[i], 0, RespSlverr);

    // Writes
    $display("[%0d] axi: writes, strobes, read-only and unmapped", core_edge);
    cfg_write(RegCtrl, 32'hFFFF_FFFE);
    expect_read(RegCtrl, 2);
    cfg_write(RegCtrl, 32'h1, RespOkay, 4'b1110);
    expect_read(RegCtrl, 2);
    cfg_write(RegCtrl, 32'hFFFF_FFFF, RespOkay, 4'b0001, 1, 3);
    expect_read(RegCtrl, 3);
    cfg_write(RegCtrl | 12'h2, 32'h0, RespOkay, 4'hF, 2, 3);
    expect_read(RegCtrl, 0);
    cfg_write(RegCtrl, 32'h1, RespOkay, 4'hF, 0, 0, 5);
    expect_read(RegCtrl, 1);
    cfg_write(RegId, 0, RespSlverr);
    cfg_write(RegStatus, 0, RespSlverr);
    cfg_write(RegCredits, 0, RespSlverr);
    cfg_write(RegHintNew, 0, RespSlverr);
    cfg_write(RegYield, 0, RespSlverr, 4'hF, 1, 4);
    foreach (unmapped[i]) cfg_write(unmapped[i], 32'hFFFF_FFFF, RespSlverr, 4'hF, i % 3, i);
    expect_read(RegId, IdValue);
    expect_read(RegCtrl, 1);

    // Counters against the bench's counts
    $display("[%0d] axi: counters in traffic", core_edge);
    stream_new_percent = 30;
    dec_stream = 1;
    btb_busy_percent = 50;
    for (int i = 0; i < 6; i++) begin
      wait_core(150);
      check_all_counters();
    end
    $display("[%0d] axi: clears that must not clear", core_edge);
    cfg_write(RegClear, 1, RespOkay, 4'b1110);
    cfg_write(RegClear, 0);
    check_all_counters();
    $display("[%0d] axi: clear in traffic", core_edge);
    cfg_write(RegClear, 1, RespOkay, 4'hF, 2, 2);
    wait_core(9);
    check_all_counters();
    wait_core(300);
    check_all_counters();

    // CTRL read and write together
    $display("[%0d] axi: CTRL read and write in flight together", core_edge);
    dec_stream = 0;
    write_id = submit_write(RegCtrl, 0, 4'hF, 0, 0, 3);
    read_id = submit_read(RegCtrl, 2);
    await_write(write_id, resp);
    await_read(read_id, data, resp, at);
    if (data !== 0 && data !== 1) tb_fail($sformatf("CTRL read in flight with a write gave %h", data));
    wait_core(40);
    check_status();
    cfg_write(RegCtrl, 1);
    read_id = submit_read(RegEntries, -1);
    await_read(read_id, data, resp, at);

    dec_stream = 0;
    btb_mode = BtbFree;
    drain();
    check_all_counters();
    check_status();
  endtask

  task automatic run_filter_off();
    bit [41:0] keys[$];
    bit [41:0] a;
    bit [41:0] b;
    bit [41:0] c;
    bit [7:0]  set;
    bit [31:0] data;
    bit [31:0] dup_first;
    bit [31:0] dup_last;
    bit [1:0]  resp;
    longint    at;
    int        read_id;
    int unsigned forced;
    int unsigned dups;
    int unsigned hits;
    int unsigned latencies;

    set_profile(2, 1, 2, 0, 10, 10);
    l2_latency_min = 4;
    l2_latency_max = 12;
    l2_shuffle = 1;
    l2_gap = 0;
    btb_mode = BtbFree;
    dec_gap_percent = 0;
    latencies = model.insert_latency_count;

    // Send equal hints in one beat and back to back
    // Every hint falls in one set, so the set ends with the last tag in both ways.
    $display("[%0d] filter off: equal hints in one beat and back to back in one set", core_edge);
    set = 8'h6B;
    a = key_for(set, 32'h0F0F_0001, 0);
    b = key_for(set, 32'h0F0F_0002, 0);
    c = key_for(set, 32'h0F0F_0003, 0);
    keys = '{a, b};
    push_keys(keys);
    drain();
    cfg_write(RegCtrl, 3);
    expect_read(RegCtrl, 3);
    forced = model.forced_new;
    beats.push_back(beat_of(2'b11, a, a));
    beats.push_back(beat_of(2'b11, b, a));
    beats.push_back(beat_of(2'b01, b, 0));
    beats.push_back(beat_of(2'b10, 0, c));
    beats.push_back(beat_of(2'b11, c, c));
    drain();
    if (model.forced_new - forced != 7)
      tb_fail($sformatf("%0d hints forced new in the directed beats, expected 7", model.forced_new - forced));
    check_counter(RegHintNew);
    check_counter(RegHintDup);

    // Clear the bit, move the CAM past the set's keys, then repeat them
    // The set holds c in both ways, so c outlives one replacement and b does not.
    $display("[%0d] filter off: bit cleared, 48 other keys, then the set's keys again", core_edge);
    cfg_write(RegCtrl, 1);
    expect_read(RegCtrl, 1);
    keys.delete();
    for (int i = 0; i < 48; i++) keys.push_back(key_for(8'(set + 1 + i), 32'h5000 + i, 0));
    push_keys(keys);
    drain();
    dups = model.counts.hint_dup;
    keys = '{c, b, c, a, c};
    push_keys(keys);
    drain();
    $display("[%0d] filter off: %0d of 5 decided duplicate", core_edge, model.counts.hint_dup - dups);
    check_counter(RegHintNew);
    check_counter(RegHintDup);

    // Switch both ways in a stream of mostly duplicates
    $display("[%0d] filter off: switched both ways in a stream of mostly duplicates", core_edge);
    set_profile(1, 1, 2, 0, 0, 0);
    l2_latency_min = 2;
    l2_latency_max = 6;
    stream_new_percent = 10;
    dec_stream = 1;
    wait_core(200);
    for (int i = 0; i < 10; i++) begin
      cfg_write(RegCtrl, 3, RespOkay, 4'hF, i % 3, i % 4);
      wait_core(6);
      read_counter(RegHintDup, dup_first);
      wait_core(10 + below(rng_test, 40));
      read_counter(RegHintDup, dup_last);
      if (dup_last != dup_first) tb_fail($sformatf("CNT_HINT_DUP moved from %0d to %0d with FILTER_OFF 1", dup_first, dup_last));
      cfg_write(RegCtrl, 1, RespOkay, 4'hF, (i + 1) % 3, (i + 2) % 4);
      wait_core(150 + below(rng_test, 100));
      check_counter(RegHintNew);
      check_counter(RegHintDup);
      $display("[%0d] filter off: switch %0d, %0d hints held, %0d forced new so far", core_edge, i,
               model.queue_keys.size(), model.forced_new);
    end
    $display("[%0d] filter off: duplicates decided at W and W+1, %0d %0d for writes that set the bit, %0d %0d for writes that clear it",
             core_edge, model.switch_hits[1][0], model.switch_hits[1][1], model.switch_hits[0][0], model.switch_hits[0][1]);
    if (model.switch_hits[1][0] == 0) tb_fail("no duplicate decided at the edge of a write that sets FILTER_OFF");
    if (model.switch_hits[1][1] == 0) tb_fail("no duplicate decided at the edge after a write that sets FILTER_OFF");
    if (model.switch_hits[0][0] == 0) tb_fail("no duplicate decided at the edge of a write that clears FILTER_OFF");
    if (model.switch_hits[0][1] == 0) tb_fail("no duplicate decided at the edge after a write that clears FILTER_OFF");

    // Reset cfg alone in the stream with the bit set
    // The CTRL read is offered from the first cycle after the reset.
    $display("[%0d] filter off: cfg reset alone in the stream, CTRL read in the first cycle after it", core_edge);
    cfg_write(RegCtrl, 3);
    expect_read(RegCtrl, 3);
    wait_core(20);
    hits = model.switch_hits[0][1];
    forced = model.forced_new;
    wait_cfg(1);
    cfg_reset_hold = 1;
    model.fetch_enable();
    wait_cfg(3);
    read_id = submit_read(RegCtrl);
    cfg_reset_hold = 0;
    wait_cfg(1);
    dups = model.counts.hint_dup;
    await_read(read_id, data, resp, at);
    if (data !== 32'h1 || resp !== RespOkay)
      tb_fail($sformatf("CTRL read in the first cycle after cfg reset gave %h %b, expected 00000001 00", data, resp));
    wait_core(100);
    $display("[%0d] filter off: %0d forced new before the reset took effect, %0d duplicates after it", core_edge,
             model.forced_new - forced, model.counts.hint_dup - dups);
    if (model.forced_new == forced) tb_fail("no hint forced new in the stream before the cfg reset");
    if (model.switch_hits[0][1] == hits) tb_fail("no duplicate decided at the edge after the cfg reset restored CTRL");
    if (model.counts.hint_dup == dups) tb_fail("no duplicate decided after the cfg reset");
    dec_stream = 0;
    drain();

    // Check that repeated hints are dropped again
    a = fresh_key();
    dups = model.counts.hint_dup;
    beats.push_back(beat_of(2'b11, a, a));
    beats.push_back(beat_of(2'b01, a, 0));
    drain();
    if (model.counts.hint_dup - dups != 2)
      tb_fail($sformatf("%0d of 2 repeated hints decided duplicate after the cfg reset", model.counts.hint_dup - dups));
    check_all_counters();
    check_status();

    $display("[%0d] filter off: %0d hints forced new in all, most filter latency with the bit set %0d, %0d insertion latencies",
             core_edge, model.forced_new, model.filter_off_latency_max, model.insert_latency_count - latencies);
    if (model.filter_off_latency_max < 0 || model.filter_off_latency_max > 4)
      tb_fail($sformatf("filter latency %0d with FILTER_OFF 1", model.filter_off_latency_max));
    if (model.insert_latency_count == latencies) tb_fail("no insertion latency measured in the FILTER_OFF phases");
    l2_shuffle = 0;
    l2_latency_min = 10;
    l2_latency_max = 10;
  endtask

  task automatic run_random();
    $display("[%0d] random: every stimulus knob varied in phases", core_edge);
    bring_up();
    for (int phase = 0; phase < 16; phase++) begin
      set_profile(below(rng_test, 9), 0, 1 + below(rng_test, 6), below(rng_test, 3), below(rng_test, 25), below(rng_test, 15));
      l2_latency_min = 2 + below(rng_test, 20);
      l2_latency_max = l2_latency_min + below(rng_test, 60);
      l2_shuffle = below(rng_test, 2);
      l2_gap = below(rng_test, 4);
      btb_mode = below(rng_test, 4);
      btb_busy_percent = below(rng_test, 80);
      btb_stall_percent = below(rng_test, 40);
      btb_run_max = 1 + below(rng_test, 20);
      stream_new_percent = 5 + below(rng_test, 60);
      dec_gap_percent = below(rng_test, 50);
      dec_stream = 1;
      $display("[%0d] random: phase %0d, latency %0d to %0d, BTB mode %0d, %0d%% new", core_edge, phase,
               l2_latency_min, l2_latency_max, btb_mode, stream_new_percent);
      wait_core(1500);
      if (phase == 5) core_reset(2 + below(rng_test, 4));
      if (phase == 9) cfg_reset(2);
    end
    dec_stream = 0;
    btb_mode = BtbFree;
    drain();
    check_all_counters();
  endtask

  // Run selection and verdict
  initial begin
    bit known;

    tb_errors = 0;
    tb_printed = 0;
    seed = 1;
    site_dense = 0;
    rate_mask_bits = 0;
    mask_turns = 0;
    rate_burst = 0;
    burst_sequence = 0;
    set_profile(8, 1, 3, 1, 0, 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    rng_test = mix64(64'(seed) * 64'h1000_0001 + 1);
    rng_decode = mix64(64'(seed) * 64'h1000_0001 + 2);
    rng_l2 = mix64(64'(seed) * 64'h1000_0001 + 3);
    rng_btb = mix64(64'(seed) * 64'h1000_0001 + 4);
    content_salt = mix64(64'(seed) * 64'h1000_0001 + 5);
    watchdog_edges = 60000;
    $display("bpe_tb: test %s, seed %0d, clk_core %.3f ns", test_name, seed, period_ns);
    settle();

    known = 1;
    case (test_name)
      "workload": begin
        run_workload();
        run_line_rate();
      end
      "filter_hazards": run_filter();
      "l2_stress": begin
        run_credits();
        run_tags();
        run_records_ahead();
        run_queue_rate();
        run_record_latency();
      end
      "l2_reorder": begin
        run_reorder();
        run_tag_reuse();
      end
      "btb_stress":     run_btb();
      "sparse_lines":   run_sparse();
      "dense_lines":    run_compact();
      "line_rate":      run_line_rate();
      "reset_core":     run_reset_core();
      "reset_cfg":      run_reset_cfg();
      "axi_regs":       run_axi();
      "axi_regs_filter_off": begin
        run_axi();
        run_filter_off();
      end
      "filter_off": begin
        bring_up();
        run_filter_off();
      end
      "random":         run_random();
      "tag_reuse":      run_tag_reuse();
      default: begin
        tb_fail($sformatf("unknown test %s", test_name));
        known = 0;
      end
    endcase
    if (known) begin
      baseline(6);
      drain();
    end

    $display("bpe_tb: %0d decisions, %0d entries, %0d lone sends, %0d record requests, %0d site requests",
             model.decisions, model.counts.entries, model.lone_sends, model.counts.record_req, model.counts.site_req);
    $display("bpe_tb: at least %0d compaction entries reserved at most, %0d L2 requests open at most",
             model.reserve_most, l2_most_open);
    $display("bpe_tb: %0d record requests timed from an empty hint queue, %0d of them after a site request",
             model.record_latency_count, model.record_latency_deferred);
    if (model.filter_latency_max < 0) tb_fail("no filter decision was measured");
    if (model.insert_latency_max < 0) tb_fail("no insertion latency was measured");
    if (model.record_latency_count == 0) tb_fail("no record request was timed from an empty hint queue");
    if (model.filter_latency_max > 4) tb_fail($sformatf("filter latency %0d", model.filter_latency_max));
    $display("FIGURE filter_latency %0d", model.filter_latency_max);
    $display("FIGURE insert_latency %0d", model.insert_latency_max);
    $display("bpe_tb: %0d model mismatches, %0d bench failures", model.errors, tb_errors);
    if (model.errors == 0 && tb_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
