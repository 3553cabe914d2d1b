--- a/rtl/atc_cfg_regs.sv
+++ b/rtl/atc_cfg_regs.sv
@@ -24,6 +24,7 @@
   input  logic        invalidation_completed,
 
   output logic        translation_enable,
+  output logic        walk_cache_off,
   output logic [51:12] table_base,
   output logic [3:0]  axi_cache,
   output logic [2:0]  axi_prot,
@@ -84,12 +85,14 @@
   always_ff @(posedge settings_clk) begin
     if (!rst_n) begin
       translation_enable <= 1'b0;
+      walk_cache_off <= 1'b0;
       table_base <= '0;
       axi_cache <= '0;
       axi_prot <= '0;
     end else begin
       if (write_allowed && (access_index == REG_CTRL)) begin
         translation_enable <= access_wdata[0];
+        walk_cache_off <= access_wdata[1];
       end
       if (write_allowed && (access_index == REG_PT_BASE)) begin
         table_base <= access_wdata[51:12];
@@ -154,6 +157,7 @@
     case (access_index)
       REG_CTRL: begin
         value_after[0] = access_write ? access_wdata[0] : translation_enable;
+        value_after[1] = access_write ? access_wdata[1] : walk_cache_off;
       end
       REG_PT_BASE: begin
         value_after[51:12] = access_write ? access_wdata[51:12] : table_base;
--- a/rtl/atc_top.sv
+++ b/rtl/atc_top.sv
@@ -244,6 +244,7 @@
 
   // Configuration and events
   logic         translation_enable;
+  logic         walk_cache_off;
   logic [51:12] table_base;
   logic [3:0]   axi_cache;
   logic [2:0]   axi_prot;
@@ -796,6 +797,7 @@
     .data               (data),
     .data_resp          (data_resp),
     .translation_enable (translation_enable),
+    .walk_cache_off     (walk_cache_off),
     .table_base         (table_base),
     .drop_valid         (inv_valid),
     .drop_pasid         (inv_pasid),
@@ -964,6 +966,7 @@
     .walk_cache_hit         (walk_cache_hit),
     .invalidation_completed (completion_valid && completion_ready),
     .translation_enable     (translation_enable),
+    .walk_cache_off         (walk_cache_off),
     .table_base             (table_base),
     .axi_cache              (axi_cache),
     .axi_prot               (axi_prot),
--- a/rtl/atc_walk_cache.sv
+++ b/rtl/atc_walk_cache.sv
@@ -2,13 +2,15 @@
 // An entry holds a PASID-table entry or a level 4, 3 or 2 entry, with its VA
 // prefix and the write and execute-disable bits combined down to its level.
 // A lookup compares its key in one cycle with the entries as the cycle's
-// insert and drops leave them, and returns the deepest match in the next. A
-// second port finds an entry equal to a given one, so that no copy goes in.
+// insert and drops leave them, and returns the deepest match in the next; with
+// lookup_enable low it matches nothing. A second port finds an entry equal to a
+// given one, so that no copy goes in.
 module atc_walk_cache (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
 
+  input  logic         lookup_enable,
   input  logic [19:0]  lookup_pasid,
   input  logic [47:21] lookup_prefix,
   output logic         lookup_hit,
@@ -120,7 +122,7 @@
   // so the match is taken against those.
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
-      match_next[i] = !entry_dropped[i] && (entry_load[i] ? insert_match : match[i]);
+      match_next[i] = lookup_enable && !entry_dropped[i] && (entry_load[i] ? insert_match : match[i]);
     end
   end
 
--- a/rtl/atc_walker.sv
+++ b/rtl/atc_walker.sv
@@ -42,6 +42,7 @@
 
   // Configuration
   input  logic              translation_enable,
+  input  logic              walk_cache_off,
   input  logic [51:12]      table_base,
 
   // Invalidation and flush of the walk cache
@@ -301,6 +302,7 @@
     .clk                    (clk),
     .rst_n                  (rst_n),
     .scan_en                (scan_en),
+    .lookup_enable          (!walk_cache_off),
     .lookup_pasid           (start_pasid),
     .lookup_prefix          (start_vpn[35:9]),
     .lookup_hit             (cache_hit),
@@ -504,7 +506,7 @@
       insert_pending <= 1'b0;
     end else begin
       insert_pending <= result_valid && (result_fault == FAULT_NONE) && !entry_leaf && !result_duplicate
-                     && !result_stale && !walk_invalidated;
+                     && !result_stale && !walk_invalidated && !walk_cache_off;
     end
   end
 
