// Decode hint intake

module bpe_hint_intake (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // decode beat
  input  logic [1:0]  dec_hint_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] dec_hint0,
  input  logic [63:0] dec_hint1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dec_hint_ready,

  // hint issued to the filter at the next edge
  output logic        hint_valid,
  output logic [41:0] hint_key,

  // reservation returns and sweep state
  input  logic        decision_dup,
  input  logic        hq_pop,
  input  logic        sweep_complete_next
);

  logic        take;
  logic [1:0]  take_count;
  logic        both_lanes;
  logic [41:0] first_lane_key;
  logic [41:0] second_lane_key;
  logic [1:0]  wait_count;
  logic [1:0]  wait_total;
  logic [1:0]  wait_count_next;
  logic [41:0] wait_key0;
  logic [41:0] wait_key1;
  logic        hint_load;
  logic        wait0_load;
  logic        wait1_load;
  logic        hint_clock;
  logic        wait0_clock;
  logic        wait1_clock;
  logic        pending_fits;
  logic [7:0]  committed;
  logic [7:0]  committed_base;
  logic [7:0]  committed_next;
  logic [4:0]  committed_fits;
  logic [2:0]  room_index;
  logic        room_fits;
  logic        ready_next;

  // Take a beat
  assign take = dec_hint_ready & (dec_hint_valid != 2'b00);
  assign take_count = {2{dec_hint_ready}} & ({1'b0, dec_hint_valid[0]} + {1'b0, dec_hint_valid[1]});
  assign both_lanes = dec_hint_ready & (dec_hint_valid == 2'b11);
  assign first_lane_key = dec_hint_valid[0] ? dec_hint0[47:6] : dec_hint1[47:6];
  assign second_lane_key = dec_hint1[47:6];

  // Order waiting hints, then the new lanes, behind the presented hint
  // The presented hint is held in its own register, so its key reaches the
  // hash and the CAM compare without a select in front.
  assign wait_total = wait_count + take_count;
  assign wait_count_next = (wait_total == 2'd0) ? 2'd0 : wait_total - 2'd1;
  assign hint_load = (wait_count != 2'd0) | take;
  assign wait0_load = wait_count_next != 2'd0;
  assign wait1_load = both_lanes & (wait_count == 2'd1);

  // Present the oldest hint
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hint_valid <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      hint_valid <= hint_load;
      wait_count <= wait_count_next;
    end
  end

  bpe_clock_gate u_hint_gate (
    .clk         (clk),
    .enable      (hint_load),
    .test_enable (scan_en),
    .clk_gated   (hint_clock)
  );

  always_ff @(posedge hint_clock) begin
    hint_key <= (wait_count != 2'd0) ? wait_key0 : first_lane_key;
  end

  // Hold waiting hints
  bpe_clock_gate u_wait0_gate (
    .clk         (clk),
    .enable      (wait0_load),
    .test_enable (scan_en),
    .clk_gated   (wait0_clock)
  );

  always_ff @(posedge wait0_clock) begin
    case (wait_count)
      2'd0:    wait_key0 <= second_lane_key;
      2'd1:    wait_key0 <= first_lane_key;
      default: wait_key0 <= wait_key1;
    endcase
  end

  bpe_clock_gate u_wait1_gate (
    .clk         (clk),
    .enable      (wait1_load),
    .test_enable (scan_en),
    .clk_gated   (wait1_clock)
  );

  always_ff @(posedge wait1_clock) begin
    wait_key1 <= second_lane_key;
  end

  // Count hints taken and not yet issued
  assign pending_fits = ({1'b0, wait_count} + {1'b0, take_count}) <= 3'd2;

  // Count hint queue entries held or reserved
  // The duplicate decision comes last in the cycle, so it only selects
  // between two counts computed ahead.
  assign committed_base = committed + {6'd0, take_count} - {7'd0, hq_pop};
  assign committed_next = decision_dup ? committed_base - 8'd1 : committed_base;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      committed <= 8'd0;
    end else begin
      committed <= committed_next;
    end
  end

  // Check room for two more beats
  // The decode pins and the filter decision both arrive late, so the limit
  // is compared for every change from -2 to +2 ahead and only selected late.
  assign committed_fits[0] = committed <= 8'd126;
  assign committed_fits[1] = committed <= 8'd125;
  assign committed_fits[2] = committed <= 8'd124;
  assign committed_fits[3] = committed <= 8'd123;
  assign committed_fits[4] = committed <= 8'd122;
  assign room_index = 3'd2 + {1'b0, take_count} - {2'd0, decision_dup} - {2'd0, hq_pop};
  assign room_fits = |(committed_fits & (5'd1 << room_index));

  // Register ready, cleared from the reset pin too
  assign ready_next = rst_core_n & core_rst_n & sweep_complete_next & pending_fits & room_fits;

  always_ff @(posedge clk) begin
    dec_hint_ready <= ready_next;
  end

endmodule
