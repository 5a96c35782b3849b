deliberate test bug: a core reset drops the counter request, which the ring side may still answer

--- a/build/crossing/src/rtl/bfc_cdc.sv
+++ b/build/crossing/src/rtl/bfc_cdc.sv
@@ -156,7 +156,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cnt_settle <= 4'd0;
-      cnt_req    <= 1'b1;
+      cnt_req    <= 1'b0;
     end else begin
       if (!cnt_settled) begin
         cnt_settle <= cnt_settle + 4'd1;
