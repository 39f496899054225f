// Configuration registers and event counters

module bpe_cfg (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite write
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // AXI4-Lite read
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core status
  input  logic [7:0]  status_hq_count,
  input  logic [4:0]  status_tags_held,
  input  logic        status_sweep,
  input  logic [5:0]  status_credits,

  // core events
  input  logic        evt_hint_new,
  input  logic        evt_hint_dup,
  input  logic        event_record_request,
  input  logic        event_site_request,
  input  logic [1:0]  event_entries_taken,
  input  logic        event_yield,

  // control to the core
  output logic        fetch_enable,
  output logic        filter_off
);

  localparam logic [31:0] BLOCK_ID = 32'h4250_4501;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam int          COUNTERS = 6;

  logic        write_address_held;
  logic        write_address_held_next;
  logic [9:0]  write_word;
  logic        write_bit;
  logic        write_filter_off;
  logic        write_bit_enable;
  logic        write_data_held;
  logic        write_data_held_next;
  logic        write_done;
  logic        write_ctrl;
  logic        write_clear;
  logic        write_core;
  logic        write_go;

  logic        read_address_held;
  logic        read_address_held_next;
  logic [9:0]  read_word;
  logic        read_done;
  logic        read_core;
  logic        read_go;
  logic        read_clock;
  logic [31:0] read_value;
  logic        read_error;

  logic        ctrl_fetch_enable;
  logic        ctrl_filter_off;
  logic        clear_toggle;
  logic        clear_seen;
  logic        reset_recent;
  logic        clear_suppress;
  logic        counter_clear;
  logic [1:0]  counter_step [COUNTERS];
  logic [31:0] counter_value [COUNTERS];

  // Decode a register word as held in the core
  function automatic logic is_core_word(input logic [9:0] word);
    return (word == 10'h002) | (word == 10'h003) | (word == 10'h004) | ((word >= 10'h008) & (word <= 10'h00D));
  endfunction

  // Hold the write address
  assign write_done = axi_bvalid & axi_bready;
  assign write_address_held_next = (write_address_held & ~write_done) | (axi_awvalid & axi_awready);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_address_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_awvalid & axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
  end

  // Hold the write data
  // Bits 1:0 are the only writable bits of any register, so only they and
  // their byte strobe are kept.
  assign write_data_held_next = (write_data_held & ~write_done) | (axi_wvalid & axi_wready);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_data_held <= 1'b0;
    end else begin
      write_data_held <= write_data_held_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_wvalid & axi_wready) begin
      write_bit <= axi_wdata[0];
      write_filter_off <= axi_wdata[1];
      write_bit_enable <= axi_wstrb[0];
    end
  end

  // Register write readies, cleared from the reset pin too
  always_ff @(posedge clk_cfg) begin
    axi_awready <= rst_cfg_n & cfg_rst_n & ~write_address_held_next;
    axi_wready <= rst_cfg_n & cfg_rst_n & ~write_data_held_next;
  end

  // Perform the write once address and data are held
  // A core register waits while the core is in reset. A write due at the
  // edge that first samples the reset pin low is dropped with its response.
  assign write_ctrl = write_word == 10'h001;
  assign write_clear = write_word == 10'h004;
  assign write_core = is_core_word(write_word);
  assign write_go = write_address_held & write_data_held & ~axi_bvalid & rst_cfg_n & (core_rst_n | ~write_core);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ctrl_fetch_enable <= 1'b1;
      ctrl_filter_off <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_go) begin
      if (write_ctrl & write_bit_enable) begin
        ctrl_fetch_enable <= write_bit;
        ctrl_filter_off <= write_filter_off;
      end
      if (write_clear & write_bit_enable & write_bit) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // Send the write response
  always_ff @(posedge clk_cfg) begin
    axi_bvalid <= rst_cfg_n & cfg_rst_n & (write_go | (axi_bvalid & ~axi_bready));
  end

  always_ff @(posedge clk_cfg) begin
    if (write_go) begin
      axi_bresp <= (write_ctrl | write_clear) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Hold the read address
  assign read_done = axi_rvalid & axi_rready;
  assign read_address_held_next = (read_address_held & ~read_done) | (axi_arvalid & axi_arready);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      read_address_held <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_arvalid & axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // Register read ready, cleared from the reset pin too
  always_ff @(posedge clk_cfg) begin
    axi_arready <= rst_cfg_n & cfg_rst_n & ~read_address_held_next;
  end

  // Select the read value
  always_comb begin
    read_error = 1'b0;
    case (read_word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {30'd0, ctrl_filter_off, ctrl_fetch_enable};
      10'h002: read_value = {18'd0, status_sweep, status_tags_held, status_hq_count};
      10'h003: read_value = {26'd0, status_credits};
      10'h004: read_value = 32'd0;
      10'h008: read_value = counter_value[0];
      10'h009: read_value = counter_value[1];
      10'h00A: read_value = counter_value[2];
      10'h00B: read_value = counter_value[3];
      10'h00C: read_value = counter_value[4];
      10'h00D: read_value = counter_value[5];
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // Register the read data once the core is out of reset
  assign read_core = is_core_word(read_word);
  assign read_go = read_address_held & ~axi_rvalid & (core_rst_n | ~read_core);

  always_ff @(posedge clk_cfg) begin
    axi_rvalid <= rst_cfg_n & cfg_rst_n & (read_go | (axi_rvalid & ~axi_rready));
  end

  bpe_clock_gate u_read_gate (
    .clk         (clk_cfg),
    .enable      (read_go),
    .test_enable (scan_en),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    axi_rdata <= read_value;
    axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
  end

  // Follow CTRL in the core from its next edge
  assign fetch_enable = ctrl_fetch_enable;
  assign filter_off = ctrl_filter_off;

  // Detect a counter clear in the core
  // The core copy always loads the live toggle. Detection stays off while
  // either reset is active and for one edge after, so the toggle returned to
  // 0 by a cfg reset, or a copy held through a core reset, is never a command.
  always_ff @(posedge clk_core) begin
    clear_seen <= clear_toggle;
    reset_recent <= ~(core_rst_n & cfg_rst_n);
  end

  assign clear_suppress = reset_recent | ~core_rst_n | ~cfg_rst_n;
  assign counter_clear = ~clear_suppress & (clear_toggle ^ clear_seen);

  // Count core events
  assign counter_step[0] = {1'b0, evt_hint_new};
  assign counter_step[1] = {1'b0, evt_hint_dup};
  assign counter_step[2] = {1'b0, event_record_request};
  assign counter_step[3] = {1'b0, event_site_request};
  assign counter_step[4] = event_entries_taken;
  assign counter_step[5] = {1'b0, event_yield};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;

    bpe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~core_rst_n | counter_clear | (counter_step[c] != 2'd0)),
      .test_enable (scan_en),
      .clk_gated   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!core_rst_n) begin
        value <= 32'd0;
      end else if (counter_clear) begin
        value <= 32'd0;
      end else begin
        value <= value + {30'd0, counter_step[c]};
      end
    end

    assign counter_value[c] = value;
  end

endmodule
