--- a/model/canceller_model_check.sv
+++ b/model/canceller_model_check.sv
@@ -32,6 +32,9 @@
     expect_value("P(1)", output_position(1), 256);
     expect_value("P(384)", output_position(384), 3);
 
+    // Identifier of revision 2
+    expect_value("ID at W 12", identifier(12), 'h4943_020C);
+
     // Twiddles from the eighth wave equal the direct rounding
     model = new(12);
     for (int t = 0; t < POINTS; t++) begin
--- a/model/canceller_model_pkg.sv
+++ b/model/canceller_model_pkg.sv
@@ -12,6 +12,23 @@
   localparam int MODE_QAM  = 2;
 
   // ==========================================================================
+  // Registers of revision 2
+  // ==========================================================================
+
+  localparam int          REVISION        = 2;
+  localparam int unsigned ID_TAG          = 'h4943;
+
+  // IRQ_STATUS and IRQ_ENABLE fields
+  localparam int unsigned IRQ_SYMBOL_DONE = 'h1;
+  localparam int unsigned IRQ_OVERRUN     = 'h2;
+  localparam int unsigned IRQ_ABANDON     = 'h4;
+  localparam int unsigned IRQ_FIELDS      = 'h7;
+
+  function automatic int unsigned identifier(int width);
+    return (ID_TAG << 16) | ((REVISION & 'hFF) << 8) | (width & 'hFF);
+  endfunction
+
+  // ==========================================================================
   // Number formats
   // ==========================================================================
 
