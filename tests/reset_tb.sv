// ============================================================================
// reset_tb.sv  Known outputs after minimum-length resets
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = 1'b1;
  logic        fe_valid = 1'b0;
  wire         fe_ready;
  logic        fe_first = 1'b0;
  logic [11:0] fe_data_i = '0;
  logic [11:0] fe_data_q = '0;
  wire         soft_valid;
  logic        soft_ready = 1'b1;
  wire  [31:0] soft_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // The bus is idle outside the reads, and hready must stay known even if
  // hreadyout is not.
  logic        reading = 1'b0;
  assign hready = reading ? hreadyout : 1'b1;

  impulse_canceller dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_first   (fe_first),
    .fe_data_i  (fe_data_i),
    .fe_data_q  (fe_data_q),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_data  (soft_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks from time 0
  always #4.3475 clk = ~clk;
  always #10 hclk = ~hclk;
  always #20 fe_clk = ~fe_clk;

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  localparam int OUTPUTS = 6;

  string names [OUTPUTS];
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  logic  checking = 1'b0;
  int    samples = 0;

  task automatic sample(input int index, input logic [7:0] value);
    if ((^value) === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // Sampled at every falling edge of the fastest clock
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample(0, {7'd0, fe_ready});
      sample(1, {7'd0, soft_valid});
      sample(2, {7'd0, hreadyout});
      sample(3, {7'd0, hresp});
      sample(4, {7'd0, irq});
      sample(5, scan_out);
    end
  end

  // ==========================================================================
  // Bus reads
  // ==========================================================================

  int read_failures = 0;

  task automatic bus_read(input logic [12:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(negedge hclk);
    reading = 1'b1;
    hsel    = 1'b1;
    htrans  = 2'b10;
    haddr   = address;
    hwrite  = 1'b0;
    hsize   = 3'd2;
    waits   = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits < 64);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    if (waits < 64) begin
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (hreadyout !== 1'b1 && waits < 64);
    end
    data  = hrdata;
    error = hresp;
    #1;
    reading = 1'b0;
    if (waits >= 64) begin
      $display("reset_tb: read 0x%03h  no transfer done in 64 hclk cycles", address[11:0]);
      read_failures++;
    end else if ((^{error, data}) === 1'bx) begin
      $display("reset_tb: read 0x%03h  X in the data phase: hresp %b, hrdata %h", address[11:0], error, data);
      read_failures++;
    end else begin
      $display("reset_tb: read 0x%03h  %s 0x%08h after %0d wait states", address[11:0],
               error ? "ERROR" : "OKAY", data, waits - 1);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic        error;
  real         released;
  int          polls;
  int          failed;

  initial begin
    names[0] = "fe_ready";
    names[1] = "soft_valid";
    names[2] = "hreadyout";
    names[3] = "hresp";
    names[4] = "irq";
    names[5] = "scan_out";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end

    // All three resets from 1 ns, each released after exactly its minimum
    // number of rising edges, at the next falling edge
    #1;
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    hresetn  = 1'b0;
    fork
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge fe_clk);
        @(negedge fe_clk);
        fe_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    released = $realtime;
    checking = 1'b1;
    $display("reset_tb: resets released by %0.3f ns", released);

    // Core ready, then the registers of both reset domains
    polls = 0;
    do begin
      bus_read(13'h004, data, error);
      polls++;
    end while (data !== 32'd1 && polls < 16 && !read_failures);
    if (data !== 32'd1) begin
      $display("reset_tb: CORE_READY not seen in %0d reads", polls);
      read_failures++;
    end
    bus_read(13'h000, data, error);
    bus_read(13'h010, data, error);
    bus_read(13'h020, data, error);
    bus_read(13'h024, data, error);
    bus_read(13'h030, data, error);
    repeat (64) @(posedge clk);
    checking = 1'b0;

    // Verdict
    failed = read_failures;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index]) begin
        failed++;
        $display("reset_tb: %-10s X or Z in %0d of %0d samples, first at %0.3f ns",
                 names[index], unknown_count[index], samples, first_unknown[index]);
      end else begin
        $display("reset_tb: %-10s known in all %0d samples", names[index], samples);
      end
    end
    if (failed) begin
      $display("reset_tb: FAIL %0d faults, checked %0.3f to %0.3f ns", failed, released, $realtime);
    end else begin
      $display("reset_tb: PASS %0d outputs and %0d reads known, checked %0.3f to %0.3f ns",
               OUTPUTS, polls + 5, released, $realtime);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("reset_tb: FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
