bad input of make eco1-checks-fail: the stop level without its saturation

--- a/rtl/chest_select.sv
+++ b/rtl/chest_select.sv
@@ -25,7 +25,7 @@
 
   // the stop level is magnitude bits 21:6, and every magnitude of 2^22 or more reads as the largest
   function automatic logic [15:0] level(input logic [23:0] magnitude_in);
-    level = (magnitude_in[23] || magnitude_in[22]) ? 16'hFFFF : magnitude_in[21:6];
+    level = magnitude_in[21:6];
   endfunction
 
   // mode and the two blocks touched by an iteration
