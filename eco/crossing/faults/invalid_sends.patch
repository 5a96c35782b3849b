deliberate test bug: an ignored PRB_COUNT write still sends the configuration

--- a/build/crossing/src/rtl/bfc_ring.sv
+++ b/build/crossing/src/rtl/bfc_ring.sv
@@ -157,7 +157,7 @@
       cfg_count_written <= 1'b0;
       cfg_changed       <= 1'b0;
     end else begin
-      cfg_changed <= (write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN)) | count_accept;
+      cfg_changed <= (write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN)) | (write_strobe & (address == ADDR_PRB_COUNT));
       if (write_strobe && address == ADDR_OFFSET_LO) begin
         offset_staged <= ring_in;
       end
