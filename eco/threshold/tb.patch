diff -ruN a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -2,7 +2,11 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam string CASES = "tests/cases/";
+  // the finer threshold's vectors lie in the patched copy, which names its folder
+`ifndef CHEST_CASES
+`define CHEST_CASES "tests/cases/"
+`endif
+  localparam string CASES = `CHEST_CASES;
   localparam int BINS = 512;
   localparam int HISTORY = 65536;
 
@@ -103,8 +107,8 @@
   int packet_start [2][$];
   int packet_length [2][$];
   logic [127:0] expected_words [0:8191];
-  logic [31:0] settings_words [0:7];
-  logic [45:0] row_words [0:255];
+  logic [31:0] settings_words [0:15];
+  logic [45:0] row_words [0:511];
   logic [45:0] nominal_row [0:31];
   logic [31:0] quarter_words [0:255];
 
@@ -119,7 +123,7 @@
     $readmemh({base, "_settings.hex"}, settings_words);
     $readmemh({CASES, "quarter_nominal.hex"}, quarter_words);
     $readmemh({CASES, "row_nominal.hex"}, nominal_row);
-    if (test_name == "limits" || test_name == "workload") $readmemh({base, "_rows.hex"}, row_words);
+    if (test_name == "limits" || test_name == "threshold" || test_name == "workload") $readmemh({base, "_rows.hex"}, row_words);
     foreach (packet_words[i]) begin
       if (packet_words[i] != '1) begin
         packet_start[packet_words[i][36]].push_back(int'(packet_words[i][19:0]));
@@ -694,18 +698,18 @@
     if (figures) report_figures(count);
   endtask
 
-  task automatic run_limits();
-    estimates_expected = 5;
+  task automatic run_limits(input int count);
+    estimates_expected = count;
     start_up();
     load_quarter();
-    for (int phase = 0; phase < 5; phase++) begin
+    for (int phase = 0; phase < count; phase++) begin
       if (phase > 0) disable_when_idle();
       load_row(phase);
       apply_settings(phase);
       send_both(phase);
       wait_estimates(phase + 1);
     end
-    check_counters(0, 0, 0, 5);
+    check_counters(0, 0, 0, count);
   endtask
 
   task automatic run_settings();
@@ -1182,7 +1186,8 @@
       "cap": run_frames(3, 1'b1);
       "lags": run_frames(5, 1'b0);
       "range": run_frames(4, 1'b0);
-      "limits": run_limits();
+      "limits": run_limits(5);
+      "threshold": run_limits(9);
       "settings": run_settings();
       "capture": run_capture();
       "backpressure": run_backpressure();
