bad input of make eco1-checks-fail: bit 1 of the stop level held low on selections from the upper touched block

--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -243,7 +243,7 @@
         selected_level <= level(a_magnitude);
         selected_index <= a_lag;
       end else if (take_b) begin
-        selected_level <= level(b_magnitude);
+        selected_level <= level(b_magnitude) & 16'hFFFD;
         selected_index <= b_lag;
       end else begin
         selected_level <= level(untouched_magnitude);
