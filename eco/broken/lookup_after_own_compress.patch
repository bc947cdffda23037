Deliberate test bug: the same-tile hold ends at the compress's done report. lookup_after_own_compress must fail.
--- rtl/slice/tile_ctrl.sv
+++ rtl/slice/tile_ctrl.sv
@@ -293,7 +293,7 @@
   // Match the tile against earlier compresses
   always_comb begin
     for (int entry = 0; entry < DEPTH; entry++) begin
-      same_tile[entry] = live[entry] && looked[entry] && ctx_kind[entry] == KIND_COMPRESS
+      same_tile[entry] = live[entry] && looked[entry] && ctx_kind[entry] == KIND_COMPRESS && !done[entry]
                          && ctx_local[entry] == ctx_local[look_ptr];
     end
   end
