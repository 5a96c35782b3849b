deliberate test bug: the core's configuration acknowledge ignores ring_rst_n, so a request loaded as the ring's reset starts is taken

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -118,7 +118,7 @@
       cfg_gain      <= 4'd0;
       cfg_prb_count <= 5'd18;
     end else begin
-      cfg_ack <= cfg_req_core | ~ring_up_core;
+      cfg_ack <= cfg_req_core;
       if (cfg_req_core && !cfg_ack) begin
         cfg_valid  <= 1'b1;
         cfg_offset <= cfg_offset_held;
