--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -61,7 +61,7 @@
   localparam logic [1:0] StateAck    = 2'b10;
   localparam logic [1:0] StateReturn = 2'b00;
 
-  localparam logic [31:0] Identifier = {16'h4943, 8'h01, 8'(TRANSFORM_WIDTH)};
+  localparam logic [31:0] Identifier = {16'h4943, 8'h02, 8'(TRANSFORM_WIDTH)};
 
   logic        transfer;
   logic        transfer_error;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -66,10 +66,10 @@
   logic        register_write;
   logic        response_load;
   logic [31:0] register_rdata;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_enable_next;
   logic [15:0] symbol_count;
   logic [15:0] overrun_count;
   logic [15:0] abandon_count;
@@ -158,8 +158,8 @@
       AddrAlpha:        register_rdata = {24'd0, alpha};
       AddrShifts:       register_rdata = {10'd0, residual_shift, 3'd0, soft_shift, 3'd0, energy_shift};
       AddrStatus:       register_rdata = {27'd0, target, filling, buffer_full, busy};
-      AddrIrqStatus:    register_rdata = {30'd0, irq_status};
-      AddrIrqEnable:    register_rdata = {30'd0, irq_enable};
+      AddrIrqStatus:    register_rdata = {29'd0, irq_status};
+      AddrIrqEnable:    register_rdata = {29'd0, irq_enable};
       AddrSymbolCount:  register_rdata = {16'd0, symbol_count};
       AddrOverrunCount: register_rdata = {16'd0, overrun_count};
       AddrImpulseCount: register_rdata = {6'd0, impulse_count2, 6'd0, impulse_count1};
@@ -198,20 +198,20 @@
 
   // Interrupts, the event wins over a clear in the same cycle
   always_comb begin
-    irq_status_next = irq_status | {overrun, symbol_done};
+    irq_status_next = irq_status | {abandon, overrun, symbol_done};
     irq_enable_next = irq_enable;
     if (register_write && word == AddrIrqStatus) begin
-      irq_status_next = (irq_status & ~window_wdata[1:0]) | {overrun, symbol_done};
+      irq_status_next = (irq_status & ~window_wdata[2:0]) | {abandon, overrun, symbol_done};
     end
     if (register_write && word == AddrIrqEnable) begin
-      irq_enable_next = window_wdata[1:0];
+      irq_enable_next = window_wdata[2:0];
     end
   end
 
   always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq_level  <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
