// Clock gate wrapper

module bpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic enable_latched;

  // Hold the enable through the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_gated = clk & enable_latched;

endmodule
