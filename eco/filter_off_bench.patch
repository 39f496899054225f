--- a/model/bpe_model.sv
+++ b/model/bpe_model.sv
@@ -175,6 +175,15 @@
     bit [41:0]   queue_keys[$];
     longint      queue_decided[$];
 
+    // CTRL.FILTER_OFF as the decisions see it
+    bit          filter_off;
+    longint      filter_off_edges[$];
+    bit          filter_off_values[$];
+    longint      filter_switch_edge;
+    int unsigned switch_hits [2][2];
+    int unsigned forced_new;
+    int          filter_off_latency_max;
+
     // L2 port
     int          credits_usable;
     int          credits_new;
@@ -256,6 +265,11 @@
       record_latency_deferred = 0;
       for (int i = 0; i < HistoryDepth; i++) history[i] = '{default: 0};
       reserve_most = 0;
+      filter_off = 0;
+      filter_switch_edge = -1;
+      switch_hits = '{default: '{default: 0}};
+      forced_new = 0;
+      filter_off_latency_max = -1;
       burst_armed = 0;
       burst_open = 0;
       burst_figure = -1;
@@ -373,6 +387,42 @@
       fetch_known_from = from;
     endfunction
 
+    // Follow CTRL.FILTER_OFF
+    // The bench calls filter_off_from when a CTRL write is complete or a cfg
+    // reset restores CTRL, with the first decision edge that obeys the value.
+    // A write dropped by a cfg reset at its own edge is withdrawn again.
+    function void filter_off_from(longint from, bit value);
+      int index = filter_off_edges.size();
+
+      while (index > 0 && filter_off_edges[index - 1] > from) index--;
+      filter_off_edges.insert(index, from);
+      filter_off_values.insert(index, value);
+    endfunction
+
+    function void filter_off_drop(longint from);
+      for (int i = filter_off_edges.size() - 1; i >= 0; i--) begin
+        if (filter_off_edges[i] == from) begin
+          filter_off_edges.delete(i);
+          filter_off_values.delete(i);
+        end
+      end
+    endfunction
+
+    // Apply the changes due at this decision edge
+    function void follow_filter_off();
+      while (filter_off_edges.size() > 0 && filter_off_edges[0] <= edge_no) begin
+        if (filter_off_values[0] != filter_off) filter_switch_edge = filter_off_edges[0];
+        filter_off = filter_off_values[0];
+        void'(filter_off_edges.pop_front());
+        void'(filter_off_values.pop_front());
+      end
+    endfunction
+
+    // Check whether the value changes for the decisions after this edge
+    function bit filter_off_switching();
+      return filter_off_edges.size() > 0 && filter_off_edges[0] == edge_no + 1 && filter_off_values[0] != filter_off;
+    endfunction
+
     // Next expected site descriptor
     function bit next_site(output bit [41:0] addr, output bit [15:0] mask);
       bit [63:0] desc;
@@ -588,6 +638,7 @@
       bit        dup;
       int        latency;
 
+      follow_filter_off();
       if (!issue_pending) return;
       issue_pending = 0;
       key = issued.key;
@@ -597,6 +648,16 @@
       for (int i = 0; i < CamEntries; i++)
         if (cam_valid[i] && cam_key[i] == key) dup = 1;
 
+      // Count duplicates decided on both sides of a FILTER_OFF change
+      // The first index is the value after the change. The second is 0 for a
+      // decision at the change's own edge W and 1 for one at edge W+1.
+      if (dup && filter_off_switching()) switch_hits[!filter_off][0]++;
+      if (dup && edge_no == filter_switch_edge) switch_hits[filter_off][1]++;
+
+      // Decide every hint new while FILTER_OFF is 1
+      if (filter_off && dup) forced_new++;
+      if (filter_off) dup = 0;
+
       reserved--;
       if (dup) begin
         expect_event = 2;
@@ -614,6 +675,7 @@
       decisions++;
       latency = int'(edge_no - issued.taken);
       if (latency > filter_latency_max) filter_latency_max = latency;
+      if (filter_off && latency > filter_off_latency_max) filter_off_latency_max = latency;
     endfunction
 
     function void issue();
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -635,12 +635,17 @@
 
   // Write channel
   bit fetch_reset_seen;
