--- a/rtl/bpe.sv
+++ b/rtl/bpe.sv
@@ -121,6 +121,7 @@
   logic [41:0] hq_head_key;
   logic        hq_pop;
   logic        fetch_enable;
+  logic        filter_off;
   logic [7:0]  status_hq_count;
   logic        status_sweep;
   logic [4:0]  status_tags_held;
@@ -167,6 +168,7 @@
     .hint_valid          (filter_hint_valid),
     .hint_key            (filter_hint_key),
     .cam_hit             (cam_decide_hit),
+    .filter_off          (filter_off),
     .decision_dup        (filter_decision_dup),
     .insert_valid        (filter_insert_valid),
     .insert_key          (filter_insert_key),
@@ -224,7 +226,8 @@
     .event_site_request   (event_site_request),
     .event_entries_taken  (event_entries_taken),
     .event_yield          (event_yield),
-    .fetch_enable         (fetch_enable)
+    .fetch_enable         (fetch_enable),
+    .filter_off           (filter_off)
   );
 
   // Fetch and insertion control
--- a/rtl/bpe_cfg.sv
+++ b/rtl/bpe_cfg.sv
@@ -50,7 +50,8 @@
   input  logic        event_yield,
 
   // control to the core
-  output logic        fetch_enable
+  output logic        fetch_enable,
+  output logic        filter_off
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4250_4501;
@@ -62,6 +63,7 @@
   logic        write_address_held_next;
   logic [9:0]  write_word;
   logic        write_bit;
+  logic        write_filter_off;
   logic        write_bit_enable;
   logic        write_data_held;
   logic        write_data_held_next;
@@ -82,6 +84,7 @@
   logic        read_error;
 
   logic        ctrl_fetch_enable;
+  logic        ctrl_filter_off;
   logic        clear_toggle;
   logic        clear_seen;
   logic        reset_recent;
@@ -114,8 +117,8 @@
   end
 
   // Hold the write data
-  // Bit 0 is the only writable bit of any register, so only it and its byte
-  // strobe are kept.
+  // Bits 1:0 are the only writable bits of any register, so only they and
+  // their byte strobe are kept.
   assign write_data_held_next = (write_data_held & ~write_done) | (axi_wvalid & axi_wready);
 
   always_ff @(posedge clk_cfg) begin
@@ -129,6 +132,7 @@
   always_ff @(posedge clk_cfg) begin
     if (axi_wvalid & axi_wready) begin
       write_bit <= axi_wdata[0];
+      write_filter_off <= axi_wdata[1];
       write_bit_enable <= axi_wstrb[0];
     end
   end
@@ -150,10 +154,12 @@
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       ctrl_fetch_enable <= 1'b1;
+      ctrl_filter_off <= 1'b0;
       clear_toggle <= 1'b0;
     end else if (write_go) begin
       if (write_ctrl & write_bit_enable) begin
         ctrl_fetch_enable <= write_bit;
+        ctrl_filter_off <= write_filter_off;
       end
       if (write_clear & write_bit_enable & write_bit) begin
         clear_toggle <= ~clear_toggle;
@@ -200,7 +206,7 @@
     read_error = 1'b0;
     case (read_word)
       10'h000: read_value = BLOCK_ID;
-      10'h001: read_value = {31'd0, ctrl_fetch_enable};
+      10'h001: read_value = {30'd0, ctrl_filter_off, ctrl_fetch_enable};
       10'h002: read_value = {18'd0, status_sweep, status_tags_held, status_hq_count};
       10'h003: read_value = {26'd0, status_credits};
       10'h004: read_value = 32'd0;
@@ -239,6 +245,7 @@
 
   // Follow CTRL in the core from its next edge
   assign fetch_enable = ctrl_fetch_enable;
+  assign filter_off = ctrl_filter_off;
 
   // Detect a counter clear in the core
   // The core copy always loads the live toggle. Detection stays off while
--- a/rtl/bpe_dup_filter.sv
+++ b/rtl/bpe_dup_filter.sv
@@ -12,6 +12,7 @@
 
   // hint being decided
   input  logic        cam_hit,
+  input  logic        filter_off,
   output logic        decision_dup,
 
   // new hint written at the next edge
@@ -121,7 +122,8 @@
   assign tag_hit = decide_meets_insert ? insert_hit : (decide_forward ? prior_hit : bank_hit);
 
   // Decide
-  assign duplicate = tag_hit | cam_hit;
+  // With the filter off every hint is new, and is written as any new hint.
+  assign duplicate = (tag_hit | cam_hit) & ~filter_off;
   assign decision_dup = decide_valid & duplicate;
   assign decision_new = decide_valid & ~duplicate;
 
