deliberate test bug: a misplaced smp_first keeps the count of the symbol that it breaks

--- a/build/crossing/src/rtl/bfc_ibuf.sv
+++ b/build/crossing/src/rtl/bfc_ibuf.sv
@@ -142,7 +142,7 @@
       prb        <= prb_next;
 
       // The symbol's PRB count is taken with its first beat
-      if (take_first) begin
+      if (take_first && !framed) begin
         symbol_last <= cfg_prb_count - 5'd1;
       end
 
