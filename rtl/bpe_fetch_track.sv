// Fetch tracker

module bpe_fetch_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic        credit_pulse,
  input  logic        response_valid,
  input  logic [3:0]  response_tag,
  input  logic        hq_head_valid,
  input  logic [41:0] hq_head_key,
  output logic        hq_pop,
  input  logic        fetch_enable,
  input  logic        record_buffer_free,
  input  logic [1:0]  record_buffer_next,
  output logic        record_reserve,
  output logic        record_fill,
  output logic [1:0]  record_fill_buffer,
  input  logic        site_valid,
  input  logic [41:0] site_address,
  input  logic [15:0] site_mask,
  input  logic [4:0]  site_count,
  output logic        site_accept,
  output logic        site_line_valid,
  output logic [41:0] site_line_address,
  output logic [15:0] site_line_mask,
  input  logic        decoded_valid,
  input  logic [4:0]  unkept_count,
  input  logic [2:0]  released_count,
  output logic        l2_req_valid,
  output logic        l2_req_kind,
  output logic [3:0]  l2_req_tag,
  output logic [41:0] l2_req_addr,
  output logic [4:0]  status_tags_held,
  output logic [5:0]  status_credits,
  output logic        event_record_request,
  output logic        event_site_request
);

  localparam int TAGS = 16;
  localparam logic [6:0] QUEUE_ENTRIES = 7'd64;

  logic [TAGS-1:0] held;
  logic [TAGS-1:0] site_kind;
  logic [1:0]      tag_buffer [TAGS];
  logic [41:0]     tag_address [TAGS];
  logic [15:0]     tag_mask [TAGS];
  logic [5:0]      credits;
  logic [6:0]      reserved;
  logic            prefer_record;
  logic            credit_ready;
  logic            tag_ready;
  logic [3:0]      free_tag;
  logic            record_ready;
  logic            site_ready;
  logic            issue_record;
  logic            issue_site;
  logic            issue;
  logic            response_site;
  logic [4:0]      returned;

  // Find the lowest free tag
  always_comb begin
    free_tag = 4'd0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!held[tag]) begin
        free_tag = 4'(tag);
      end
    end
  end

  // Check what each kind of request needs
  // A credit pulse registered at the last edge is usable now, before the counter holds it.
  assign credit_ready = credits != 6'd0 || credit_pulse;
  assign tag_ready    = held != '1;
  assign record_ready = hq_head_valid && record_buffer_free;
  assign site_ready   = site_valid && 7'(site_count) + reserved <= QUEUE_ENTRIES;

  // Alternate between the kinds when both are ready
  assign issue        = fetch_enable && credit_ready && tag_ready && (record_ready || site_ready);
  assign issue_record = issue && record_ready && (prefer_record || !site_ready);
  assign issue_site   = issue && !issue_record;

  assign hq_pop         = issue_record;
  assign record_reserve = issue_record;
  assign site_accept    = issue_site;

  // Register the request at the port
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l2_req_kind <= issue_site;
    l2_req_tag  <= free_tag;
    l2_req_addr <= issue_site ? site_address : hq_head_key;
  end

  assign event_record_request = l2_req_valid && !l2_req_kind;
  assign event_site_request   = l2_req_valid && l2_req_kind;

  // Remember the line of each site tag and the buffer of each record tag
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic        tag_clk;
    logic [1:0]  stored_buffer;
    logic [41:0] stored_address;
    logic [15:0] stored_mask;

    bpe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (issue && free_tag == 4'(tag)),
      .test_enable (scan_en),
      .clk_gated   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored_buffer  <= record_buffer_next;
      stored_address <= site_address;
      stored_mask    <= site_mask;
    end

    assign tag_buffer[tag]  = stored_buffer;
    assign tag_address[tag] = stored_address;
    assign tag_mask[tag]    = stored_mask;
  end

  // Route each response by the kind of its tag
  assign response_site      = site_kind[response_tag];
  assign site_line_valid    = response_valid && response_site;
  assign site_line_address  = tag_address[response_tag];
  assign site_line_mask     = tag_mask[response_tag];
  assign record_fill        = response_valid && !response_site;
  assign record_fill_buffer = tag_buffer[response_tag];

  // Hold a tag from its request to its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held             <= '0;
      site_kind        <= '0;
      status_tags_held <= 5'd0;
    end else begin
      if (response_valid) begin
        held[response_tag] <= 1'b0;
      end
      if (issue) begin
        held[free_tag]      <= 1'b1;
        site_kind[free_tag] <= issue_site;
      end
      status_tags_held <= status_tags_held + 5'(issue) - 5'(response_valid);
    end
  end

  // Count credits and the compaction queue reservation
  assign returned = (decoded_valid ? unkept_count : 5'd0) + 5'(released_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits       <= 6'd0;
      reserved      <= 7'd0;
      prefer_record <= 1'b1;
    end else begin
      credits  <= credits + 6'(credit_pulse) - 6'(issue);
      reserved <= reserved + (issue_site ? 7'(site_count) : 7'd0) - 7'(returned);
      if (issue) begin
        prefer_record <= issue_site;
      end
    end
  end

  assign status_credits = credits;

endmodule
