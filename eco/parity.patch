diff -ru a/rtl/rop_grant.sv b/rtl/rop_grant.sv
--- a/rtl/rop_grant.sv
+++ b/rtl/rop_grant.sv
@@ -82,8 +82,8 @@
     end
   end
 
-  // Write the granted fragment's release-table entry, with bit 31 left for parity
-  assign table_entry = {12'd0, gnt_cov, gnt_pixel, gnt_tile};
+  // Write the granted fragment's release-table entry with even parity in bit 31
+  assign table_entry = {^{gnt_cov, gnt_pixel, gnt_tile}, 11'd0, gnt_cov, gnt_pixel, gnt_tile};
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
@@ -244,6 +247,20 @@
     assign clear_cov[b] = r3_entry[b][19:12];
   end
 
+  // Check the parity of each retired entry that came from the table, once as R3 applies it
+  for (genvar b = 0; b < 2; b++) begin : g_parity
+    assign parity_checked[b] = r3_retire[b] && !(forward_valid && forward_half == 1'(b));
+    assign parity_fault[b] = ^table_read_data[32*b +: 32];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_parity <= 1'b0;
+    end else begin
+      err_parity <= consume && |(parity_checked & parity_fault);
+    end
+  end
+
   assign retire_valid = consume;
   assign retire_word = r3_word;
   assign retire_mask = r3_retire;
diff -ru a/rtl/rop_slice.sv b/rtl/rop_slice.sv
--- a/rtl/rop_slice.sv
+++ b/rtl/rop_slice.sv
@@ -224,7 +224,8 @@
     .retire_mask        (retire_mask),
     .query_index        (i5_index),
     .query_pending      (i5_own),
-    .err_release        (err_release)
+    .err_release        (err_release),
+    .err_parity         (err_parity)
   );
 
   // Scoreboard read path, write queues and clear
@@ -315,8 +316,7 @@
     .write_mask    (table_write_mask)
   );
 
-  // Parity is added by a later change; chains are stitched in the flow
-  assign err_parity = 1'b0;
+  // Chains are stitched in the flow
   assign scan_out = 4'd0;
 
 endmodule
