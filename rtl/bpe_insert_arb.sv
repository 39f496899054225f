// Insertion arbiter

module bpe_insert_arb (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,
  input  logic                  scan_en,
  input  logic                  staging_ready,
  output logic                  read_enable,
  output logic [7:0]            read_row,
  input  logic [1:0][1:0][63:0] read_entry,
  input  logic                  read_half,
  output logic                  insert_room,
  output logic [1:0]            btb_valid,
  output logic [63:0]           btb_entry0,
  output logic [63:0]           btb_entry1,
  input  logic                  btb_ready,
  input  logic                  btb_busy,
  output logic [1:0]            event_entries_taken,
  output logic                  event_yield
);

  // Hold one entry more than three rows. With six, a stalled BTB can be left with seven
  // entries queued and a full row unread, and the eighth is needed to cover the three
  // edges the read path takes after the stall ends.
  localparam int SKID_DEPTH = 7;

  logic             read_pending;
  logic             read_bank;
  logic             read_two;
  logic [1:0]       row_valid;
  logic [1:0][63:0] row_entry;
  logic [63:0]      skid_entry [SKID_DEPTH];
  logic [2:0]       skid_head;
  logic [2:0]       skid_tail;
  logic [2:0]       skid_count;
  logic [1:0]       row_count;
  logic [1:0]       output_count;
  logic [3:0]       occupancy;
  logic [3:0]       available;
  logic [63:0]      next_first;
  logic [63:0]      next_second;
  logic [1:0]       fill_valid;
  logic [1:0]       hold_valid;
  logic [63:0]      hold_entry0;
  logic [63:0]      hold_entry1;
  logic [1:0]       take_used;
  logic [1:0]       hold_used;
  logic             take;

  // Step an index around the skid
  function automatic logic [2:0] skid_step(input logic [2:0] index, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(index) + 4'(step);
    if (sum >= 4'(SKID_DEPTH)) begin
      sum = sum - 4'(SKID_DEPTH);
    end
    return sum[2:0];
  endfunction

  // Read a row whenever its entries still fit behind the output
  assign output_count = 2'(btb_valid[0]) + 2'(btb_valid[1]);
  assign row_count    = 2'(row_valid[0]) + 2'(row_valid[1]);
  assign occupancy    = 4'(output_count) + 4'(skid_count) + 4'(row_count) + 4'(read_pending) + 4'(read_pending && read_two);
  assign read_enable  = staging_ready && occupancy + (read_half ? 4'd1 : 4'd2) <= 4'(SKID_DEPTH + 2);
  assign insert_room  = occupancy <= 4'(SKID_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row     <= 8'd0;
      read_pending <= 1'b0;
      read_two     <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      read_row     <= read_row + 8'(read_enable);
      read_pending <= read_enable;
      read_two     <= !read_half;
      read_bank    <= read_row[0];
    end
  end

  // Register the row of the bank that was read
  always_ff @(posedge clk) begin
    row_entry <= read_entry[read_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 2'b00;
    end else begin
      row_valid[0] <= read_pending;
      row_valid[1] <= read_pending && read_two;
    end
  end

  // Append every arriving entry at the skid tail
  // Entries that go straight to the output are written too and skipped by the head, so the
  // skid writes never wait for the BTB handshake.
  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic        first_here;
    logic        second_here;
    logic        skid_clk;
    logic [63:0] stored;

    assign first_here  = row_valid[0] && skid_tail == 3'(index);
    assign second_here = row_valid[1] && skid_step(skid_tail, 2'd1) == 3'(index);

    bpe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .clk_gated   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= first_here ? row_entry[0] : row_entry[1];
    end

    assign skid_entry[index] = stored;
  end

  // Line up the next two entries in order, skid first
  assign available = 4'(skid_count) + 4'(row_count);

  always_comb begin
    next_first  = row_entry[0];
    next_second = row_entry[1];
    if (skid_count != 3'd0) begin
      next_first = skid_entry[skid_head];
    end
    if (skid_count >= 3'd2) begin
      next_second = skid_entry[skid_step(skid_head, 2'd1)];
    end else if (skid_count == 3'd1) begin
      next_second = row_entry[0];
    end
  end

  assign fill_valid[0] = available >= 4'd1;
  assign fill_valid[1] = available >= 4'd2;

  // Prepare the output for a cycle without a take
  // An empty lane 1 takes the next entry while lane 0 waits.
  always_comb begin
    hold_valid  = btb_valid;
    hold_entry0 = btb_entry0;
    hold_entry1 = btb_entry1;
    hold_used   = 2'd0;
    if (!btb_valid[0]) begin
      hold_valid  = fill_valid;
      hold_entry0 = next_first;
      hold_entry1 = next_second;
      hold_used   = 2'(fill_valid[0]) + 2'(fill_valid[1]);
    end else if (!btb_valid[1]) begin
      hold_valid[1] = fill_valid[0];
      hold_entry1   = next_first;
      hold_used     = 2'(fill_valid[0]);
    end
  end

  assign take_used = 2'(fill_valid[0]) + 2'(fill_valid[1]);

  // Apply the handshake last
  assign take = btb_valid[0] && btb_ready && !btb_busy;

  always_ff @(posedge clk) begin
    btb_entry0 <= take ? next_first : hold_entry0;
    btb_entry1 <= take ? next_second : hold_entry1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      btb_valid <= 2'b00;
    end else begin
      btb_valid <= take ? fill_valid : hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= 3'd0;
      skid_tail  <= 3'd0;
      skid_count <= 3'd0;
    end else begin
      skid_head  <= take ? skid_step(skid_head, take_used) : skid_step(skid_head, hold_used);
      skid_tail  <= skid_step(skid_tail, row_count);
      skid_count <= take ? skid_count + 3'(row_count) - 3'(take_used) : skid_count + 3'(row_count) - 3'(hold_used);
    end
  end

  // Report takes and yields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_entries_taken <= 2'd0;
      event_yield         <= 1'b0;
    end else begin
      event_entries_taken <= take ? output_count : 2'd0;
      event_yield         <= btb_valid[0] && btb_busy;
    end
  end

endmodule
