// Sixteen-bit population count

module bpe_popcount16 (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pairs;
  logic [3:0][2:0] quads;
  logic [1:0][3:0] halves;

  // Add in a balanced tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
  end

  assign count = 5'(halves[0]) + 5'(halves[1]);

endmodule
