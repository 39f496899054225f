// Four-state reset bench

`timescale 1ns/1ps

module bpe_reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.176;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [1:0]   dec_hint_valid;
  logic [63:0]  dec_hint0;
  logic [63:0]  dec_hint1;
  logic         dec_hint_ready;
  logic         l2_req_valid;
  logic         l2_req_kind;
  logic [3:0]   l2_req_tag;
  logic [41:0]  l2_req_addr;
  logic         l2_req_credit;
  logic         l2_rsp_valid;
  logic [3:0]   l2_rsp_tag;
  logic [511:0] l2_rsp_data;
  logic [1:0]   btb_valid;
  logic [63:0]  btb_entry0;
  logic [63:0]  btb_entry1;
  logic         btb_ready;
  logic         btb_busy;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         evt_hint_new;
  logic         evt_hint_dup;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  integer       errors = 0;
  integer       cycle = 0;
  logic         checking = 1'b0;
  logic         skip_reset;

  bpe dut (.*);

  // Generate both clocks in phase
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  // Check every control output after each edge
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (checking) begin
      check_known("dec_hint_ready", ^dec_hint_ready);
      check_known("l2_req_valid", ^l2_req_valid);
      check_known("btb_valid", ^btb_valid);
      check_known("evt_hint_new", ^evt_hint_new);
      check_known("evt_hint_dup", ^evt_hint_dup);
      check_known("axi_awready", ^axi_awready);
      check_known("axi_wready", ^axi_wready);
      check_known("axi_bvalid", ^axi_bvalid);
      check_known("axi_arready", ^axi_arready);
      check_known("axi_rvalid", ^axi_rvalid);
      if (l2_req_valid === 1'b1) begin
        check_known("l2_req_tag", ^l2_req_tag);
        check_known("l2_req_addr", ^l2_req_addr);
      end
      if (axi_rvalid === 1'b1) begin
        check_known("axi_rdata", ^axi_rdata);
      end
    end
  end

  task automatic check_known(input string name, input logic reduced);
    if (reduced === 1'bx) begin
      if (errors < 20) begin
        $display("RESET-X: %s unknown in cycle %0d", name, cycle);
      end
      errors = errors + 1;
    end
  endtask

  // Drive idle inputs, reset, a beat and a register read
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    dec_hint_valid = 2'b00;
    dec_hint0 = 64'd0;
    dec_hint1 = 64'd0;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = 4'd0;
    l2_rsp_data = '0;
    btb_ready = 1'b1;
    btb_busy = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rst_core_n = skip_reset;
    rst_cfg_n = skip_reset;

    $display("RESET-X: holding both resets low for 8 core cycles");
    repeat (8) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    $display("RESET-X: checking control outputs from cycle %0d", cycle);

    // Wait for the filter sweep
    repeat (140) @(posedge clk_core);
    if (dec_hint_ready !== 1'b1) begin
      $display("RESET-X: dec_hint_ready is %b after the sweep", dec_hint_ready);
      errors = errors + 1;
    end

    // Offer one beat and give credits
    $display("RESET-X: offering a beat and two credits");
    #0.1;
    dec_hint_valid = 2'b11;
    dec_hint0 = 64'h0000_1234_5678_9A40;
    dec_hint1 = 64'h0000_1234_5678_9A80;
    @(posedge clk_core);
    #0.1;
    dec_hint_valid = 2'b00;
    l2_req_credit = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.1;
    l2_req_credit = 1'b0;

    // Read the identifier register
    $display("RESET-X: reading ID");
    @(posedge clk_cfg);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    repeat (4) @(posedge clk_core);
    #0.1;
    axi_arvalid = 1'b0;
    repeat (40) @(posedge clk_core);

    if (errors == 0) begin
      $display("RESET-X PASS: no control output unknown in %0d cycles after reset", cycle);
    end else begin
      $display("RESET-X FAIL: %0d unknown control output samples", errors);
    end
    $finish;
  end

endmodule