+  int cfg_low_edges;
 
-  initial fetch_reset_seen = 0;
+  initial begin
+    fetch_reset_seen = 0;
+    cfg_low_edges = 0;
+  end
 
   always @(posedge clk_cfg) begin
     bit aw_go;
     bit w_go;
+    bit write_held;
 
     // Follow FETCH_EN through a cfg reset
     // CTRL holds its reset value from the edges that sample the reset low, so
@@ -653,13 +658,32 @@
       model.fetch_known_on(core_edge + 2);
     end
 
+    // Follow FILTER_OFF through a cfg reset
+    // A CTRL write due at an edge that samples the reset low is dropped, and
+    // CTRL takes its reset value at the second such edge.
+    if (!rst_cfg_n) begin
+      cfg_low_edges++;
+      model.filter_off_drop(core_edge + 1);
+      if (cfg_low_edges == 2) model.filter_off_from(core_edge + 1, 1'b0);
+    end else begin
+      cfg_low_edges = 0;
+    end
+
     if (write_active) begin
       if (!rst_cfg_n) begin
         write_discarded[write_op.id] = 1;
         write_active = 0;
       end else begin
+        write_held = write_aw_done && write_w_done;
         if (axi_awvalid && axi_awready) write_aw_done = 1;
         if (axi_wvalid && axi_wready) write_w_done = 1;
+
+        // Apply FILTER_OFF to the decisions after the write's edge
+        // Both channels are held after this edge, so the write takes effect at
+        // the next clk_cfg edge W, two clk_core edges on.
+        if (!write_held && write_aw_done && write_w_done && write_op.addr[11:2] == RegCtrl[11:2] && write_op.strb[0])
+          model.filter_off_from(core_edge + 3, write_op.data[1]);
+
         if (axi_bvalid && !write_b_seen) begin
           write_b_seen = 1;
           write_wait = 0;
@@ -932,8 +956,7 @@
   endtask
 
   // Check one counter
-  task automatic check_counter(bit [11:0] addr, int hold = 0);
-    bit [31:0] data;
+  task automatic read_counter(bit [11:0] addr, output bit [31:0] data, input int hold = 0);
     bit [1:0]  resp;
     longint    at;
     longint    low;
@@ -947,6 +970,11 @@
       tb_fail($sformatf("counter %h reads %0d, bench counted %0d to %0d", addr, data, low, high));
   endtask
 
+  task automatic check_counter(bit [11:0] addr, int hold = 0);
+    bit [31:0] data;
+    read_counter(addr, data, hold);
+  endtask
+
   task automatic check_all_counters();
     for (bit [11:0] addr = RegHintNew; addr <= RegYield; addr += 4) check_counter(addr);
   endtask
@@ -1823,11 +1851,11 @@
     // Writes
     $display("[%0d] axi: writes, strobes, read-only and unmapped", core_edge);
     cfg_write(RegCtrl, 32'hFFFF_FFFE);
-    expect_read(RegCtrl, 0);
+    expect_read(RegCtrl, 2);
     cfg_write(RegCtrl, 32'h1, RespOkay, 4'b1110);
-    expect_read(RegCtrl, 0);
+    expect_read(RegCtrl, 2);
     cfg_write(RegCtrl, 32'hFFFF_FFFF, RespOkay, 4'b0001, 1, 3);
-    expect_read(RegCtrl, 1);
+    expect_read(RegCtrl, 3);
     cfg_write(RegCtrl | 12'h2, 32'h0, RespOkay, 4'hF, 2, 3);
     expect_read(RegCtrl, 0);
     cfg_write(RegCtrl, 32'h1, RespOkay, 4'hF, 0, 0, 5);
@@ -1882,6 +1910,151 @@
     check_status();
   endtask
 
+  task automatic run_filter_off();
+    bit [41:0] keys[$];
+    bit [41:0] a;
+    bit [41:0] b;
+    bit [41:0] c;
+    bit [7:0]  set;
+    bit [31:0] data;
+    bit [31:0] dup_first;
+    bit [31:0] dup_last;
+    bit [1:0]  resp;
+    longint    at;
+    int        read_id;
+    int unsigned forced;
+    int unsigned dups;
+    int unsigned hits;
+    int unsigned latencies;
+
+    set_profile(2, 1, 2, 0, 10, 10);
+    l2_latency_min = 4;
+    l2_latency_max = 12;
+    l2_shuffle = 1;
+    l2_gap = 0;
+    btb_mode = BtbFree;
+    dec_gap_percent = 0;
+    latencies = model.insert_latency_count;
+
+    // Send equal hints in one beat and back to back
+    // Every hint falls in one set, so the set ends with the last tag in both ways.
+    $display("[%0d] filter off: equal hints in one beat and back to back in one set", core_edge);
+    set = 8'h6B;
+    a = key_for(set, 32'h0F0F_0001, 0);
+    b = key_for(set, 32'h0F0F_0002, 0);
+    c = key_for(set, 32'h0F0F_0003, 0);
+    keys = '{a, b};
+    push_keys(keys);
+    drain();
+    cfg_write(RegCtrl, 3);
+    expect_read(RegCtrl, 3);
+    forced = model.forced_new;
+    beats.push_back(beat_of(2'b11, a, a));
+    beats.push_back(beat_of(2'b11, b, a));
+    beats.push_back(beat_of(2'b01, b, 0));
+    beats.push_back(beat_of(2'b10, 0, c));
+    beats.push_back(beat_of(2'b11, c, c));
+    drain();
+    if (model.forced_new - forced != 7)
+      tb_fail($sformatf("%0d hints forced new in the directed beats, expected 7", model.forced_new - forced));
+    check_counter(RegHintNew);
+    check_counter(RegHintDup);
+
+    // Clear the bit, move the CAM past the set's keys, then repeat them
+    // The set holds c in both ways, so c outlives one replacement and b does not.
+    $display("[%0d] filter off: bit cleared, 48 other keys, then the set's keys again", core_edge);
+    cfg_write(RegCtrl, 1);
+    expect_read(RegCtrl, 1);
+    keys.delete();
+    for (int i = 0; i < 48; i++) keys.push_back(key_for(8'(set + 1 + i), 32'h5000 + i, 0));
+    push_keys(keys);
+    drain();
+    dups = model.counts.hint_dup;
+    keys = '{c, b, c, a, c};
+    push_keys(keys);
+    drain();
+    $display("[%0d] filter off: %0d of 5 decided duplicate", core_edge, model.counts.hint_dup - dups);
+    check_counter(RegHintNew);
+    check_counter(RegHintDup);
+
+    // Switch both ways in a stream of mostly duplicates
+    $display("[%0d] filter off: switched both ways in a stream of mostly duplicates", core_edge);
+    set_profile(1, 1, 2, 0, 0, 0);
+    l2_latency_min = 2;
+    l2_latency_max = 6;
+    stream_new_percent = 10;
+    dec_stream = 1;
+    wait_core(200);
+    for (int i = 0; i < 10; i++) begin
+      cfg_write(RegCtrl, 3, RespOkay, 4'hF, i % 3, i % 4);
+      wait_core(6);
+      read_counter(RegHintDup, dup_first);
+      wait_core(10 + below(rng_test, 40));
+      read_counter(RegHintDup, dup_last);
+      if (dup_last != dup_first) tb_fail($sformatf("CNT_HINT_DUP moved from %0d to %0d with FILTER_OFF 1", dup_first, dup_last));
+      cfg_write(RegCtrl, 1, RespOkay, 4'hF, (i + 1) % 3, (i + 2) % 4);
+      wait_core(150 + below(rng_test, 100));
+      check_counter(RegHintNew);
+      check_counter(RegHintDup);
+      $display("[%0d] filter off: switch %0d, %0d hints held, %0d forced new so far", core_edge, i,
+               model.queue_keys.size(), model.forced_new);
+    end
+    $display("[%0d] filter off: duplicates decided at W and W+1, %0d %0d for writes that set the bit, %0d %0d for writes that clear it",
+             core_edge, model.switch_hits[1][0], model.switch_hits[1][1], model.switch_hits[0][0], model.switch_hits[0][1]);
+    if (model.switch_hits[1][0] == 0) tb_fail("no duplicate decided at the edge of a write that sets FILTER_OFF");
+    if (model.switch_hits[1][1] == 0) tb_fail("no duplicate decided at the edge after a write that sets FILTER_OFF");
+    if (model.switch_hits[0][0] == 0) tb_fail("no duplicate decided at the edge of a write that clears FILTER_OFF");
+    if (model.switch_hits[0][1] == 0) tb_fail("no duplicate decided at the edge after a write that clears FILTER_OFF");
+
+    // Reset cfg alone in the stream with the bit set
+    // The CTRL read is offered from the first cycle after the reset.
+    $display("[%0d] filter off: cfg reset alone in the stream, CTRL read in the first cycle after it", core_edge);
+    cfg_write(RegCtrl, 3);
+    expect_read(RegCtrl, 3);
+    wait_core(20);
+    hits = model.switch_hits[0][1];
+    forced = model.forced_new;
+    wait_cfg(1);
+    cfg_reset_hold = 1;
+    model.fetch_enable();
+    wait_cfg(3);
+    read_id = submit_read(RegCtrl);
+    cfg_reset_hold = 0;
+    wait_cfg(1);
+    dups = model.counts.hint_dup;
+    await_read(read_id, data, resp, at);
+    if (data !== 32'h1 || resp !== RespOkay)
+      tb_fail($sformatf("CTRL read in the first cycle after cfg reset gave %h %b, expected 00000001 00", data, resp));
+    wait_core(100);
+    $display("[%0d] filter off: %0d forced new before the reset took effect, %0d duplicates after it", core_edge,
+             model.forced_new - forced, model.counts.hint_dup - dups);
+    if (model.forced_new == forced) tb_fail("no hint forced new in the stream before the cfg reset");
+    if (model.switch_hits[0][1] == hits) tb_fail("no duplicate decided at the edge after the cfg reset restored CTRL");
+    if (model.counts.hint_dup == dups) tb_fail("no duplicate decided after the cfg reset");
+    dec_stream = 0;
+    drain();
+
+    // Check that repeated hints are dropped again
+    a = fresh_key();
+    dups = model.counts.hint_dup;
+    beats.push_back(beat_of(2'b11, a, a));
+    beats.push_back(beat_of(2'b01, a, 0));
+    drain();
+    if (model.counts.hint_dup - dups != 2)
+      tb_fail($sformatf("%0d of 2 repeated hints decided duplicate after the cfg reset", model.counts.hint_dup - dups));
+    check_all_counters();
+    check_status();
+
+    $display("[%0d] filter off: %0d hints forced new in all, most filter latency with the bit set %0d, %0d insertion latencies",
+             core_edge, model.forced_new, model.filter_off_latency_max, model.insert_latency_count - latencies);
+    if (model.filter_off_latency_max < 0 || model.filter_off_latency_max > 4)
+      tb_fail($sformatf("filter latency %0d with FILTER_OFF 1", model.filter_off_latency_max));
+    if (model.insert_latency_count == latencies) tb_fail("no insertion latency measured in the FILTER_OFF phases");
+    l2_shuffle = 0;
+    l2_latency_min = 10;
+    l2_latency_max = 10;
+  endtask
+
   task automatic run_random();
     $display("[%0d] random: every stimulus knob varied in phases", core_edge);
     bring_up();
@@ -1951,6 +2124,14 @@
       "reset_core":     run_reset_core();
       "reset_cfg":      run_reset_cfg();
       "axi_regs":       run_axi();
+      "axi_regs_filter_off": begin
+        run_axi();
+        run_filter_off();
+      end
+      "filter_off": begin
+        bring_up();
+        run_filter_off();
+      end
       "random":         run_random();
       "tag_reuse":      run_tag_reuse();
       default: begin
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=dense_lines",
       "+test=reset_core",
       "+test=reset_cfg",
-      "+test=axi_regs",
+      "+test=axi_regs_filter_off",
       "+test=random +seed=7",
       "+test=random +seed=23"
     ]
