// ============================================================================
// root_gate_forced_closed.sv  Root gate held closed under a sample write
// ============================================================================

// Bad input for the root-gate assertions of impulse_canceller: the gate
// enable is forced to 0 while the sample input issues receive-buffer writes,
// so a_root_write_request must fail.

`timescale 1ns/1ps

module root_gate_forced_closed;

  logic        clk      = 1'b0;
  logic        fe_clk   = 1'b0;
  logic        hclk     = 1'b0;
  logic        rst_n    = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic        hresetn  = 1'b1;
  logic        fe_valid = 1'b0;
  logic        fe_first = 1'b0;
  logic [11:0] fe_data  = 12'd0;
  logic        fe_ready;
  logic        soft_valid;
  logic [31:0] soft_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  always #4.3475 clk = ~clk;
  always #20 fe_clk = ~fe_clk;
  always #10 hclk = ~hclk;

  impulse_canceller dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_first   (fe_first),
    .fe_data_i  (fe_data),
    .fe_data_q  (fe_data),
    .soft_valid (soft_valid),
    .soft_ready (1'b1),
    .soft_data  (soft_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  initial begin
    // Resets fall after time 0 so that two-state simulators see the edge
    #100;
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    hresetn  = 1'b0;
    #400;
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    hresetn  = 1'b1;
    force dut.run         = 1'b1;
    force dut.root_enable = 1'b0;
    #1000;

    for (int sample = 0; sample < 16; sample++) begin
      @(posedge fe_clk);
      #1;
      fe_valid = 1'b1;
      fe_first = sample == 0;
      fe_data  = 12'(sample);
    end
    @(posedge fe_clk);
    #1;
    fe_valid = 1'b0;
    #2000;
    $finish;
  end

endmodule
