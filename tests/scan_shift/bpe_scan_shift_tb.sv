// Scan shift bench

`timescale 1ns/1ps

module bpe_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 200;
  localparam int MAX_EDGES = 8192;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b1;

  integer       length [CHAINS];
  string        clock_name [CHAINS];
  integer       edges [CHAINS];
  integer       errors [CHAINS];
  integer       checked [CHAINS];
  logic         sent [CHAINS][MAX_EDGES];
  logic         polarity [CHAINS];
  integer       longest = 0;

  bpe dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .dec_hint_valid (2'b00),
    .dec_hint0      (64'd0),
    .dec_hint1      (64'd0),
    .dec_hint_ready (),
    .l2_req_valid   (),
    .l2_req_kind    (),
    .l2_req_tag     (),
    .l2_req_addr    (),
    .l2_req_credit  (1'b0),
    .l2_rsp_valid   (1'b0),
    .l2_rsp_tag     (4'd0),
    .l2_rsp_data    (512'd0),
    .btb_valid      (),
    .btb_entry0     (),
    .btb_entry1     (),
    .btb_ready      (1'b0),
    .btb_busy       (1'b0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     (12'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     (12'd0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .evt_hint_new   (),
    .evt_hint_dup   (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the shift rate, clk_cfg divided from clk_core
  always #2.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  // Read the chain table
  task automatic read_chains(input string path);
    integer handle;
    integer chain;
    integer chain_length;
    string  line;
    string  clock;
    string  in_port;
    string  out_port;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN-SHIFT FAIL: cannot open chain table %s", path);
      $finish;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d clock %s length %d in %s out %s", chain, clock, chain_length, in_port, out_port) == 5) begin
        length[chain] = chain_length;
        clock_name[chain] = clock;
      end
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN-SHIFT FAIL: chain %0d missing from %s", i, path);
        $finish;
      end
      if (length[i] > MAX_EDGES / 2 - EXTRA) begin
        $display("SCAN-SHIFT FAIL: chain %0d of %0d flops is longer than the bench allows", i, length[i]);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  endtask

  // Shift one chain on its own clock edge
  // Each SDFH stage inverts, so the bit comes out inverted when the chain
  // length is odd. The bit driven before edge e+1 is out after edge e+L.
  task automatic shift_edge(input int chain);
    logic expected;
    logic next_bit;
    edges[chain] = edges[chain] + 1;
    if (edges[chain] >= length[chain]) begin
      expected = sent[chain][edges[chain] - length[chain]] ^ polarity[chain];
      checked[chain] = checked[chain] + 1;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 5) begin
          $display("SCAN-SHIFT: chain %0d edge %0d out %b, expected %b", chain, edges[chain], scan_out[chain], expected);
        end
        errors[chain] = errors[chain] + 1;
      end
    end
    next_bit = 1'($urandom_range(0, 1));
    sent[chain][edges[chain]] = next_bit;
    scan_in[chain] = next_bit;
  endtask

  always @(posedge clk_core) begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_name[chain] == "clk_core") begin
        shift_edge(chain);
      end
    end
  end

  always @(posedge clk_cfg) begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_name[chain] == "clk_cfg") begin
        shift_edge(chain);
      end
    end
  end

  string  path;
  integer failed;

  task automatic wait_flushed();
    logic done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk_core);
      #2;
      done = 1'b1;
      for (int i = 0; i < CHAINS; i++) begin
        if (checked[i] < EXTRA) begin
          done = 1'b0;
        end
      end
    end
  endtask

  initial begin
    failed = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    read_chains(path);
    for (int i = 0; i < CHAINS; i++) begin
      edges[i] = 0;
      errors[i] = 0;
      checked[i] = 0;
      polarity[i] = 1'(length[i] % 2);
      sent[i][0] = 1'b0;
      scan_in[i] = 1'b0;
    end
    $display("SCAN-SHIFT: shifting %0d chains, longest %0d flops", CHAINS, longest);

    // Shift until every chain has passed EXTRA bits through
    wait_flushed();

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN-SHIFT: chain %2d on %-8s length %4d, %0d bits checked, %0d wrong", i, clock_name[i], length[i], checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] < EXTRA) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS: every chain shifts at its recorded length");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d chains wrong", failed);
    end
    $finish;
  end

endmodule
