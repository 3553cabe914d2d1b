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
@@ -74,6 +74,391 @@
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
+  // Print a case's verdict from the checks that failed since it began
+  function automatic void case_verdict(input string name, input int unsigned errors_before, input string detail);
+    $display("WALKCACHE CASE %s %s: %s", name, (errors == errors_before) ? "PASS" : "FAIL", detail);
+  endfunction
+
+  // A walk starts with CTRL.wc_off set, so it searches nothing, and the AXI slave holds its
+  // level-3 read. While the read is held, either the host repoints the level-4 entry to new
+  // tables and sends an invalidation of the 512 GB under it (by_flush = 0), or software writes
+  // WC_FLUSH (by_flush = 1); then the bit is cleared, and only then is the read returned, with
+  // the old tables' data. The walk was in flight at the invalidation or flush, so it inserts
+  // nothing although the bit is clear when its reads come back: its two requests, taken before,
+  // get the old translation, and a neighbouring page under the same level-2 entry, asked for
+  // after the completion, walks from the PASID-table entry down through the new tables.
+  task automatic wc_off_walk_held(input string name, input bit by_flush, input bit [19:0] pasid,
+                                  input bit [63:0] region);
+    localparam int K = 3;
+    bit [63:0] held;
+    bit [63:12] range;
+    int unsigned errors_before;
+    int unsigned version_old;
+    int unsigned completions;
+    int unsigned refused;
+    int waited;
+    result_t want;
+    string answer;
+
+    errors_before = errors;
+    map_pages(pasid, region, 4);
+    config_write(REG_WC_FLUSH, 64'h1);
+    config_write(REG_CTRL, 64'h3);
+
+    // The walk, held at its level-3 read
+    held = entry_key(pasid, region, 3);
+    mem_held_keys[held] = 1'b1;
+    send(K, region + random_offset(), pasid, KIND_READ);
+    send(K, region + random_offset(), pasid, KIND_READ);
+    for (waited = 0; waited < 400 && !mem_pending_keys.exists(held); waited++) begin
+      @(tick);
+    end
+    if (!mem_pending_keys.exists(held)) begin
+      fail($sformatf("%s: the level-3 read of the walk is not at the AXI slave after 400 cycles", name));
+    end
+    version_old = changes.size();
+
+    // New tables and their invalidation, or a flush
+    completions = stat_completions;
+    refused = refused_cycles[0];
+    if (by_flush) begin
+      config_write(REG_WC_FLUSH, 64'h1);
+    end else begin
+      write_entry(pasid, region, 4, {25'h0, alloc_table(), 12'h003});
+      map_pages(pasid, region, 4);
+      range = region[63:12];
+      range[38:12] = 27'h3FF_FFFF;
+      invalidate(range, 1'b1, pasid);
+      for (waited = 0; waited < 400 && inv_flights.size() == 0; waited++) begin
+        @(tick);
+      end
+      wait_cycles(40);
+    end
+
+    // Bit cleared while the read is held; the completion waits for the walk
+    config_write(REG_CTRL, 64'h1);
+    if (!by_flush && refused_cycles[0] == refused) begin
+      fail($sformatf("%s: the CTRL write was taken at once, so slice 0 may not have seen the invalidation first", name));
+    end
+    if (!by_flush && stat_completions != completions) begin
+      fail($sformatf("%s: invalidation completed while a walk started before it was held", name));
+    end
+    if (!mem_pending_keys.exists(held) || outstanding[K] != 2) begin
+      fail($sformatf("%s: %0d requests outstanding on channel %0d at the CTRL write, expected 2 on the held read",
+                     name, outstanding[K], K));
+    end
+    wait_cycles(20);
+    mem_held_keys.delete(held);
+    wait_channel(K);
+    wait_invalidations();
+    want = expected(K, pasid, last_va[K], KIND_READ, version_old);
+    if (last_result[K] != want) begin
+      fail($sformatf("%s: the held walk answered pa %h fault %0d, expected pa %h from the old tables",
+                     name, last_result[K].pa, last_result[K].fault, want.pa));
+      answer = "not from the old tables";
+    end else begin
+      answer = "from the old tables";
+    end
+
+    // The neighbouring page reads every level
+    probe_walk(K, region + 64'h1000 + random_offset(), pasid, KIND_READ, 5,
+               $sformatf("%s: neighbouring page after the held walk", name));
+    case_verdict(name, errors_before, $sformatf("held walk answered %s, neighbouring page walked with %0d AXI reads",
+                                               answer, mem_read_log.size()));
+  endtask
+
+  // Four-level tables for pages of one 2 MB region under a PASID table at another base than
+  // PT_BASE, logged in the reference as writes of their own words
+  function automatic void map_pages_at(input bit [51:0] base, input bit [19:0] pasid, input bit [63:0] region,
+                                       input int count);
+    bit [39:0] tables [4];
+    bit [64:0] leaf;
+    bit [63:0] va;
+
+    for (int i = 0; i < 4; i++) begin
+      tables[i] = alloc_table();
+    end
+    void'(host_write(word_key(base + {29'h0, pasid, 3'b000}), {25'h0, tables[0], 12'h003}, pasid, 1'b0, 5, region));
+    void'(host_write(word_key({tables[0], region[47:39], 3'b000}), {25'h0, tables[1], 12'h003}, pasid, 1'b0, 4, region));
+    void'(host_write(word_key({tables[1], region[38:30], 3'b000}), {25'h0, tables[2], 12'h003}, pasid, 1'b0, 3, region));
+    void'(host_write(word_key({tables[2], region[29:21], 3'b000}), {25'h0, tables[3], 12'h003}, pasid, 1'b0, 2, region));
+    for (int i = 0; i < count; i++) begin
+      va = region + 64'(i) * 64'h1000;
+      leaf = '0;
+      leaf[0] = 1'b1;
+      leaf[1] = 1'b1;
+      leaf[51:12] = random_ppn();
+      void'(host_write(word_key({tables[3], va[20:12], 3'b000}), leaf, pasid, 1'b0, 1, va));
+    end
+  endfunction
+
+  // PT_BASE and the walk cache. One PASID has tables under base A (the run's PASID table) and
+  // other tables under base B. In each round its PASID-table, level-4, 3 and 2 entries are
+  // cached from A, wc_off is set and PT_BASE = B written, and a walk must go through B. In round
+  // 0 the bit is then cleared with no flush: the walk cache still holds A's entries, so the next
+  // walk reads only A's level-1 word and answers A's translation (the reference accepts it
+  // because a PT_BASE change is not retired before a global invalidation; the case asks for it
+  // exactly). In round 1 software writes WC_FLUSH before it clears the bit, as the interface
+  // requires, and the next walks go through B from its PASID-table entry. Every probe takes a
+  // page of its own, so no slice answers from its own cache.
+  task automatic wc_off_pt_base();
+    localparam int K = 3;
+    localparam bit [51:0] OTHER_BASE = 52'h0_0000_0C00_0000;
+    bit [19:0] pasid;
+    bit [63:0] region;
+    bit [63:0] table_a_leaf [8];
+    bit [63:0] va;
+    int unsigned errors_before;
+    int unsigned version_a;
+    int reads_stale;
+    int reads_flushed;
+    result_t want;
+
+    errors_before = errors;
+    reads_stale = -1;
+    reads_flushed = -1;
+    pasid = 20'h2_0012;
+    region = canonical(48'h0800_0000_0000);
+    map_pages(pasid, region, 8);
+    for (int i = 0; i < 8; i++) begin
+      table_a_leaf[i] = entry_key(pasid, region + 64'(i) * 64'h1000, 1);
+    end
+    map_pages_at(OTHER_BASE, pasid, region, 8);
+
+    for (int round = 0; round < 2; round++) begin
+      config_write(REG_PT_BASE, {12'h0, TABLE_BASE});
+      config_write(REG_WC_FLUSH, 64'h1);
+      probe_walk(K, region + 64'(4 * round) * 64'h1000, pasid, KIND_READ, 5,
+                 $sformatf("wc_off_pt_base round %0d: walk through base A", round));
+      config_write(REG_CTRL, 64'h3);
+      version_a = changes.size();
+      config_write(REG_PT_BASE, {12'h0, OTHER_BASE});
+      probe_walk(K, region + 64'(4 * round + 1) * 64'h1000 + random_offset(), pasid, KIND_READ, 5,
+                 $sformatf("wc_off_pt_base round %0d: wc_off set, walk through base B", round));
+
+      if (round == 0) begin
+        // No flush: the walk starts from A's level-2 entry
+        config_write(REG_CTRL, 64'h1);
+        va = region + 64'h2000 + random_offset();
+        mem_read_log.delete();
+        mem_log_reads = 1'b1;
+        send(K, va, pasid, KIND_READ);
+        wait_channel(K);
+        mem_log_reads = 1'b0;
+        reads_stale = mem_read_log.size();
+        if (mem_read_log.size() != 1 || mem_read_log[0] != table_a_leaf[2]) begin
+          fail($sformatf("wc_off_pt_base: walk after wc_off cleared without WC_FLUSH made %0d AXI reads (first %h), expected 1 of A's level-1 word %h",
+                         mem_read_log.size(), mem_read_log.size() > 0 ? mem_read_log[0][51:0] : 52'h0,
+                         table_a_leaf[2][51:0]));
+        end
+        want = expected(K, pasid, va, KIND_READ, version_a);
+        if (last_result[K] != want) begin
+          fail($sformatf("wc_off_pt_base: walk after wc_off cleared without WC_FLUSH answered pa %h, expected A's pa %h",
+                         last_result[K].pa, want.pa));
+        end
+      end else begin
+        // WC_FLUSH, then the bit cleared: B from its PASID-table entry, then from B's entries
+        config_write(REG_WC_FLUSH, 64'h1);
+        config_write(REG_CTRL, 64'h1);
+        probe_walk(K, region + 64'h6000 + random_offset(), pasid, KIND_READ, 5,
+                   "wc_off_pt_base: walk after WC_FLUSH and wc_off cleared, through base B");
+        reads_flushed = mem_read_log.size();
+        probe_walk(K, region + 64'h7000 + random_offset(), pasid, KIND_WRITE, 1,
+                   "wc_off_pt_base: neighbouring page from B's level-2 entry");
+      end
+    end
+
+    config_write(REG_PT_BASE, {12'h0, TABLE_BASE});
+    config_write(REG_WC_FLUSH, 64'h1);
+    case_verdict("wc_off_pt_base", errors_before,
+                 $sformatf("walk after wc_off cleared without WC_FLUSH %0d AXI reads (1 from A's level-2 entry expected), after WC_FLUSH %0d (5 through B expected)",
+                           reads_stale, reads_flushed));
+  endtask
+
   // R5: W = 0 and XD = 1 above the leaf, neighbouring pages walked through the walk cache
   task automatic run_walkcache();
     localparam int K = 3;
@@ -164,6 +549,14 @@
     // after the first (the insert stage's own check)
     walk_cache_pairs();
 
+    // CTRL.wc_off, at rest and with walks in flight; walks held across an invalidation or a
+    // flush, and PT_BASE
+    walk_cache_off();
+    walk_cache_off_in_flight();
+    wc_off_walk_held("wc_off_inval_in_flight", 1'b0, 20'h2_0010, canonical(48'h0700_0000_0000));
+    wc_off_walk_held("wc_off_flush_in_flight", 1'b1, 20'h2_0011, canonical(48'h0780_0000_0000));
+    wc_off_pt_base();
+
     // The same walks from several channels at once
     for (int k = 0; k < CHANNELS; k++) begin
       for (int i = 0; i < 8; i++) begin
