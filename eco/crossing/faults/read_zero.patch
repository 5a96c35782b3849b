deliberate test bug: a read of PRB_COUNT returns zero

--- a/build/crossing/src/rtl/bfc_ring.sv
+++ b/build/crossing/src/rtl/bfc_ring.sv
@@ -137,7 +137,7 @@
       ADDR_SATURATED  : read_value = counters[15:8];
       ADDR_DROPPED    : read_value = counters[23:16];
       ADDR_SMP_ERRORS : read_value = counters[31:24];
-      ADDR_PRB_COUNT  : read_value = {3'd0, cfg_prb_count};
+      ADDR_PRB_COUNT  : read_value = 8'd0;
       default         : read_value = 8'd0;
     endcase
   end
