--- a/design.json
+++ b/design.json
@@ -1,36 +1,36 @@
 {
   "top": "impulse_canceller",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_256x32_dual.sv",
-    "rtl/sram_512x32.sv",
-    "rtl/sram_512x16.sv",
-    "rtl/address_generator.sv",
-    "rtl/ahb_slave.sv",
-    "rtl/alignment_shifter.sv",
-    "rtl/async_fifo.sv",
-    "rtl/bank_select.sv",
-    "rtl/carry_save_level.sv",
-    "rtl/complex_multiplier.sv",
-    "rtl/equalizer.sv",
-    "rtl/equalizer_product_sum.sv",
-    "rtl/fft_engine.sv",
-    "rtl/impulse_detector.sv",
-    "rtl/pass_sequencer.sv",
-    "rtl/radix4_butterfly.sv",
-    "rtl/register_file.sv",
-    "rtl/remodulator.sv",
-    "rtl/residual_magnitude.sv",
-    "rtl/rx_buffer_port.sv",
-    "rtl/sample_input.sv",
-    "rtl/twiddle_product_sum.sv",
-    "rtl/twiddle_rom.sv",
-    "rtl/twiddle_table.sv",
-    "rtl/impulse_canceller.sv"
+    "build/impulse_canceller_eco1/src/rtl/clock_gate.sv",
+    "build/impulse_canceller_eco1/src/rtl/clock_mux.sv",
+    "build/impulse_canceller_eco1/src/rtl/sync_2ff.sv",
+    "build/impulse_canceller_eco1/src/rtl/reset_sync.sv",
+    "build/impulse_canceller_eco1/src/rtl/sram_256x64.sv",
+    "build/impulse_canceller_eco1/src/rtl/sram_256x32_dual.sv",
+    "build/impulse_canceller_eco1/src/rtl/sram_512x32.sv",
+    "build/impulse_canceller_eco1/src/rtl/sram_512x16.sv",
+    "build/impulse_canceller_eco1/src/rtl/address_generator.sv",
+    "build/impulse_canceller_eco1/src/rtl/ahb_slave.sv",
+    "build/impulse_canceller_eco1/src/rtl/alignment_shifter.sv",
+    "build/impulse_canceller_eco1/src/rtl/async_fifo.sv",
+    "build/impulse_canceller_eco1/src/rtl/bank_select.sv",
+    "build/impulse_canceller_eco1/src/rtl/carry_save_level.sv",
+    "build/impulse_canceller_eco1/src/rtl/complex_multiplier.sv",
+    "build/impulse_canceller_eco1/src/rtl/equalizer.sv",
+    "build/impulse_canceller_eco1/src/rtl/equalizer_product_sum.sv",
+    "build/impulse_canceller_eco1/src/rtl/fft_engine.sv",
+    "build/impulse_canceller_eco1/src/rtl/impulse_detector.sv",
+    "build/impulse_canceller_eco1/src/rtl/pass_sequencer.sv",
+    "build/impulse_canceller_eco1/src/rtl/radix4_butterfly.sv",
+    "build/impulse_canceller_eco1/src/rtl/register_file.sv",
+    "build/impulse_canceller_eco1/src/rtl/remodulator.sv",
+    "build/impulse_canceller_eco1/src/rtl/residual_magnitude.sv",
+    "build/impulse_canceller_eco1/src/rtl/rx_buffer_port.sv",
+    "build/impulse_canceller_eco1/src/rtl/sample_input.sv",
+    "build/impulse_canceller_eco1/src/rtl/twiddle_product_sum.sv",
+    "build/impulse_canceller_eco1/src/rtl/twiddle_rom.sv",
+    "build/impulse_canceller_eco1/src/rtl/twiddle_table.sv",
+    "build/impulse_canceller_eco1/src/rtl/impulse_canceller.sv"
   ],
   "inc": [],
   "clocks": [
@@ -70,9 +70,9 @@
   "bench": {
     "top": "impulse_canceller_tb",
     "files": [
-      "model/canceller_model_pkg.sv",
-      "tb/canceller_tb_pkg.sv",
-      "tb/impulse_canceller_tb.sv"
+      "build/impulse_canceller_eco1/src/model/canceller_model_pkg.sv",
+      "build/impulse_canceller_eco1/src/tb/canceller_tb_pkg.sv",
+      "build/impulse_canceller_eco1/src/tb/impulse_canceller_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -93,7 +93,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/canceller_model_pkg.sv",
+  "model": "build/impulse_canceller_eco1/src/model/canceller_model_pkg.sv",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
