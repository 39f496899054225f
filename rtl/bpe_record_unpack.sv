// Record buffers and unpack

module bpe_record_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_reserve,
  output logic         record_buffer_free,
  output logic [1:0]   record_buffer_next,
  input  logic         record_fill,
  input  logic [1:0]   record_fill_buffer,
  input  logic [511:0] line_data,
  output logic         site_valid,
  output logic [41:0]  site_address,
  output logic [15:0]  site_mask,
  output logic [4:0]   site_count,
  input  logic         site_accept
);

  localparam int BUFFERS = 3;

  logic [BUFFERS-1:0]     waiting;
  logic [BUFFERS-1:0]     filled;
  logic [7:0]             pending [BUFFERS];
  logic [7:0][57:0]       descriptor [BUFFERS];
  logic [7:0]             active;
  logic [1:0]             allocate;
  logic [1:0]             unpack;
  logic [7:0]             head_pending;
  logic [2:0]             pick;
  logic [7:0]             remaining;
  logic                   candidate;
  logic                   load;
  logic                   advance;
  logic [57:0]            chosen;
  logic [4:0]             chosen_count;
  logic                   offer_last;
  logic [1:0]             offer_buffer;

  // Step a buffer index in order
  function automatic logic [1:0] next_buffer(input logic [1:0] index);
    return (index == 2'(BUFFERS - 1)) ? 2'd0 : index + 2'd1;
  endfunction


  // Skip descriptors that are invalid or select no slot
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      active[index] = line_data[64*index + 63] && line_data[64*index + 42 +: 16] != 16'd0;
    end
  end

  // Store the mask and line address of each descriptor
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic             buffer_clk;
    logic [7:0][57:0] stored;

    bpe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (record_fill && record_fill_buffer == 2'(buffer)),
      .test_enable (scan_en),
      .clk_gated   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int index = 0; index < 8; index++) begin
        stored[index] <= line_data[64*index +: 58];
      end
    end

    assign descriptor[buffer] = stored;
  end

  // Offer the lowest pending descriptor of the oldest record
  // A buffer stays taken until the request of its last descriptor is issued, not only until
  // that descriptor moves to the offer, so records never run more than two ahead.
  assign record_buffer_free = !waiting[allocate] && !filled[allocate] && !(site_valid && offer_last && offer_buffer == allocate);
  assign record_buffer_next = allocate;
  assign head_pending       = pending[unpack];

  always_comb begin
    pick = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (head_pending[index]) begin
        pick = 3'(index);
      end
    end
  end

  assign remaining = head_pending & ~(8'd1 << pick);
  assign candidate = filled[unpack] && head_pending != 8'd0;
  assign load      = candidate && (!site_valid || site_accept);
  assign advance   = filled[unpack] && (head_pending == 8'd0 || (load && remaining == 8'd0));
  assign chosen    = descriptor[unpack][pick];

  // Track each buffer from reservation to its last descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= '0;
      filled   <= '0;
      allocate <= 2'd0;
      unpack   <= 2'd0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        pending[buffer] <= 8'd0;
      end
    end else begin
      if (record_reserve) begin
        waiting[allocate] <= 1'b1;
        allocate          <= next_buffer(allocate);
      end
      if (record_fill) begin
        waiting[record_fill_buffer] <= 1'b0;
        filled[record_fill_buffer]  <= 1'b1;
        pending[record_fill_buffer] <= active;
      end
      if (load) begin
        pending[unpack] <= remaining;
      end
      if (advance) begin
        filled[unpack] <= 1'b0;
        unpack         <= next_buffer(unpack);
      end
    end
  end

  // Count the slots a site fetch asks for
  bpe_popcount16 u_chosen_count (
    .bits  (chosen[57:42]),
    .count (chosen_count)
  );

  // Hold the offered descriptor until the tracker takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_valid <= 1'b0;
    end else if (load) begin
      site_valid <= 1'b1;
    end else if (site_accept) begin
      site_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      site_address <= chosen[41:0];
      site_mask    <= chosen[57:42];
      site_count   <= chosen_count;
      offer_last   <= remaining == 8'd0;
      offer_buffer <= unpack;
    end
  end

endmodule
