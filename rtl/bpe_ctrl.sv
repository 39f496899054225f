// Fetch and insertion control

module bpe_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,
  input  logic                  scan_en,

  // L2 port
  output logic                  l2_req_valid,
  output logic                  l2_req_kind,
  output logic [3:0]            l2_req_tag,
  output logic [41:0]           l2_req_addr,
  input  logic                  l2_req_credit,
  input  logic                  l2_rsp_valid,
  input  logic [3:0]            l2_rsp_tag,
  input  logic [511:0]          l2_rsp_data,

  // BTB port
  output logic [1:0]            btb_valid,
  output logic [63:0]           btb_entry0,
  output logic [63:0]           btb_entry1,
  input  logic                  btb_ready,
  input  logic                  btb_busy,

  // hint queue and configuration
  input  logic                  hq_head_valid,
  input  logic [41:0]           hq_head_key,
  output logic                  hq_pop,
  input  logic                  fetch_enable,
  output logic [4:0]            status_tags_held,
  output logic [5:0]            status_credits,
  output logic                  event_record_request,
  output logic                  event_site_request,
  output logic [1:0]            event_entries_taken,
  output logic                  event_yield,

  // record buffers
  output logic [511:0]          line_data,
  input  logic                  record_buffer_free,
  input  logic [1:0]            record_buffer_next,
  output logic                  record_reserve,
  output logic                  record_fill,
  output logic [1:0]            record_fill_buffer,
  input  logic                  site_valid,
  input  logic [41:0]           site_address,
  input  logic [15:0]           site_mask,
  input  logic [4:0]            site_count,
  output logic                  site_accept,

  // predecode and compaction
  output logic                  site_line_valid,
  output logic [41:0]           site_line_address,
  output logic [15:0]           site_line_mask,
  input  logic                  decoded_valid,
  input  logic [4:0]            kept_count,
  input  logic [2:0]            leaving_count,
  input  logic [2:0]            released_count,
  output logic                  line_take,

  // staging read
  input  logic                  staging_ready,
  output logic                  read_enable,
  output logic [7:0]            read_row,
  input  logic [1:0][1:0][63:0] read_entry,
  input  logic                  read_half,
  output logic                  insert_room
);

  logic       credit_pulse;
  logic       response_valid;
  logic [3:0] response_tag;

  // Register the L2 inputs at the pins
  // These flops have no reset. What they sample while the reset pin is low reaches only
  // state that the registered reset clears at the next edge, so it is ignored, and a
  // response or credit sampled at the edge that ends the reset is kept.
  always_ff @(posedge clk) begin
    credit_pulse   <= l2_req_credit;
    response_valid <= l2_rsp_valid;
    response_tag   <= l2_rsp_tag;
    line_data      <= l2_rsp_data;
  end

  bpe_fetch_track u_fetch_track (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_pin_n            (rst_pin_n),
    .scan_en              (scan_en),
    .credit_pulse         (credit_pulse),
    .response_valid       (response_valid),
    .response_tag         (response_tag),
    .hq_head_valid        (hq_head_valid),
    .hq_head_key          (hq_head_key),
    .hq_pop               (hq_pop),
    .fetch_enable         (fetch_enable),
    .record_buffer_free   (record_buffer_free),
    .record_buffer_next   (record_buffer_next),
    .record_reserve       (record_reserve),
    .record_fill          (record_fill),
    .record_fill_buffer   (record_fill_buffer),
    .site_valid           (site_valid),
    .site_address         (site_address),
    .site_mask            (site_mask),
    .site_count           (site_count),
    .site_accept          (site_accept),
    .site_line_valid      (site_line_valid),
    .site_line_address    (site_line_address),
    .site_line_mask       (site_line_mask),
    .decoded_valid        (decoded_valid),
    .kept_count           (kept_count),
    .leaving_count        (leaving_count),
    .released_count       (released_count),
    .line_take            (line_take),
    .l2_req_valid         (l2_req_valid),
    .l2_req_kind          (l2_req_kind),
    .l2_req_tag           (l2_req_tag),
    .l2_req_addr          (l2_req_addr),
    .status_tags_held     (status_tags_held),
    .status_credits       (status_credits),
    .event_record_request (event_record_request),
    .event_site_request   (event_site_request)
  );

  bpe_insert_arb u_insert_arb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_pin_n           (rst_pin_n),
    .scan_en             (scan_en),
    .staging_ready       (staging_ready),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .read_entry          (read_entry),
    .read_half           (read_half),
    .insert_room         (insert_room),
    .btb_valid           (btb_valid),
    .btb_entry0          (btb_entry0),
    .btb_entry1          (btb_entry1),
    .btb_ready           (btb_ready),
    .btb_busy            (btb_busy),
    .event_entries_taken (event_entries_taken),
    .event_yield         (event_yield)
  );

endmodule
