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

  logic                             core_rst_n;
  logic                             cfg_rst_n;

  logic [511:0]                     line_data;
  logic                             record_buffer_free;
  logic [1:0]                       record_buffer_next;
  logic                             record_reserve;
  logic                             record_fill;
  logic [1:0]                       record_fill_buffer;
  logic                             site_valid;
  logic                             site_offer;
  logic [41:0]                      site_address;
  logic [15:0]                      site_mask;
  logic [4:0]                       site_count;
  logic                             site_accept;
  logic                             site_line_valid;
  logic [41:0]                      site_line_address;
  logic [15:0]                      site_line_mask;
  logic                             decoded_valid;
  logic [PREDECODE_SLOTS-1:0]       decoded_keep;
  logic [PREDECODE_SLOTS-1:0][63:0] decoded_entry;
  logic [4:0]                       kept_count;
  logic [2:0]                       leaving_count;
  logic [2:0]                       released_count;
  logic                             line_take;
  logic [1:0]                       stage_rows;
  logic [1:0][1:0][63:0]            stage_entry;
  logic                             stage_half;
  logic                             staging_ready;
  logic                             staging_empty;
  logic                             staging_free_one;
  logic                             staging_free_two;
  logic                             read_enable;
  logic [7:0]                       read_row;
  logic [1:0][1:0][63:0]            read_entry;
  logic                             read_half;
  logic                             insert_room;

  // Register the resets at the pins
  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_rst_n <= rst_cfg_n;
  end

  // Nets between intake, filter, CAM and hint queue
  logic        filter_hint_valid;
  logic [41:0] filter_hint_key;
  logic        cam_decide_hit;
  logic        filter_decision_dup;
  logic        filter_insert_valid;
  logic [41:0] filter_insert_key;
  logic        filter_sweep_complete_next;

  // Nets to the back end
  logic        hq_head_valid;
  logic [41:0] hq_head_key;
  logic        hq_pop;
  logic        fetch_enable;
  logic        filter_off;
  logic [7:0]  status_hq_count;
  logic        status_sweep;
  logic [4:0]  status_tags_held;
  logic [5:0]  status_credits;
  logic        event_record_request;
  logic        event_site_request;
  logic [1:0]  event_entries_taken;
  logic        event_yield;

  // Decode intake
  bpe_hint_intake u_hint_intake (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .dec_hint_valid      (dec_hint_valid),
    .dec_hint0           (dec_hint0),
    .dec_hint1           (dec_hint1),
    .dec_hint_ready      (dec_hint_ready),
    .hint_valid          (filter_hint_valid),
    .hint_key            (filter_hint_key),
    .decision_dup        (filter_decision_dup),
    .hq_pop              (hq_pop),
    .sweep_complete_next (filter_sweep_complete_next)
  );

  // Recent-hint CAM
  bpe_hint_cam u_hint_cam (
    .clk          (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .search_key   (filter_hint_key),
    .decide_hit   (cam_decide_hit),
    .insert_valid (filter_insert_valid),
    .insert_key   (filter_insert_key)
  );

  // Duplicate filter
  bpe_dup_filter u_dup_filter (
    .clk                 (clk_core),
    .core_rst_n          (core_rst_n),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .hint_valid          (filter_hint_valid),
    .hint_key            (filter_hint_key),
    .cam_hit             (cam_decide_hit),
    .filter_off          (filter_off),
    .decision_dup        (filter_decision_dup),
    .insert_valid        (filter_insert_valid),
    .insert_key          (filter_insert_key),
    .evt_hint_new        (evt_hint_new),
    .evt_hint_dup        (evt_hint_dup),
    .sweep_active        (status_sweep),
    .sweep_complete_next (filter_sweep_complete_next)
  );

  // Hint queue
  bpe_hint_queue u_queue (
    .clk             (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (filter_insert_valid),
    .push_key        (filter_insert_key),
    .hq_head_valid   (hq_head_valid),
    .hq_head_key     (hq_head_key),
    .hq_pop          (hq_pop),
    .status_hq_count (status_hq_count)
  );

  // Configuration
  bpe_cfg u_cfg (
    .clk_cfg              (clk_cfg),
    .cfg_rst_n            (cfg_rst_n),
    .rst_cfg_n            (rst_cfg_n),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .status_hq_count      (status_hq_count),
    .status_tags_held     (status_tags_held),
    .status_sweep         (status_sweep),
    .status_credits       (status_credits),
    .evt_hint_new         (evt_hint_new),
    .evt_hint_dup         (evt_hint_dup),
    .event_record_request (event_record_request),
    .event_site_request   (event_site_request),
    .event_entries_taken  (event_entries_taken),
    .event_yield          (event_yield),
    .fetch_enable         (fetch_enable),
    .filter_off           (filter_off)
  );

  // Fetch and insertion control
  bpe_ctrl u_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .rst_pin_n            (rst_core_n),
    .scan_en              (scan_en),
    .l2_req_valid         (l2_req_valid),
    .l2_req_kind          (l2_req_kind),
    .l2_req_tag           (l2_req_tag),
    .l2_req_addr          (l2_req_addr),
    .l2_req_credit        (l2_req_credit),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_tag           (l2_rsp_tag),
    .l2_rsp_data          (l2_rsp_data),
    .btb_valid            (btb_valid),
    .btb_entry0           (btb_entry0),
    .btb_entry1           (btb_entry1),
    .btb_ready            (btb_ready),
    .btb_busy             (btb_busy),
    .hq_head_valid        (hq_head_valid),
    .hq_head_key          (hq_head_key),
    .hq_pop               (hq_pop),
    .fetch_enable         (fetch_enable),
    .status_tags_held     (status_tags_held),
    .status_credits       (status_credits),
    .event_record_request (event_record_request),
    .event_site_request   (event_site_request),
    .event_entries_taken  (event_entries_taken),
    .event_yield          (event_yield),
    .line_data            (line_data),
    .record_buffer_free   (record_buffer_free),
    .record_buffer_next   (record_buffer_next),
    .record_reserve       (record_reserve),
    .record_fill          (record_fill),
    .record_fill_buffer   (record_fill_buffer),
    .site_valid           (site_offer),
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
    .staging_ready        (staging_ready),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .read_entry           (read_entry),
    .read_half            (read_half),
    .insert_room          (insert_room)
  );

  // Record buffers
  bpe_record_unpack u_record_unpack (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .record_reserve     (record_reserve),
    .record_buffer_free (record_buffer_free),
    .record_buffer_next (record_buffer_next),
    .record_fill        (record_fill),
    .record_fill_buffer (record_fill_buffer),
    .line_data          (line_data),
    .site_valid         (site_valid),
    .site_address       (site_address),
    .site_mask          (site_mask),
    .site_count         (site_count),
    .site_accept        (site_accept)
  );

  // Predecode
  // Only the 16-slot predecoder is built, so any other width stops
  // elaboration.
  if (PREDECODE_SLOTS == 16) begin : g_line_predecode
    assign site_offer = site_valid;

    bpe_predecode #(
      .SLOTS (16)
    ) u_predecode (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .block_valid   (site_line_valid),
      .block_data    (line_data),
      .block_address (site_line_address),
      .block_mask    (site_line_mask),
      .decoded_valid (decoded_valid),
      .decoded_keep  (decoded_keep),
      .decoded_entry (decoded_entry),
      .kept_count    (kept_count)
    );
  end else begin : g_slots_unsupported
    bpe_needs_16_predecode_slots u_unsupported ();
  end

  // Compaction
  bpe_compact #(
    .SLOTS (PREDECODE_SLOTS)
  ) u_compact (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .decoded_valid    (decoded_valid),
    .decoded_keep     (decoded_keep),
    .decoded_entry    (decoded_entry),
    .line_take        (line_take),
    .staging_empty    (staging_empty),
    .staging_free_one (staging_free_one),
    .staging_free_two (staging_free_two),
    .insert_room      (insert_room),
    .stage_rows       (stage_rows),
    .stage_entry      (stage_entry),
    .stage_half       (stage_half),
    .leaving_count    (leaving_count),
    .released_count   (released_count)
  );

  // Staging
  bpe_staging u_staging (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .write_rows       (stage_rows),
    .write_entry      (stage_entry),
    .write_half       (stage_half),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_entry       (read_entry),
    .read_half        (read_half),
    .staging_ready    (staging_ready),
    .staging_empty    (staging_empty),
    .staging_free_one (staging_free_one),
    .staging_free_two (staging_free_two)
  );

  assign scan_out = '0;

endmodule
