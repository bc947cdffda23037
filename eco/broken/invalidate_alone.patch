Deliberate test bug: the invalidate waits for table reads and fills alone, not for earlier commands or cache writes. invalidate_alone must fail.
--- rtl/slice/tile_ctrl.sv
+++ rtl/slice/tile_ctrl.sv
@@ -302,8 +302,7 @@
   // Its cache write, table write and data writes are all done once it retires.
   assign hazard = |same_tile;
 
-  assign invalidate_ready = retire_ptr == look_ptr && cache_write_idle && !alloc_write && !fill_write
-                            && !s0_valid && !s1_valid && table_count == 3'd0;
+  assign invalidate_ready = !s0_valid && !s1_valid && table_count == 3'd0;
 
   assign look_step = look_state == LOOK_SCAN && look_pending
                      && (look_kind == KIND_COMPRESS || (look_kind == KIND_INVALIDATE && invalidate_ready));
