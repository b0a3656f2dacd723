diff -ruN a/rtl/chest_select.sv b/rtl/chest_select.sv
--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -23,6 +23,11 @@
     wins = (magnitude_a > magnitude_b) || ((magnitude_a == magnitude_b) && (lag_a < lag_b));
   endfunction
 
+  // the stop level is magnitude bits 21:6, and every magnitude of 2^22 or more reads as the largest
+  function automatic logic [15:0] level(input logic [23:0] magnitude_in);
+    level = (magnitude_in[23] || magnitude_in[22]) ? 16'hFFFF : magnitude_in[21:6];
+  endfunction
+
   // mode and the two blocks touched by an iteration
   logic       scanning;
   logic [2:0] scan_block;
@@ -235,13 +240,13 @@
   always_ff @(posedge clk) begin
     if (final_take) begin
       if (take_a) begin
-        selected_level <= a_magnitude[23:8];
+        selected_level <= level(a_magnitude);
         selected_index <= a_lag;
       end else if (take_b) begin
-        selected_level <= b_magnitude[23:8];
+        selected_level <= level(b_magnitude);
         selected_index <= b_lag;
       end else begin
-        selected_level <= untouched_magnitude[23:8];
+        selected_level <= level(untouched_magnitude);
         selected_index <= untouched_lag;
       end
     end
