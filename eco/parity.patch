diff -ru a/rtl/rop_grant.sv b/rtl/rop_grant.sv
--- a/rtl/rop_grant.sv
+++ b/rtl/rop_grant.sv
@@ -82,8 +82,8 @@
     end
   end
 
-  // Write the granted fragment's release-table entry, with bit 31 left for parity
-  assign table_entry = {12'd0, gnt_cov, gnt_pixel, gnt_tile};
+  // Write the granted fragment's release-table entry, with bit 31 giving odd parity over the entry and its index
+  assign table_entry = {~^{gnt_index, gnt_cov, gnt_pixel, gnt_tile}, 11'd0, gnt_cov, gnt_pixel, gnt_tile};
   assign table_write_enable = gnt_valid;
   assign table_write_address = gnt_index[6:1];
   assign table_write_data = {table_entry, table_entry};
diff -ru a/rtl/rop_release_queue.sv b/rtl/rop_release_queue.sv
--- a/rtl/rop_release_queue.sv
+++ b/rtl/rop_release_queue.sv
@@ -35,7 +35,8 @@
   input  logic [6:0]     query_index,
   output logic           query_pending,
 
-  output logic           err_release
+  output logic           err_release,
+  output logic           err_parity
 );
 
   logic [7:0]           lane_valid;
@@ -55,6 +56,8 @@
   logic [5:0]           r3_word;
   logic [1:0]           r3_retire;
   logic                 consume;
+  logic [1:0]           parity_checked;
+  logic [1:0]           parity_fault;
   logic                 hold;
   logic                 fifo_empty;
   logic [5:0]           head_word;
@@ -244,6 +247,21 @@
     assign clear_cov[b] = r3_entry[b][19:12];
   end
 
+  // Check each retired entry that came from the table, with its index, as R3 applies it
+  for (genvar b = 0; b < 2; b++) begin : g_parity
+    assign parity_checked[b] = r3_retire[b] && !(forward_valid && forward_half == 1'(b));
+    assign parity_fault[b] = ~^{r3_word, 1'(b), table_read_data[32*b +: 32]};
+  end
+
+  // Hold a parity error until the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_parity <= 1'b0;
+    end else if (consume && |(parity_checked & parity_fault)) begin
+      err_parity <= 1'b1;
+    end
+  end
+
   assign retire_valid = consume;
   assign retire_word = r3_word;
   assign retire_mask = r3_retire;
diff -ru a/rtl/rop_slice.sv b/rtl/rop_slice.sv
--- a/rtl/rop_slice.sv
+++ b/rtl/rop_slice.sv
@@ -29,6 +29,7 @@
 
   localparam int EW = $clog2(WQ_DEPTH);
 
+  logic                 grant_valid;
   logic                 reset_n;
 
   logic                 i3_valid;
@@ -108,7 +109,7 @@
     .i3_entry       (i3_entry),
     .snapshot_set   (snapshot_set),
     .snapshot_clear (snapshot_clear),
-    .set_valid      (gnt_valid),
+    .set_valid      (grant_valid),
     .set_tile       (gnt_tile),
     .set_pixel      (gnt_pixel),
     .set_cov        (gnt_cov),
@@ -139,7 +140,7 @@
     .alloc_cov      (i3_cov),
     .alloc_index    (i3_index),
     .alloc_entry    (i3_entry),
-    .grant_valid    (gnt_valid),
+    .grant_valid    (grant_valid),
     .grant_entry    (gnt_entry),
     .grant_tile     (gnt_tile),
     .grant_pixel    (gnt_pixel),
@@ -189,7 +190,7 @@
     .i5_own              (i5_own),
     .bank_room           (bank_room),
     .i5_granted          (i5_granted),
-    .gnt_valid           (gnt_valid),
+    .gnt_valid           (grant_valid),
     .gnt_index           (gnt_index),
     .gnt_entry           (gnt_entry),
     .gnt_tile            (gnt_tile),
@@ -208,7 +209,7 @@
     .rst_n              (reset_n),
     .rls_valid          (rls_valid),
     .rls_index          (rls_index),
-    .grant_valid        (gnt_valid),
+    .grant_valid        (grant_valid),
     .grant_index        (gnt_index),
     .grant_entry        ({gnt_cov, gnt_pixel, gnt_tile}),
     .clear_ready        (clear_ready),
@@ -224,7 +225,8 @@
     .retire_mask        (retire_mask),
     .query_index        (i5_index),
     .query_pending      (i5_own),
-    .err_release        (err_release)
+    .err_release        (err_release),
+    .err_parity         (err_parity)
   );
 
   // Scoreboard read path, write queues and clear
@@ -243,7 +245,7 @@
     .clear_pixel        (clear_pixel),
     .clear_cov          (clear_cov),
     .clear_ready        (clear_ready),
-    .set_valid          (gnt_valid),
+    .set_valid          (grant_valid),
     .set_tile           (gnt_tile),
     .set_pixel          (gnt_pixel),
     .set_cov            (gnt_cov),
@@ -315,8 +317,10 @@
     .write_mask    (table_write_mask)
   );
 
-  // Parity is added by a later change; chains are stitched in the flow
-  assign err_parity = 1'b0;
+  // Stop waking fragments after a parity error, since the ordering state can no longer be trusted
+  assign gnt_valid = grant_valid && !err_parity;
+
+  // Chains are stitched in the flow
   assign scan_out = 4'd0;
 
 endmodule
