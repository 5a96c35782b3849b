deliberate test bug: the core's copy of the PRB count resets to 17

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -116,7 +116,7 @@
       cfg_valid     <= 1'b0;
       cfg_offset    <= 9'd0;
       cfg_gain      <= 4'd0;
-      cfg_prb_count <= 5'd18;
+      cfg_prb_count <= 5'd17;
     end else begin
       cfg_ack <= cfg_req_core | ~ring_up_core;
       if (cfg_req_core && !cfg_ack) begin
