// Record unpacker against its offer-last mutant

module miter #(
  parameter bit ANY_FILL = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         record_reserve,
  input logic         record_fill,
  input logic [1:0]   record_fill_buffer,
  input logic [511:0] line_data,
  input logic         site_accept
);

  logic        free_original;
  logic        free_mutant;
  logic [1:0]  next_original;
  logic [1:0]  next_mutant;
  logic        valid_original;
  logic        valid_mutant;
  logic [41:0] address_original;
  logic [41:0] address_mutant;
  logic [15:0] mask_original;
  logic [15:0] mask_mutant;
  logic [4:0]  count_original;
  logic [4:0]  count_mutant;
  logic [2:0]  reserved;
  logic        started = 1'b0;

  bpe_record_unpack original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .record_reserve     (record_reserve),
    .record_buffer_free (free_original),
    .record_buffer_next (next_original),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .line_data          (line_data),
    .site_valid         (valid_original),
    .site_address       (address_original),
    .site_mask          (mask_original),
    .site_count         (count_original),
    .site_accept        (site_accept)
  );

  bpe_record_unpack_mutant mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .record_reserve     (record_reserve),
    .record_buffer_free (free_mutant),
    .record_buffer_next (next_mutant),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .line_data          (line_data),
    .site_valid         (valid_mutant),
    .site_address       (address_mutant),
    .site_mask          (mask_mutant),
    .site_count         (count_mutant),
    .site_accept        (site_accept)
  );

  tracker_environment #(.ANY_FILL(ANY_FILL)) tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .record_reserve     (record_reserve),
    .record_buffer_free (free_original),
    .record_buffer_next (next_original),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .site_valid         (valid_original),
    .site_accept        (site_accept),
    .reserved           (reserved)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Claim the same ports
  always_comb begin
    if (started) begin
      assert (free_original == free_mutant);
      assert (next_original == next_mutant);
      assert (valid_original == valid_mutant);
      if (valid_original) begin
        assert (address_original == address_mutant);
        assert (mask_original == mask_mutant);
        assert (count_original == count_mutant);
      end
    end
  end

  // Strengthen the induction
  // Both copies hold the same state, and an offer that is not a record's last
  // comes from the buffer being unpacked, which is then still filled.
  always_comb begin
    if (started) begin
      assert (original.waiting == mutant.waiting);
      assert (original.filled == mutant.filled);
      assert (original.allocate == mutant.allocate);
      assert (original.unpack == mutant.unpack);
      for (int buffer = 0; buffer < 3; buffer++) begin
        assert (original.pending[buffer] == mutant.pending[buffer]);
        if (original.filled[buffer]) begin
          assert (original.descriptor[buffer] == mutant.descriptor[buffer]);
        end
      end
      if (valid_original) begin
        assert (original.offer_buffer == mutant.offer_buffer);
      end

      assert (reserved == original.waiting);
      assert ((original.waiting & original.filled) == 3'b000);
      assert (original.allocate != 2'd3);
      assert (original.unpack != 2'd3);
      if (valid_original && !original.offer_last) begin
        assert (original.offer_buffer == original.unpack);
        assert (original.filled[original.unpack]);
        assert (original.pending[original.unpack] != 8'd0);
      end
    end
  end

endmodule
