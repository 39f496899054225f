// Recent-hint CAM

module bpe_hint_cam (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // key of the hint issued at the next edge
  input  logic [41:0] search_key,

  // hit for the hint being decided
  output logic        decide_hit,

  // new hint written at the next edge
  input  logic        insert_valid,
  input  logic [41:0] insert_key
);

  localparam int ENTRIES = 48;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_match;
  logic [5:0]         fill_pointer;
  logic [5:0]         fill_pointer_next;
  logic [5:0]         next_fill;
  logic               hit_other;
  logic               hit_next_fill;
  logic               hit_other_q;
  logic               hit_next_fill_q;

  // Advance the fill pointer modulo 48
  assign fill_pointer_next = (fill_pointer == 6'(ENTRIES - 1)) ? 6'd0 : fill_pointer + 6'd1;

  // Store and search entries
  // An entry written at the next edge no longer holds one of the last 48 new
  // keys, so it is left out. Keys still in flight are not matched here: the
  // filter forwards their rows, and a tag stays in its row for two more
  // inserts to the set, while at most two inserts are in flight.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        write_entry;
    logic        entry_clock;
    logic [41:0] key;

    assign write_entry = insert_valid & (fill_pointer == 6'(e));

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key <= insert_key;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (write_entry) begin
        entry_valid[e] <= 1'b1;
      end
    end

    assign entry_match[e] = ~write_entry & entry_valid[e] & (key == search_key);
  end

  // Split off the entry that the hint being decided would overwrite
  // That entry is evicted if the hint being decided is new, which is known
  // only in the next cycle, so its match is kept apart.
  assign next_fill = insert_valid ? fill_pointer_next : fill_pointer;
  assign hit_next_fill = entry_match[next_fill];
  assign hit_other = |(entry_match & ~(ENTRIES'(1) << next_fill));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_other_q <= 1'b0;
      hit_next_fill_q <= 1'b0;
    end else begin
      hit_other_q <= hit_other;
      hit_next_fill_q <= hit_next_fill;
    end
  end

  // Drop the entry evicted by the insert now in flight
  assign decide_hit = hit_other_q | (hit_next_fill_q & ~insert_valid);

  // Fill round robin
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_pointer <= 6'd0;
    end else if (insert_valid) begin
      fill_pointer <= fill_pointer_next;
    end
  end

endmodule
