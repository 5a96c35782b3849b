deliberate test bug: the input buffer wraps at the core's current PRB count instead of the symbol's own

--- a/build/crossing/src/rtl/bfc_ibuf.sv
+++ b/build/crossing/src/rtl/bfc_ibuf.sv
@@ -81,7 +81,7 @@
   assign step_prb_done = (antenna == 6'd63) & (quarter == 2'd2);
   assign step_quarter  = (quarter == 2'd2) ? 2'd0 : quarter + 2'd1;
   assign step_antenna  = (quarter == 2'd2) ? antenna + 6'd1 : antenna;
-  assign step_prb      = ~step_prb_done ? prb : (prb == symbol_last) ? 5'd0 : prb + 5'd1;
+  assign step_prb      = ~step_prb_done ? prb : (prb == cfg_prb_count - 5'd1) ? 5'd0 : prb + 5'd1;
 
   // Next state
   logic [1:0]  full_next;
