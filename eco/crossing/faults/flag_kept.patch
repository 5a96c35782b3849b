deliberate test bug: a ring reset leaves the flag of a PRB_COUNT write set

--- a/build/crossing/src/rtl/bfc_ring.sv
+++ b/build/crossing/src/rtl/bfc_ring.sv
@@ -154,7 +154,7 @@
       cfg_offset        <= 9'd0;
       cfg_gain          <= 4'd0;
       cfg_prb_count     <= PRBS;
-      cfg_count_written <= 1'b0;
+      cfg_count_written <= cfg_count_written;
       cfg_changed       <= 1'b0;
     end else begin
       cfg_changed <= (write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN)) | count_accept;
