--- a/tb/unit/vpu_lane_group_tb.sv
+++ b/tb/unit/vpu_lane_group_tb.sv
@@ -224,7 +224,7 @@
   // only if it passed that edge. A read record taken at edge t must open the
   // lane gates for edges t + 1 to t + 13 (control pipe, lane, local_q), and a
   // write record that loads the T registers the table gate for edge t + 1.
-  // Reset, scan_en and test_mode open every gate.
+  // Reset and scan_en open every gate. test_mode alone opens none.
   localparam int LANE_WINDOW = SEQ_TO_MACRO - 1 + LG_OUT + 1;
 
   int gate_edge = 0;
@@ -235,7 +235,7 @@
   int table_open = 0;
   int table_closed = 0;
   int scan_opened = 0;
-  int test_opened = 0;
+  int test_closed = 0;
 
   task automatic check_gate(string name, logic gated_clk, logic expected);
     if (gated_clk !== expected) begin
@@ -251,13 +251,13 @@
     logic lane_expect;
     logic table_expect;
     gate_edge++;
-    forced = !rst_n || scan_en || test_mode;
+    forced = !rst_n || scan_en;
     lane_expect = forced || gate_edge <= lane_window_end;
     table_expect = forced || gate_edge == table_load_edge;
     if (rst_n && !(gate_edge <= lane_window_end) && scan_en && !test_mode)
       scan_opened++;
     if (rst_n && !(gate_edge <= lane_window_end) && test_mode && !scan_en)
-      test_opened++;
+      test_closed++;
     if (rd_valid)
       lane_window_end = gate_edge + LANE_WINDOW;
     if (wr_valid && wr_op == OP_LOAD_TWIDDLE && wr_index[8])
@@ -456,9 +456,9 @@
     test_mode = 1'b0;
     repeat (3) @(negedge clk);
 
-    $display("clock gates: lane gates open at %0d edges and closed at %0d, table gate open at %0d and closed at %0d, scan_en opened %0d, test_mode %0d",
-             lane_open, lane_closed, table_open, table_closed, scan_opened, test_opened);
-    if (lane_open == 0 || lane_closed == 0 || table_open == 0 || table_closed == 0 || scan_opened == 0 || test_opened == 0) begin
+    $display("clock gates: lane gates open at %0d edges and closed at %0d, table gate open at %0d and closed at %0d, scan_en opened %0d, test_mode kept closed %0d",
+             lane_open, lane_closed, table_open, table_closed, scan_opened, test_closed);
+    if (lane_open == 0 || lane_closed == 0 || table_open == 0 || table_closed == 0 || scan_opened == 0 || test_closed == 0) begin
       $display("clock gates: some gate state was never reached");
       errors++;
     end
--- a/tb/unit/vpu_permute_tb.sv
+++ b/tb/unit/vpu_permute_tb.sv
@@ -454,7 +454,8 @@
 
   // Network clock gates
   // A route registered at edge u must open its side's gate for edges u + 1
-  // (stage 1) and u + 2 (stage 2), and reset, scan_en and test_mode open both.
+  // (stage 1) and u + 2 (stage 2), and reset and scan_en open both. test_mode
+  // alone opens neither.
   // While the group side's gate stays closed, the g<n>_out ports hold.
   int gate_edge = 0;
   int group_window_end = 0;
@@ -467,7 +468,8 @@
   int xpose_open = 0;
   int xpose_closed = 0;
   int outputs_held = 0;
-  int test_opened = 0;
+  int scan_opened = 0;
+  int test_closed = 0;
 
   function automatic logic group_route_op(logic [3:0] op, logic phase);
     case (op)
@@ -506,13 +508,15 @@
     logic xpose_expect;
     logic must_hold;
     gate_edge++;
-    forced = !rst_n || scan_en || test_mode;
+    forced = !rst_n || scan_en;
     group_expect = forced || gate_edge <= group_window_end;
     xpose_expect = forced || gate_edge <= xpose_window_end;
     must_hold = !group_was_open;
     group_was_open = group_expect;
-    if (rst_n && (scan_en || test_mode) && gate_edge > group_window_end && gate_edge > xpose_window_end)
-      test_opened++;
+    if (rst_n && scan_en && !test_mode && gate_edge > group_window_end && gate_edge > xpose_window_end)
+      scan_opened++;
+    if (rst_n && test_mode && !scan_en && gate_edge > group_window_end && gate_edge > xpose_window_end)
+      test_closed++;
     if (group_route_op(net_op, net_phase))
       group_window_end = gate_edge + 2;
     if (xpose_route_op(net_op, net_phase))
@@ -696,10 +700,10 @@
     test_mode = 1'b0;
     repeat (3) @(negedge clk);
 
-    $display("network gates: group side open at %0d edges and closed at %0d, transpose side open at %0d and closed at %0d, outputs held at %0d, test controls opened %0d, %0d wrong",
-             group_open, group_closed, xpose_open, xpose_closed, outputs_held, test_opened, gate_errors);
+    $display("network gates: group side open at %0d edges and closed at %0d, transpose side open at %0d and closed at %0d, outputs held at %0d, scan_en opened %0d, test_mode kept closed %0d, %0d wrong",
+             group_open, group_closed, xpose_open, xpose_closed, outputs_held, scan_opened, test_closed, gate_errors);
     if (gate_errors != 0 || group_open == 0 || group_closed == 0 || xpose_open == 0 || xpose_closed == 0
-        || outputs_held == 0 || test_opened < 6)
+        || outputs_held == 0 || scan_opened < 3 || test_closed < 3)
       failures++;
 
     $display("shuffle latency %0d cycles, limit %0d", worst, LIMIT);
