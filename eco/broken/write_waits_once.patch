Deliberate test bug: every look-up is issued twice, in consecutive cycles. write_waits_once must fail.
--- rtl/slice/tile_ctrl.sv
+++ rtl/slice/tile_ctrl.sv
@@ -243,6 +243,7 @@
   logic             invalidate_ready;
   logic             look_step;
   logic             look_issue;
+  logic             look_again;
   logic             look_capture;
   logic             miss_issue;
   logic [2:0]       table_pending;
@@ -313,7 +314,16 @@
   assign miss_issue = look_state == LOOK_MISS && table_pending == 3'd0 && !table_read_valid
                       && fill_inflight < 3'(TABLE_READS);
 
-  assign lookup_valid = look_issue;
+  assign lookup_valid = look_issue || look_again;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      look_again <= 1'b0;
+    end else begin
+      look_again <= look_issue;
+    end
+  end
+
   assign lookup_index = ctx_local[look_ptr];
 
   always_ff @(posedge clk) begin
