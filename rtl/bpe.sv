// Branch prefetch engine top

module bpe #(
  parameter int PREDECODE_SLOTS = 16
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // decode hints
  input  logic [1:0]   dec_hint_valid,
  input  logic [63:0]  dec_hint0,
  input  logic [63:0]  dec_hint1,
  output logic         dec_hint_ready,

  // L2 requests
  output logic         l2_req_valid,
  output logic         l2_req_kind,
  output logic [3:0]   l2_req_tag,
  output logic [41:0]  l2_req_addr,
  input  logic         l2_req_credit,

  // L2 responses
  input  logic         l2_rsp_valid,
  input  logic [3:0]   l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,

  // BTB insertion
  output logic [1:0]   btb_valid,
  output logic [63:0]  btb_entry0,
  output logic [63:0]  btb_entry1,
  input  logic         btb_ready,
  input  logic         btb_busy,

  // AXI4-Lite configuration
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // performance events
  output logic         evt_hint_new,
  output logic         evt_hint_dup,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
