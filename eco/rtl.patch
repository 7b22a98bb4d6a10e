--- a/rtl/pdaf_input.sv
+++ b/rtl/pdaf_input.sv
@@ -263,15 +263,15 @@
     end
   end
 
-  // counters
+  // counters: from release 1.2 on, each stops at 65,535 and holds there
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rows_dropped <= '0;
       rows_discarded <= '0;
     end else begin
-      if (skip_row | drop_row)
+      if ((skip_row | drop_row) & ~&rows_dropped)
         rows_dropped <= rows_dropped + 16'd1;
-      if (discard_row)
+      if (discard_row & ~&rows_discarded)
         rows_discarded <= rows_discarded + 16'd1;
     end
   end
