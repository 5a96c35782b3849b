deliberate test bug: the core's configuration acknowledge resets low, so a request that stood through the core's reset is taken

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -112,7 +112,7 @@
   // ring side loads as its own reset starts.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_ack       <= 1'b1;
+      cfg_ack       <= 1'b0;
       cfg_valid     <= 1'b0;
       cfg_offset    <= 9'd0;
       cfg_gain      <= 4'd0;
