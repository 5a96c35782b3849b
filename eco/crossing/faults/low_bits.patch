deliberate test bug: the write check reads only the low five data bits

--- a/build/crossing/src/rtl/bfc_ring.sv
+++ b/build/crossing/src/rtl/bfc_ring.sv
@@ -145,7 +145,7 @@
   assign write_strobe = byte_data & access & write;
 
   // A PRB count outside 1 to 18 is ignored and sends nothing
-  assign count_accept = write_strobe & (address == ADDR_PRB_COUNT) & (ring_in != 8'd0) & (ring_in <= {3'd0, PRBS});
+  assign count_accept = write_strobe & (address == ADDR_PRB_COUNT) & (ring_in[4:0] != 5'd0) & (ring_in[4:0] <= PRBS);
 
   // cfg_changed rises with the new register value
   always_ff @(posedge ring_clk) begin
