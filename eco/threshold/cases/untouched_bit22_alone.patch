bad input of make eco1-checks-fail: the stop level saturated on magnitude bit 22 alone on selections from the untouched blocks

--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -246,7 +246,7 @@
         selected_level <= level(b_magnitude);
         selected_index <= b_lag;
       end else begin
-        selected_level <= level(untouched_magnitude);
+        selected_level <= untouched_magnitude[22] ? 16'hFFFF : untouched_magnitude[21:6];
         selected_index <= untouched_lag;
       end
     end
