bad input of make eco1-checks-fail: the stop level saturated on magnitude bit 22 alone on selections from the lower touched block

--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -240,7 +240,7 @@
   always_ff @(posedge clk) begin
     if (final_take) begin
       if (take_a) begin
-        selected_level <= level(a_magnitude);
+        selected_level <= a_magnitude[22] ? 16'hFFFF : a_magnitude[21:6];
         selected_index <= a_lag;
       end else if (take_b) begin
         selected_level <= level(b_magnitude);
