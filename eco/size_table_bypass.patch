--- rtl/slice/size_table.sv
+++ rtl/slice/size_table.sv
@@ -50,6 +50,12 @@
   logic         sector_live;
   logic         tag_change;
 
+  logic         same_index;
+  logic         same_sector;
+  logic         same_tag;
+  logic         forward;
+  logic         retag;
+
   assign write_ready = !pending;
   assign write_idle = !pending;
   assign performing = ram_enable && ram_write;
@@ -172,11 +178,20 @@
     end
   end
 
+  // Apply a write that meets the look-up
+  // In the look-up's data cycle the banks perform only a write that met it, and pending_index and
+  // pending_codes still hold that write. The look-up takes the cache as the write leaves it.
+  assign same_index = look_index_q == pending_index;
+  assign same_sector = look_index_q[7:3] == pending_index[7:3];
+  assign same_tag = look_index_q[25:8] == pending_index[25:8];
+  assign forward = performing && same_index;
+  assign retag = performing && same_sector && !same_tag;
+
   // Register the bank outputs
   always_ff @(posedge clk) begin
     if (data_q) begin
-      codes_q <= out_codes;
-      result_hit_q <= hit_q;
+      codes_q <= forward ? pending_codes : out_codes;
+      result_hit_q <= forward || (hit_q && !retag);
     end
   end
 
@@ -184,4 +199,21 @@
   assign result_hit = result_hit_q;
   assign result_codes = codes_q;
 
+  // Check the write timing that the bypass rests on
+  // The checks wait for a first reset, because the registers hold any value until one, while the
+  // slice's reset may still read high. Synthesis drops the flag, which nothing else reads.
+  logic checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  invalidate_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    !(invalidate && (write_valid || pending)));
+
+  write_waits_once: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    !(pending && $past(pending) && $past(pending, 2) && $past(pending, 3)));
+
 endmodule
--- rtl/slice/tile_ctrl.sv
+++ rtl/slice/tile_ctrl.sv
@@ -497,6 +497,24 @@
     end
   end
 
+  // Check the allocation against the same-tile hold
+  // The size table takes an allocation by the fourth cycle after its done report, ahead of waiting
+  // fills, and the hold keeps a look-up of the same local index clear of it. The checks wait for a
+  // first reset, and synthesis drops the flag, which nothing else reads.
+  logic checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  allocation_in_time: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    !(alloc_write && $past(alloc_write) && $past(alloc_write, 2) && $past(alloc_write, 3) && $past(alloc_write, 4)));
+
+  lookup_after_own_compress: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    lookup_valid && (alloc_write || $past(alloc_write && cache_write_ready)) |-> lookup_index != ctx_local[alloc_ctx]);
+
   // Issue of read bursts
 
   logic [PTR_W-1:0] read_ctx   [8];
