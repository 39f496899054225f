// Fetch tracker seen by the record unpacker

module tracker_environment #(
  parameter bit ANY_FILL = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       record_reserve,
  input  logic       record_buffer_free,
  input  logic [1:0] record_buffer_next,
  input  logic       record_fill,
  input  logic [1:0] record_fill_buffer,
  input  logic       site_valid,
  input  logic       site_accept,
  output logic [2:0] reserved
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Track buffers reserved and not yet filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'b000;
    end else begin
      if (record_reserve) begin
        reserved[record_buffer_next] <= 1'b1;
      end
      if (record_fill) begin
        reserved[record_fill_buffer] <= 1'b0;
      end
    end
  end

  // Constrain the handshakes
  // The tracker reserves only a free buffer, fills a buffer only with the one
  // response of its record request, and takes a site only while one is offered.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (record_reserve) begin
      assume (record_buffer_free);
    end
    if (record_fill && !ANY_FILL) begin
      assume (record_fill_buffer != 2'd3 && reserved[record_fill_buffer]);
    end
    if (site_accept) begin
      assume (site_valid);
    end
  end

endmodule
