bad input of make eco1-checks-fail: bit 1 of the stop level held high on selections from the untouched blocks

--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -246,7 +246,7 @@
         selected_level <= level(b_magnitude);
         selected_index <= b_lag;
       end else begin
-        selected_level <= level(untouched_magnitude);
+        selected_level <= level(untouched_magnitude) | 16'h0002;
         selected_index <= untouched_lag;
       end
     end
