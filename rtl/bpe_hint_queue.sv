// Hint queue

module bpe_hint_queue (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // new hint from the filter
  input  logic        push_valid,
  input  logic [41:0] push_key,

  // oldest held hint
  output logic        hq_head_valid,
  output logic [41:0] hq_head_key,
  input  logic        hq_pop,

  output logic [7:0]  status_hq_count
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored_count;
  logic [7:0]  held_count;
  logic        read_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_free;
  logic        head_load;
  logic        head_clock;
  logic        read_issue;
  logic        bypass;
  logic        store;

  // Route the push
  // A push goes straight to the head register when nothing older waits, and
  // a macro row is read only when the head will be empty to take it.
  assign head_free = ~hq_head_valid | hq_pop;
  assign read_issue = (stored_count != 8'd0) & ~read_valid & head_free;
  assign bypass = push_valid & head_free & ~read_valid & (stored_count == 8'd0);
  assign store = push_valid & ~bypass;
  assign head_load = head_free & (read_valid | bypass);

  // Track macro contents
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored_count <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, store};
      read_pointer <= read_pointer + {6'd0, read_issue};
      stored_count <= stored_count + {7'd0, store} - {7'd0, read_issue};
      read_valid <= read_issue;
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hq_head_valid <= 1'b0;
    end else if (head_free) begin
      hq_head_valid <= read_valid | bypass;
    end
  end

  bpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    hq_head_key <= read_valid ? read_data[41:0] : push_key;
  end

  // Count held entries
  // A pushed hint is held from its decision edge, one edge before the push
  // reaches this unit, so the push in flight is added to the count.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_count <= 8'd0;
    end else begin
      held_count <= held_count + {7'd0, push_valid} - {7'd0, hq_pop};
    end
  end

  assign status_hq_count = held_count + {7'd0, push_valid};

  // Queue storage
  bpe_sram_2p_128x64 u_hint_queue (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    ({22'd0, push_key}),
    .write_mask    ({{22{1'b0}}, {42{1'b1}}})
  );

endmodule
