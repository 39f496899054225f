// Record unpacker offering a site from the next buffer to allocate

module reach (
  input logic         clk,
  input logic         rst_n,
  input logic         record_reserve,
  input logic         record_fill,
  input logic [1:0]   record_fill_buffer,
  input logic [511:0] line_data,
  input logic         site_accept
);

  logic        free;
  logic [1:0]  next;
  logic        valid;
  logic [41:0] address;
  logic [15:0] mask;
  logic [4:0]  count;
  logic [2:0]  reserved;
  logic        started = 1'b0;

  bpe_record_unpack original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .record_reserve     (record_reserve),
    .record_buffer_free (free),
    .record_buffer_next (next),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .line_data          (line_data),
    .site_valid         (valid),
    .site_address       (address),
    .site_mask          (mask),
    .site_count         (count),
    .site_accept        (site_accept)
  );

  tracker_environment tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .record_reserve     (record_reserve),
    .record_buffer_free (free),
    .record_buffer_next (next),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .site_valid         (valid),
    .site_accept        (site_accept),
    .reserved           (reserved)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Claim what the mutant needs, which is false
  // The mutated term is true here, so this must fail for the proof to mean anything.
  always_comb begin
    if (started) begin
      assert (!(valid && !original.offer_last && original.offer_buffer == next));
    end
  end

endmodule
