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
  input  logic [4:0]  kept_count,
  input  logic [2:0]  leaving_count,
  input  logic [2:0]  released_count,
  output logic        line_take,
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
  localparam logic [7:0] QUEUE_ENTRIES = 8'd64;

  logic [TAGS-1:0] held;
  logic [TAGS-1:0] site_kind;
  logic [TAGS-1:0] refetch;
  logic [TAGS-1:0] refetch_reserved;
  logic [1:0]      tag_buffer [TAGS];
  logic [41:0]     tag_address [TAGS];
  logic [15:0]     tag_mask [TAGS];
  logic [4:0]      tag_count [TAGS];
  logic [5:0]      credits;
  logic [6:0]      reserved;
  logic            prefer_record;
  logic            credit_ready;
  logic            tag_free;
  logic            tag_ready;
  logic [3:0]      free_tag;
  logic [3:0]      new_tag;
  logic            refetch_due;
  logic [3:0]      refetch_tag;
  logic            refetch_fits;
  logic            record_ready;
  logic            site_ready;
  logic            issue_refetch;
  logic            issue_new;
  logic            issue_record;
  logic            issue_site;
  logic            issue;
  logic            response_site;
  logic [3:0]      line_tag;
  logic            line_refetch;
  logic            line_fits;
  logic            line_drop;
  logic [7:0]      room_base;
  logic [7:0]      refetch_room;
  logic [7:0]      leaving_room [8];
  logic [7:0]      leaving_line_room [8];
  logic [7:0]      leaving_fits;
  logic [7:0]      leaving_refetch_fits;

  // Find the lowest free tag
  always_comb begin
    free_tag = 4'd0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!held[tag]) begin
        free_tag = 4'(tag);
      end
    end
  end

  // Find the lowest tag whose site line waits to be fetched again
  always_comb begin
    refetch_tag = 4'd0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (refetch[tag]) begin
        refetch_tag = 4'(tag);
      end
    end
  end

  // Compaction room after the next edge
  // The reservation counts the kept entries of every site line taken until
  // they leave the compaction queue, and the mask of every refetch in flight.
  // Entries written into staging at the next edge already count as free,
  // because a line taken now is packed at that edge and reaches the queue at
  // the edge after. While a refetch waits, the room that it needs is kept from
  // the lines in predecode, so that it is issued once the queue has drained
  // that far.
  assign room_base    = QUEUE_ENTRIES + 8'(released_count) - 8'(reserved);
  assign refetch_room = refetch_due ? 8'(tag_count[refetch_tag]) : 8'd0;

  // Check the room for every count of leaving entries
  // The leaving count settles late in the cycle, so it only selects among
  // checks made from registers, to shorten the path to the request enables.
  always_comb begin
    for (int leaving = 0; leaving < 8; leaving++) begin
      leaving_room[leaving]         = room_base + 8'(leaving);
      leaving_line_room[leaving]    = leaving_room[leaving] >= refetch_room ? leaving_room[leaving] - refetch_room : 8'd0;
      leaving_fits[leaving]         = 8'(kept_count) <= leaving_line_room[leaving];
      leaving_refetch_fits[leaving] = refetch_room <= leaving_room[leaving];
    end
  end

  // Take or drop the line in predecode by its kept branches
  // Every site line enters predecode, and its registered kept count is checked
  // here, one cycle after the response, to keep the check off the response path.
  // A refetch reserved its mask at issue, so it is always taken.
  always_ff @(posedge clk) begin
    line_tag     <= response_tag;
    line_refetch <= refetch_reserved[response_tag];
  end

  assign line_fits = leaving_fits[leaving_count];
  assign line_take = decoded_valid && (line_refetch || line_fits);
  assign line_drop = decoded_valid && !line_take;

  // Check what each kind of request needs
  // A credit pulse registered at the last edge is usable now, before the counter holds it.
  // A refetch reserves its mask's entries at issue, so that its response is always taken.
  // It completes a request already made, so it does not wait for FETCH_EN. No
  // new site request is made while a dropped line waits, so that the waiting
  // lines are refetched before any new line can be dropped.
  assign credit_ready = credits != 6'd0 || credit_pulse;
  assign tag_free     = held != '1;
  assign tag_ready    = tag_free || line_take;
  assign refetch_due  = refetch != '0;
  assign refetch_fits = leaving_refetch_fits[leaving_count];
  assign record_ready = hq_head_valid && record_buffer_free;
  assign site_ready   = site_valid && !refetch_due;

  // A refetch goes first; new requests alternate between the kinds when both are ready
  assign issue_refetch = credit_ready && refetch_due && refetch_fits;
  assign issue_new     = fetch_enable && credit_ready && tag_ready && (record_ready || site_ready) && !issue_refetch;
  assign issue_record  = issue_new && record_ready && (prefer_record || !site_ready);
  assign issue_site    = issue_new && !issue_record;
  assign issue         = issue_refetch || issue_new;

  // Reuse the tag of the line being taken when no other tag is free
  // A taken line then frees its tag at the same edge as a record response
  // would, so the tag round trip is unchanged. The choice of tag depends on
  // registers alone, and the decision reaches only the request enable.
  assign new_tag = tag_free ? free_tag : line_tag;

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
    l2_req_kind <= issue_refetch || issue_site;
    l2_req_tag  <= issue_refetch ? refetch_tag : new_tag;
    l2_req_addr <= issue_refetch ? tag_address[refetch_tag] : (issue_site ? site_address : hq_head_key);
  end

  assign event_record_request = l2_req_valid && !l2_req_kind;
  assign event_site_request   = l2_req_valid && l2_req_kind;

  // Remember the line of each site tag and the buffer of each record tag
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic        tag_clk;
    logic [1:0]  stored_buffer;
    logic [41:0] stored_address;
    logic [15:0] stored_mask;
    logic [4:0]  stored_count;

    bpe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (issue_new && new_tag == 4'(tag)),
      .test_enable (scan_en),
      .clk_gated   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored_buffer  <= record_buffer_next;
      stored_address <= site_address;
      stored_mask    <= site_mask;
      stored_count   <= site_count;
    end

    assign tag_buffer[tag]  = stored_buffer;
    assign tag_address[tag] = stored_address;
    assign tag_mask[tag]    = stored_mask;
    assign tag_count[tag]   = stored_count;
  end

  // Route each response by the kind of its tag
  // Every site line goes to predecode. A dropped one keeps its tag, address
  // and mask, and is fetched again.
  assign response_site      = site_kind[response_tag];
  assign site_line_valid    = response_valid && response_site;
  assign site_line_address  = tag_address[response_tag];
  assign site_line_mask     = tag_mask[response_tag];
  assign record_fill        = response_valid && !response_site;
  assign record_fill_buffer = tag_buffer[response_tag];

  // Hold a tag from its request to the record response or the line taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held             <= '0;
      site_kind        <= '0;
      refetch          <= '0;
      refetch_reserved <= '0;
      status_tags_held <= 5'd0;
    end else begin
      if (record_fill) begin
        held[response_tag] <= 1'b0;
      end
      if (line_take) begin
        held[line_tag]             <= 1'b0;
        refetch_reserved[line_tag] <= 1'b0;
      end
      if (line_drop) begin
        refetch[line_tag] <= 1'b1;
      end
      if (issue_refetch) begin
        refetch[refetch_tag]          <= 1'b0;
        refetch_reserved[refetch_tag] <= 1'b1;
      end
      if (issue_new) begin
        held[new_tag]      <= 1'b1;
        site_kind[new_tag] <= issue_site;
      end
      status_tags_held <= status_tags_held + 5'(issue_new) - 5'(record_fill) - 5'(line_take);
    end
  end

  // Count credits and the compaction queue reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits       <= 6'd0;
      reserved      <= 7'd0;
      prefer_record <= 1'b1;
    end else begin
      credits  <= credits + 6'(credit_pulse) - 6'(issue);
      reserved <= reserved
                + (line_take ? 7'(kept_count) : 7'd0)
                + (issue_refetch ? 7'(tag_count[refetch_tag]) : 7'd0)
                - (line_take && line_refetch ? 7'(tag_count[line_tag]) : 7'd0)
                - 7'(released_count);
      if (issue_new) begin
        prefer_record <= issue_site;
      end
    end
  end

  assign status_credits = credits;

endmodule
