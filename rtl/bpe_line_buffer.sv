// Site line buffer

module bpe_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // line reservations
  input  logic         site_accept,
  output logic         line_room,

  // site line in the response register
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [41:0]  line_address,
  input  logic [15:0]  line_mask,

  // half line to predecode
  output logic         half_valid,
  output logic [255:0] half_data,
  output logic [42:0]  half_address,
  output logic [7:0]   half_mask
);

  // Size the buffer from the round trip. A reservation is held for the round
  // trip plus two cycles, so 8 lines keep one line every two cycles up to a
  // 14-cycle round trip, the range over which the 16 tags keep the full line
  // rate. Keep LINES a power of two, so that the pointers wrap on their own.
  localparam int LINES = 8;
  localparam int INDEX_BITS = $clog2(LINES);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [511:0]          stored_data [LINES];
  logic [41:0]           stored_address [LINES];
  logic [15:0]           stored_mask [LINES];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  upper;
  logic                  take;
  logic [511:0]          head_data;
  logic [41:0]           head_address;
  logic [15:0]           head_mask;

  // Write every site line at the tail
  for (genvar index = 0; index < LINES; index++) begin : g_line
    localparam logic [INDEX_BITS-1:0] INDEX = index;

    logic         line_clk;
    logic [511:0] data;
    logic [41:0]  address;
    logic [15:0]  mask;

    bpe_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_valid && tail == INDEX),
      .test_enable (scan_en),
      .clk_gated   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data    <= line_data;
      address <= line_address;
      mask    <= line_mask;
    end

    assign stored_data[index]    = data;
    assign stored_address[index] = address;
    assign stored_mask[index]    = mask;
  end

  // Choose the half for predecode
  // Finish the head line's upper half first. With no line held, take the
  // arriving line straight from the response register, so that an idle
  // buffer adds no cycle.
  assign head_data    = stored_data[head];
  assign head_address = stored_address[head];
  assign head_mask    = stored_mask[head];

  assign take       = !upper && (held != '0 || line_valid);
  assign half_valid = upper || take;

  always_comb begin
    half_data    = head_data[255:0];
    half_address = {head_address, 1'b0};
    half_mask    = head_mask[7:0];
    if (upper) begin
      half_data    = head_data[511:256];
      half_address = {head_address, 1'b1};
      half_mask    = head_mask[15:8];
    end else if (held == '0) begin
      half_data    = line_data[255:0];
      half_address = {line_address, 1'b0};
      half_mask    = line_mask[7:0];
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      held  <= '0;
      upper <= 1'b0;
    end else begin
      head  <= head + INDEX_BITS'(upper);
      tail  <= tail + INDEX_BITS'(line_valid);
      held  <= held + COUNT_BITS'(line_valid) - COUNT_BITS'(upper);
      upper <= take;
    end
  end

  // Count the lines reserved by site fetches
  // Return a reservation when its lower half is taken, a cycle before the
  // entry is free. The upper half is read in that cycle, long before a line
  // fetched with the returned reservation can arrive.
  assign reserved_next = reserved + COUNT_BITS'(site_accept) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= '0;
      line_room <= 1'b1;
    end else begin
      reserved  <= reserved_next;
      line_room <= reserved_next != COUNT_BITS'(LINES);
    end
  end

endmodule
