deliberate test bug: the counter sender waits 15 cycles after a core reset, too short for a ring at 80 MHz to close the request that the reset cut short

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -151,7 +151,7 @@
   // take the old request up to four ring_clk cycles after it rose, one of
   // them for a metastable first stage. The sender loads no new word for 63
   // cycles after reset, which covers that at 80 MHz.
-  assign cnt_settled = &cnt_settle;
+  assign cnt_settled = &cnt_settle[3:0];
   assign cnt_start   = ~cnt_req & ~cnt_ack_core & cnt_settled;
 
   always_ff @(posedge clk) begin
