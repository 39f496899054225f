// Predecode slot

module bpe_predecode_slot (
  input  logic [31:0] word,
  input  logic [45:0] word_pc,
  input  logic        mask_bit,
  output logic        keep,
  output logic [63:0] entry
);

  logic        is_b;
  logic        is_bl;
  logic        is_bcond;
  logic        is_cb;
  logic        is_tb;
  logic        is_br;
  logic        is_blr;
  logic        is_ret;
  logic [2:0]  kind;
  logic [45:0] offset;
  logic [45:0] target;

  // Match the branch encodings
  assign is_b     = word[31:26] == 6'b000101;
  assign is_bl    = word[31:26] == 6'b100101;
  assign is_bcond = word[31:24] == 8'h54 && !word[4];
  assign is_cb    = word[30:25] == 6'b011010;
  assign is_tb    = word[30:25] == 6'b011011;
  assign is_br    = (word & 32'hFFFF_FC1F) == 32'hD61F_0000;
  assign is_blr   = (word & 32'hFFFF_FC1F) == 32'hD63F_0000;
  assign is_ret   = (word & 32'hFFFF_FC1F) == 32'hD65F_0000;

  // Encode the kind
  always_comb begin
    kind = 3'd0;
    if (is_b) begin
      kind = 3'd1;
    end
    if (is_bl) begin
      kind = 3'd2;
    end
    if (is_bcond || is_cb || is_tb) begin
      kind = 3'd3;
    end
    if (is_br) begin
      kind = 3'd4;
    end
    if (is_blr) begin
      kind = 3'd5;
    end
    if (is_ret) begin
      kind = 3'd6;
    end
  end

  // Sign-extend the word offset
  always_comb begin
    offset = {{27{word[23]}}, word[23:5]};
    if (is_b || is_bl) begin
      offset = {{20{word[25]}}, word[25:0]};
    end
    if (is_tb) begin
      offset = {{32{word[18]}}, word[18:5]};
    end
  end

  // Add the offset to the slot PC in word units
  assign target = word_pc + offset;

  // Form the entry
  assign keep  = mask_bit && kind != 3'd0;
  assign entry = {kind, word_pc[14:0], kind[2] ? 46'd0 : target};

endmodule
