Deliberate test bug: fills go ahead of a waiting allocation. allocation_in_time must fail.
--- rtl/slice/tile_ctrl.sv
+++ rtl/slice/tile_ctrl.sv
@@ -462,12 +462,12 @@
   // A compress allocation goes first and fills wait in a queue as deep as the table reads.
   assign fill_write = fill_count != 3'd0;
   assign fill_write_ctx = fill_queue[fill_rd];
-  assign write_ctx = alloc_write ? alloc_ctx : fill_write_ctx;
+  assign write_ctx = fill_write ? fill_write_ctx : alloc_ctx;
   assign cache_write_valid = alloc_write || fill_write;
   assign cache_write_index = ctx_local[write_ctx];
   assign cache_write_codes = ctx_codes[write_ctx];
   assign fill_push = s1_valid && s1_fill && !s1_error;
-  assign fill_pop = cache_write_ready && !alloc_write && fill_write;
+  assign fill_pop = cache_write_ready && fill_write;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -478,7 +478,7 @@
     end else begin
       if (tile_done) begin
         alloc_write <= 1'b1;
-      end else if (cache_write_ready) begin
+      end else if (cache_write_ready && !fill_write) begin
         alloc_write <= 1'b0;
       end
       if (fill_push) begin
