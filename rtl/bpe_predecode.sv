// Site line predecoder

module bpe_predecode #(
  parameter int SLOTS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              line_valid,
  input  logic [511:0]      line_data,
  input  logic [41:0]       line_address,
  input  logic [15:0]       line_mask,
  output logic              decoded_valid,
  output logic [15:0]       decoded_keep,
  output logic [15:0][63:0] decoded_entry,
  output logic [4:0]        unkept_count
);

  logic              decode_clk;
  logic [15:0]       keep;
  logic [15:0]       dropped;
  logic [15:0][63:0] entry;
  logic [4:0]        dropped_count;

  // Stop elaboration of a narrower predecoder, which would need a line buffer
  if (SLOTS != 16) begin : g_slots_unsupported
    bpe_predecode_needs_16_slots u_unsupported ();
  end

  // Decode every slot of the line
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    bpe_predecode_slot #(
      .SLOT (4'(slot))
    ) u_slot (
      .word         (line_data[32*slot +: 32]),
      .line_address (line_address),
      .mask_bit     (line_mask[slot]),
      .keep         (keep[slot]),
      .dropped      (dropped[slot]),
      .entry        (entry[slot])
    );
  end


  // Count the masked slots that hold no branch
  bpe_popcount16 u_dropped_count (
    .bits  (dropped),
    .count (dropped_count)
  );

  // Gate the result bank on a new line
  bpe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .clk_gated   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decoded_keep  <= keep;
    decoded_entry <= entry;
    unkept_count  <= dropped_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= line_valid;
    end
  end

endmodule
