deliberate test bug: the core applies the PRB count of every bundle, also before PRB_COUNT was written after a ring reset

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -123,7 +123,7 @@
         cfg_valid  <= 1'b1;
         cfg_offset <= cfg_offset_held;
         cfg_gain   <= cfg_gain_held;
-        if (cfg_count_written_held) begin
+        if (1'b1) begin
           cfg_prb_count <= cfg_prb_count_held;
         end
       end
