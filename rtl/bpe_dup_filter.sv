// Duplicate hint filter

module bpe_dup_filter (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // hint issued at the next edge
  input  logic        hint_valid,
  input  logic [41:0] hint_key,

  // hint being decided
  input  logic        cam_hit,
  input  logic        filter_off,
  output logic        decision_dup,

  // new hint written at the next edge
  output logic        insert_valid,
  output logic [41:0] insert_key,

  // performance events
  output logic        evt_hint_new,
  output logic        evt_hint_dup,

  // clearing sweep
  output logic        sweep_active,
  output logic        sweep_complete_next
);

  logic [7:0]   issue_set;
  logic [31:0]  issue_tag_raw;
  logic [31:0]  issue_tag;
  logic         issue_meets_insert;
  logic         issue_clock;
  logic [1:0]   bank_read;
  logic [63:0]  bank0_data;
  logic [63:0]  bank1_data;
  logic [1:0]   bank_write;
  logic [6:0]   write_address;
  logic [63:0]  write_data;

  logic         decide_valid;
  logic [41:0]  decide_key;
  logic [7:0]   decide_set;
  logic [31:0]  decide_tag;
  logic         decide_forward;
  logic [63:0]  decide_forward_row;
  logic         decide_meets_insert;
  logic [63:0]  bank_row;
  logic [63:0]  forward_row;
  logic [63:0]  current_row;
  logic         current_replace;
  logic         bank_hit;
  logic         insert_hit;
  logic         prior_hit;
  logic         tag_hit;
  logic         duplicate;
  logic         decision_new;
  logic [63:0]  updated_row;
  logic         insert_clock;

  logic [7:0]   insert_set;
  logic [63:0]  insert_row;
  logic         insert_replace;
  logic [255:0] replace_bits;

  logic [6:0]   sweep_row;

  // Hash the issued hint into set and partial tag
  assign issue_set = hint_key[7:0] ^ hint_key[15:8] ^ hint_key[23:16] ^ hint_key[31:24];
  assign issue_tag_raw = hint_key[39:8] ^ {30'd0, hint_key[41:40]};
  assign issue_tag = (issue_tag_raw == 32'd0) ? 32'd1 : issue_tag_raw;

  // Catch the write to the same set at the next edge
  // The macro read of that row is not enabled, because a read and a write of
  // one row at one edge return a corrupt row. The written row is carried to
  // the decision instead.
  assign issue_meets_insert = insert_valid & (insert_set == issue_set);

  // Read the set's row from its bank
  assign bank_read[0] = hint_valid & ~issue_set[0] & ~issue_meets_insert;
  assign bank_read[1] = hint_valid & issue_set[0] & ~issue_meets_insert;

  // Register the issued hint
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= hint_valid;
    end
  end

  bpe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (hint_valid),
    .test_enable (scan_en),
    .clk_gated   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    decide_key <= hint_key;
    decide_set <= issue_set;
    decide_tag <= issue_tag;
    decide_forward <= issue_meets_insert;
    decide_forward_row <= insert_row;
  end

  // Select the newest copy of the row
  assign decide_meets_insert = insert_valid & (insert_set == decide_set);
  assign bank_row = decide_set[0] ? bank1_data : bank0_data;
  assign forward_row = decide_meets_insert ? insert_row : decide_forward_row;
  assign current_row = (decide_meets_insert | decide_forward) ? forward_row : bank_row;
  assign current_replace = decide_meets_insert ? insert_replace : replace_bits[decide_set];

  // Compare both ways of each copy
  // Each copy of the row is compared on its own and only the hits are
  // selected, so the late read data passes the bank select and one final select.
  assign bank_hit = (bank_row[31:0] == decide_tag) | (bank_row[63:32] == decide_tag);
  assign insert_hit = (insert_row[31:0] == decide_tag) | (insert_row[63:32] == decide_tag);
  assign prior_hit = (decide_forward_row[31:0] == decide_tag) | (decide_forward_row[63:32] == decide_tag);
  assign tag_hit = decide_meets_insert ? insert_hit : (decide_forward ? prior_hit : bank_hit);

  // Decide
  // With the filter off every hint is new, and is written as any new hint.
  assign duplicate = (tag_hit | cam_hit) & ~filter_off;
  assign decision_dup = decide_valid & duplicate;
  assign decision_new = decide_valid & ~duplicate;

  // Write the tag into the way named by the replacement bit
  assign updated_row = current_replace ? {decide_tag, current_row[31:0]} : {current_row[63:32], decide_tag};

  // Register the decision
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= decision_new;
    end
  end

  bpe_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .clk_gated   (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    insert_key <= decide_key;
    insert_set <= decide_set;
    insert_row <= updated_row;
    insert_replace <= ~current_replace;
  end

  // Drive the event ports, cleared from the reset pin too
  always_ff @(posedge clk) begin
    evt_hint_new <= rst_core_n & core_rst_n & decision_new;
    evt_hint_dup <= rst_core_n & core_rst_n & decision_dup;
  end

  // Update replacement bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replace_bits <= '0;
    end else if (insert_valid) begin
      replace_bits[insert_set] <= insert_replace;
    end
  end

  // Sweep both banks after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_row != 7'd127;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  assign sweep_complete_next = core_rst_n & (~sweep_active | (sweep_row == 7'd127));

  // Write the swept or inserted row
  assign bank_write[0] = sweep_active | (insert_valid & ~insert_set[0]);
  assign bank_write[1] = sweep_active | (insert_valid & insert_set[0]);
  assign write_address = sweep_active ? sweep_row : insert_set[7:1];
  assign write_data = sweep_active ? 64'd0 : insert_row;

  // Filter banks
  bpe_sram_2p_128x64 u_filter_bank0 (
    .clk           (clk),
    .read_enable   (bank_read[0]),
    .read_address  (issue_set[7:1]),
    .read_data     (bank0_data),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  bpe_sram_2p_128x64 u_filter_bank1 (
    .clk           (clk),
    .read_enable   (bank_read[1]),
    .read_address  (issue_set[7:1]),
    .read_data     (bank1_data),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
