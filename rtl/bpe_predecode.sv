// Site line predecoder

module bpe_predecode #(
  parameter int SLOTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       block_valid,
  input  logic [32*SLOTS-1:0]        block_data,
  input  logic [45-$clog2(SLOTS):0]  block_address,
  input  logic [SLOTS-1:0]           block_mask,
  output logic                       decoded_valid,
  output logic [SLOTS-1:0]           decoded_keep,
  output logic [SLOTS-1:0][63:0]     decoded_entry,
  output logic [4:0]                 kept_count
);

  // A block is the run of SLOTS words decoded in one cycle, which is the
  // whole line. Its address is the word PC of its first slot divided by SLOTS.
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic                   decode_clk;
  logic [SLOTS-1:0]       keep;
  logic [SLOTS-1:0][63:0] entry;
  logic [4:0]             keep_count;

  // Stop elaboration at any width but a whole line
  if (SLOTS != 16) begin : g_slots_unsupported
    bpe_predecode_needs_16_slots u_unsupported ();
  end

  // Decode every slot of the block
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam logic [SLOT_BITS-1:0] INDEX = slot;

    bpe_predecode_slot u_slot (
      .word     (block_data[32*slot +: 32]),
      .word_pc  ({block_address, INDEX}),
      .mask_bit (block_mask[slot]),
      .keep     (keep[slot]),
      .entry    (entry[slot])
    );
  end

  // Count the kept slots
  bpe_popcount16 u_kept_count (
    .bits  (16'(keep)),
    .count (keep_count)
  );

  // Gate the result bank on a new block
  bpe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .clk_gated   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decoded_keep  <= keep;
    decoded_entry <= entry;
    kept_count    <= keep_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= block_valid;
    end
  end

endmodule
