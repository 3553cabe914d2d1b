--- a/tb/atc_tb_memory.sv
+++ b/tb/atc_tb_memory.sv
@@ -148,6 +148,9 @@
         if (mem_watch_key != 0 && word_key(araddr) == mem_watch_key) begin
           mem_watch_reads++;
         end
+        if (mem_log_reads) begin
+          mem_read_log.push_back(word_key(araddr));
+        end
         ar_waiting = 1'b0;
       end else if (arvalid === 1'b1) begin
         if (ar_waiting && ar_previous != {arid, araddr, arlen, arsize, arburst}) begin
--- a/tb/atc_tb_pkg.sv
+++ b/tb/atc_tb_pkg.sv
@@ -172,6 +172,10 @@
   bit mem_pending_keys [bit [63:0]];
   // Words whose beats the AXI slave holds while they are listed
   bit mem_held_keys [bit [63:0]];
+  // Words of the AXI reads in the order of their address handshakes, logged while
+  // mem_log_reads is set, for directed cases
+  bit mem_log_reads;
+  bit [63:0] mem_read_log [$];
 
   // Statistics
   int unsigned stat_responses;
@@ -222,6 +226,8 @@
     mem_watch_last = 1'b0;
     mem_beats_allowed = -1;
     mem_held_keys.delete();
+    mem_log_reads = 1'b0;
+    mem_read_log.delete();
     stat_responses = 0;
     stat_hits = 0;
     stat_faults = 0;
--- a/tb/atc_tb_reference.sv
+++ b/tb/atc_tb_reference.sv
@@ -59,7 +59,15 @@
 
     // Current register values
     static function automatic bit ctrl_enable();
-      return read_current(KEY_CTRL) != 0;
+      bit [64:0] value;
+      value = read_current(KEY_CTRL);
+      return value[0];
+    endfunction
+
+    static function automatic bit [1:0] ctrl_bits();
+      bit [64:0] value;
+      value = read_current(KEY_CTRL);
+      return value[1:0];
     endfunction
 
     static function automatic bit [51:0] pt_base();
@@ -226,7 +234,8 @@
       bit execute_disable;
       bit [1:0] size;
       result_t result;
-      if (read_word(KEY_CTRL, version) == 0) begin
+      entry = read_word(KEY_CTRL, version);
+      if (!entry[0]) begin
         return fault_result(CAUSE_CONTEXT);
       end
       entry = read_word(KEY_PT_BASE, version);
@@ -303,9 +312,9 @@
       case (index)
         REG_CTRL: begin
           if (write) begin
-            change_index = host_write(KEY_CTRL, {64'h0, data[0]}, '0, 1'b1, 5, '0);
+            change_index = host_write(KEY_CTRL, {63'h0, data[1:0]}, '0, 1'b1, 5, '0);
           end
-          result.pa = {51'h0, ctrl_enable()};
+          result.pa = {50'h0, ctrl_bits()};
         end
         REG_PT_BASE: begin
           if (write) begin
@@ -349,6 +358,10 @@
     return reference_model::ctrl_enable();
   endfunction
 
+  function automatic bit [1:0] ctrl_bits();
+    return reference_model::ctrl_bits();
+  endfunction
+
   function automatic bit [51:0] pt_base();
     return reference_model::pt_base();
   endfunction
--- a/tb/atc_tb_tests_control.sv
+++ b/tb/atc_tb_tests_control.sv
@@ -153,6 +153,10 @@
     mem_latency_min = 30;
     mem_latency_max = 50;
     for (int round = 0; round < 3; round++) begin
+      // Round 1 runs with CTRL.wc_off set, which the reset must clear
+      if (round == 1) begin
+        config_write(REG_CTRL, 64'h3);
+      end
       random_traffic(40, 24);
       invalidate(channel_base(0) >> 12, 1'b1, channel_pasid(0));
       wait_cycles(60 + 17 * round);
--- a/tb/atc_tb_tests_tables.sv
+++ b/tb/atc_tb_tests_tables.sv
@@ -74,6 +74,190 @@
     end
   endtask
 
+  // One request on a channel, waited for, that must see every change made before it. Its AXI
+  // reads must be the words of its walk from first_level down to the leaf, in order. Level 5
+  // is the PASID-table entry, and 0 expects no read at all.
+  task automatic probe_walk(input int k, input bit [63:0] va, input bit [19:0] pasid, input bit [1:0] kind,
+                            input int first_level, input string what);
+    bit [63:0] want [$];
+    bit [63:0] key;
+    bit same;
+    string seen;
+    string expected_list;
+
+    for (int level = first_level; level >= 1; level--) begin
+      key = entry_key(pasid, va, level);
+      if (key == 0) begin
+        break;
+      end
+      want.push_back(key);
+    end
+    mem_read_log.delete();
+    mem_log_reads = 1'b1;
+    send(k, va, pasid, kind, 1'b0, 1'b1);
+    wait_channel(k);
+    mem_log_reads = 1'b0;
+
+    same = mem_read_log.size() == want.size();
+    seen = "";
+    expected_list = "";
+    for (int i = 0; i < mem_read_log.size(); i++) begin
+      seen = {seen, $sformatf(" %h", mem_read_log[i][51:0])};
+      if (i < want.size() && mem_read_log[i] != want[i]) begin
+        same = 1'b0;
+      end
+    end
+    for (int i = 0; i < want.size(); i++) begin
+      expected_list = {expected_list, $sformatf(" %h", want[i][51:0])};
+    end
+    if (!same) begin
+      fail($sformatf("%s: %0d AXI reads (%s ), expected %0d (%s )", what, mem_read_log.size(), seen,
+                     want.size(), expected_list));
+    end
+  endtask
+
+  // A register read must return the given value
+  task automatic expect_register(input bit [7:0] index, input bit [51:0] want, input string what);
+    bit [51:0] value;
+    config_read(index, value);
+    if (value != want) begin
+      fail($sformatf("%s: read %0h, expected %0h", what, value, want));
+    end
+  endtask
+
+  // CTRL.wc_off. Entries of two PASIDs are cached with the bit clear. With the bit set every
+  // walk reads the PASID-table entry and each level down to its leaf, CNT_WC_HITS holds and
+  // nothing is inserted, while an invalidation of the second PASID still drops its entries.
+  // With the bit clear again the first PASID's entries are found, the second PASID walks in
+  // full, and a region walked only with the bit set needs four reads. At most fifteen entries
+  // are held, so nothing is replaced and every read count is exact.
+  task automatic walk_cache_off();
+    localparam int K = 3;
+    bit [19:0] pasid;
+    bit [19:0] dropped;
+    bit [63:0] region;
+    bit [63:0] other;
+    bit [51:0] hits;
+
+    pasid = 20'h2_000C;
+    dropped = 20'h2_000D;
+    region = canonical(48'h0500_0000_0000);
+    other = region + 64'h0080_0000_0000;
+    map_pages(pasid, region, 6);
+    map_page(pasid, region + 64'h0040_0000, random_ppn(), 2'd1, 1'b1, 1'b1);
+    map_page(pasid, region + 64'h0060_0000, random_ppn(), 2'd1, 1'b0, 1'b1);
+    map_page(pasid, region + 64'h4000_0000, random_ppn(), 2'd2, 1'b1, 1'b0);
+    map_page(pasid, region + 64'h8000_0000, random_ppn(), 2'd2, 1'b1, 1'b1);
+    map_pages(pasid, other, 4);
+    map_pages(dropped, region, 3);
+    set_upper(pasid, region, 2, 1'b1, 1'b1);
+
+    // Bit clear: the PASID-table, level-4, 3 and 2 entries of both PASIDs are cached
+    config_write(REG_WC_FLUSH, 64'h1);
+    probe_walk(K, region, pasid, KIND_READ, 5, "wc_off: first walk after WC_FLUSH");
+    probe_walk(K, region, dropped, KIND_READ, 5, "wc_off: first walk of the second PASID");
+
+    // Bit set: every walk from the PASID-table entry down, also under cached entries
+    config_write(REG_CTRL, 64'h3);
+    expect_register(REG_CTRL, 52'h3, "wc_off: CTRL after a write of 3");
+    config_read(REG_CNT_WC_HITS, hits);
+    probe_walk(K, region + 64'h1000 + random_offset(), pasid, KIND_WRITE, 5,
+               "wc_off set: 4 KB page under a cached level-2 entry");
+    probe_walk(K, region + 64'h1000 + random_offset(), pasid, KIND_READ, 0,
+               "wc_off set: the same page again, held by the slice");
+    probe_walk(K, region + 64'h2000, pasid, KIND_EXEC, 5,
+               "wc_off set: 4 KB page under a cached level-2 entry with XD = 1");
+    probe_walk(K, region + 64'h0040_0000 + random_offset(), pasid, KIND_WRITE, 5,
+               "wc_off set: 2 MB page under a cached level-3 entry");
+    probe_walk(K, region + 64'h4012_3000, pasid, KIND_EXEC, 5,
+               "wc_off set: 1 GB page under a cached level-4 entry");
+    probe_walk(K, other + random_offset(), pasid, KIND_READ, 5,
+               "wc_off set: page of a region with no entry but the PASID-table entry cached");
+    probe_walk(K, other + 64'h1000, pasid, KIND_WRITE, 5,
+               "wc_off set: neighbour of a page walked with the bit set");
+    probe_walk(K, region + 64'h1000, dropped, KIND_READ, 5,
+               "wc_off set: second PASID");
+    invalidate(region[63:12], 1'b0, dropped);
+    wait_invalidations();
+    expect_register(REG_CNT_WC_HITS, hits, "wc_off set: CNT_WC_HITS after seven walks");
+
+    // Bit set with enable clear: a walk ends in a context fault without a read
+    config_write(REG_CTRL, 64'h2);
+    expect_register(REG_CTRL, 52'h2, "wc_off: CTRL after a write of 2");
+    probe_walk(K, other + 64'h3000, pasid, KIND_READ, 0, "wc_off set, enable clear: walk");
+
+    // Bit clear: the entries cached before it was set serve again, none was inserted
+    config_write(REG_CTRL, 64'h1);
+    expect_register(REG_CTRL, 52'h1, "wc_off: CTRL after a write of 1");
+    probe_walk(K, region + 64'h3000, pasid, KIND_READ, 1,
+               "wc_off clear: 4 KB page under the level-2 entry cached before the bit was set");
+    probe_walk(K, region + 64'h4000, pasid, KIND_EXEC, 1,
+               "wc_off clear: XD = 1 from the cached level-2 entry");
+    probe_walk(K, region + 64'h0060_0000 + random_offset(), pasid, KIND_WRITE, 2,
+               "wc_off clear: 2 MB page under the level-3 entry cached before the bit was set");
+    probe_walk(K, region + 64'h8000_0000 + random_offset(), pasid, KIND_READ, 3,
+               "wc_off clear: 1 GB page under the level-4 entry cached before the bit was set");
+    probe_walk(K, other + 64'h2000, pasid, KIND_READ, 4,
+               "wc_off clear: region walked only with the bit set, so only the PASID-table entry is cached");
+    probe_walk(K, region + 64'h2000, dropped, KIND_READ, 5,
+               "wc_off clear: second PASID, invalidated with the bit set");
+    expect_register(REG_CNT_WC_HITS, hits + 52'd5, "wc_off clear: CNT_WC_HITS after five walks from an entry");
+
+    // WC_FLUSH with the bit set still empties the walk cache
+    config_write(REG_CTRL, 64'h3);
+    config_write(REG_WC_FLUSH, 64'h1);
+    config_write(REG_CTRL, 64'h1);
+    probe_walk(K, region + 64'h5000, pasid, KIND_READ, 5, "wc_off: walk after WC_FLUSH with the bit set");
+  endtask
+
+  // CTRL.wc_off written while walks are in flight on channels 1 to 7, with slow memory. Whether
+  // those walks insert their entries is free, so only the translations are checked; walks that
+  // start after the write's response with the bit set still read every level.
+  task automatic walk_cache_off_in_flight();
+    bit [19:0] pasid;
+    bit [63:0] region;
+    bit [63:0] page;
+
+    pasid = 20'h2_000E;
+    region = canonical(48'h0600_0000_0000);
+    for (int k = 1; k < CHANNELS; k++) begin
+      map_pages(pasid, region + 64'(k) * 64'h0020_0000, 6);
+    end
+    map_pages(pasid, region + 64'h4000_0000, 2);
+    mem_latency_min = 20;
+    mem_latency_max = 40;
+
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 1; k < CHANNELS; k++) begin
+        page = region + 64'(k) * 64'h0020_0000 + 64'(3 * round) * 64'h1000;
+        send(k, page + random_offset(), pasid, random_kind());
+        send(k, page + 64'h1000 + random_offset(), pasid, random_kind());
+      end
+      wait_cycles(30 + 40 * round);
+      config_write(REG_CTRL, round == 0 ? 64'h3 : 64'h1);
+      if (mem_pending_reads == 0) begin
+        fail($sformatf("wc_off in flight: no AXI read outstanding at the response of write %0d", round));
+      end
+      for (int k = 1; k < CHANNELS; k++) begin
+        send(k, region + 64'(k) * 64'h0020_0000 + 64'(3 * round + 2) * 64'h1000 + random_offset(), pasid,
+             random_kind());
+      end
+      wait_idle();
+      if (round == 0) begin
+        mem_latency_min = 4;
+        mem_latency_max = 12;
+        probe_walk(3, region + 64'h4000_0000, pasid, KIND_READ, 5,
+                   "wc_off set while walks were in flight: a later walk");
+        mem_latency_min = 20;
+        mem_latency_max = 40;
+      end
+    end
+    mem_latency_min = 4;
+    mem_latency_max = 12;
+    send(3, region + 64'h4000_1000, pasid, KIND_READ, 1'b0, 1'b1);
+    wait_channel(3);
+  endtask
+
   // R5: W = 0 and XD = 1 above the leaf, neighbouring pages walked through the walk cache
   task automatic run_walkcache();
     localparam int K = 3;
@@ -164,6 +348,10 @@
     // after the first (the insert stage's own check)
     walk_cache_pairs();
 
+    // CTRL.wc_off, at rest and with walks in flight
+    walk_cache_off();
+    walk_cache_off_in_flight();
+
     // The same walks from several channels at once
     for (int k = 0; k < CHANNELS; k++) begin
       for (int i = 0; i < 8; i++) begin
