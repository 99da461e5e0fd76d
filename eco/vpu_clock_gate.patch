--- a/rtl/vpu_clock_gate.sv
+++ b/rtl/vpu_clock_gate.sv
@@ -4,7 +4,10 @@
   input  logic rst_n,
   input  logic enable,
   input  logic scan_en,
+  // test_mode is no longer read. The port stays so that no instance or partition pin changes.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic test_mode,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic gclk
 );
 
@@ -13,7 +16,9 @@
   logic test_enable;
 
   assign gate_enable = enable || !rst_n;
-  assign test_enable = scan_en || test_mode;
+
+  // The test enable follows scan_en alone
+  assign test_enable = scan_en;
 
   ICGx1_ASAP7_75t_R u_icg (
     .CLK  (clk),
