// Branch compaction queue

module bpe_compact #(
  parameter int SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   decoded_valid,
  input  logic [SLOTS-1:0]       decoded_keep,
  input  logic [SLOTS-1:0][63:0] decoded_entry,
  input  logic                   line_take,
  input  logic                   staging_empty,
  input  logic                   staging_free_one,
  input  logic                   staging_free_two,
  input  logic                   insert_room,
  output logic [1:0]             stage_rows,
  output logic [1:0][1:0][63:0]  stage_entry,
  output logic                   stage_half,
  output logic [2:0]             leaving_count,
  output logic [2:0]             released_count
);

  localparam int LEVELS = $clog2(SLOTS);

  logic [SLOTS-1:0][4:0]                    dropped_prefix [LEVELS+1];
  logic [SLOTS-1:0][LEVELS-1:0]             gap;
  logic [4:0]                               kept_count;
  logic [LEVELS:0][SLOTS-1:0][63:0]         shift_data;
  logic [LEVELS-1:0][SLOTS-1:0]             shift_valid;
  logic [LEVELS-1:0][SLOTS-1:0][LEVELS-1:0] shift_gap;
  logic                                     pack_clk;
  logic [SLOTS-1:0][63:0]                   packed_entry;
  logic [4:0]                               packed_count;
  logic [SLOTS-1:0][63:0]                   rotate_data [LEVELS+1];
  logic [63:0]                              queue_entry [64];
  logic [5:0]                               head;
  logic [5:0]                               tail;
  logic [6:0]                               count;
  logic [3:0][3:0]                          column_row;
  logic [3:0][63:0]                         column_entry;
  logic [3:0][63:0]                         oldest;
  logic [2:0]                               entries_out;

  // Count dropped slots up to each slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      dropped_prefix[0][slot] = 5'(!decoded_keep[slot]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot >= (1 << level)) begin
          dropped_prefix[level + 1][slot] = dropped_prefix[level][slot] + dropped_prefix[level][slot - (1 << level)];
        end else begin
          dropped_prefix[level + 1][slot] = dropped_prefix[level][slot];
        end
      end
    end
  end

  // Take the distance each kept slot moves down
  always_comb begin
    gap[0] = '0;
    for (int slot = 1; slot < SLOTS; slot++) begin
      gap[slot] = LEVELS'(dropped_prefix[LEVELS][slot - 1]);
    end
  end

  assign kept_count = 5'(SLOTS) - dropped_prefix[LEVELS][SLOTS-1];

  // Pack kept slots to the bottom, one distance bit a level
  // Moving by the low bit first keeps slots in order without collisions.
  assign shift_data[0]  = decoded_entry;
  assign shift_valid[0] = decoded_keep;
  assign shift_gap[0]   = gap;

  for (genvar level = 0; level < LEVELS; level++) begin : g_pack
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot + (1 << level) < SLOTS) begin : g_upper
        logic move;

        assign move = shift_valid[level][slot + (1 << level)] && shift_gap[level][slot + (1 << level)][level];
        assign shift_data[level + 1][slot] = move ? shift_data[level][slot + (1 << level)] : shift_data[level][slot];

        if (level < LEVELS - 1) begin : g_next
          assign shift_valid[level + 1][slot] = move || (shift_valid[level][slot] && !shift_gap[level][slot][level]);
          assign shift_gap[level + 1][slot]   = move ? shift_gap[level][slot + (1 << level)] : shift_gap[level][slot];
        end
      end else begin : g_top
        assign shift_data[level + 1][slot] = shift_data[level][slot];

        if (level < LEVELS - 1) begin : g_next
          assign shift_valid[level + 1][slot] = shift_valid[level][slot] && !shift_gap[level][slot][level];
          assign shift_gap[level + 1][slot]   = shift_gap[level][slot];
        end
      end
    end
  end

  // Register the packed line
  // A dropped line is packed too but counts no entry, so the fetch tracker's
  // decision reaches only the count and not the clock gate.
  bpe_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (decoded_valid),
    .test_enable (scan_en),
    .clk_gated   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    packed_entry <= shift_data[LEVELS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_count <= 5'd0;
    end else if (line_take) begin
      packed_count <= kept_count;
    end else begin
      packed_count <= 5'd0;
    end
  end

  // Rotate the packed line to the queue tail
  always_comb begin
    rotate_data[0] = packed_entry;
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < SLOTS; position++) begin
        if (tail[level]) begin
          rotate_data[level + 1][position] = rotate_data[level][(position - (1 << level)) & (SLOTS - 1)];
        end else begin
          rotate_data[level + 1][position] = rotate_data[level][position];
        end
      end
    end
  end

  // Write the queue entries from the tail on
  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [63:0] stored;

    assign write = packed_count != 5'd0 && 6'(6'(index) - tail) < 6'(packed_count);

    bpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rotate_data[LEVELS][index % SLOTS];
    end

    assign queue_entry[index] = stored;
  end

  // Select the four oldest entries, one from each column
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_row[column]   = head[5:2] + 4'(column < 32'(head[1:0]));
      column_entry[column] = queue_entry[{column_row[column], 2'(column)}];
    end
    for (int order = 0; order < 4; order++) begin
      oldest[order] = column_entry[2'(head[1:0] + 2'(order))];
    end
  end

  // Choose how many entries leave for staging
  // A lone entry is written only into empty macros with room behind the output, so it is
  // read at the next edge and follows the last full row. A half row then never waits in
  // the macros while full rows are written behind it.
  always_comb begin
    entries_out = 3'd0;
    if (count == 7'd1 && staging_empty && insert_room) begin
      entries_out = 3'd1;
    end else if (count >= 7'd4 && staging_free_two) begin
      entries_out = 3'd4;
    end else if (count >= 7'd2 && staging_free_one) begin
      entries_out = 3'd2;
    end
  end

  assign stage_rows    = 2'((entries_out + 3'd1) >> 1);
  assign leaving_count = entries_out;

  // Send the oldest entries as two rows
  assign stage_entry[0][0] = oldest[0];
  assign stage_entry[0][1] = oldest[1];
  assign stage_entry[1][0] = oldest[2];
  assign stage_entry[1][1] = oldest[3];
  assign stage_half        = entries_out[0];

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= 6'd0;
      tail           <= 6'd0;
      count          <= 7'd0;
      released_count <= 3'd0;
    end else begin
      head           <= head + 6'(entries_out);
      tail           <= tail + 6'(packed_count);
      count          <= count + 7'(packed_count) - 7'(entries_out);
      released_count <= entries_out;
    end
  end

endmodule
