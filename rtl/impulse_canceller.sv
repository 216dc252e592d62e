// ============================================================================
// impulse_canceller.sv  Impulse-noise canceller top level
// ============================================================================

module impulse_canceller #(
  parameter int TRANSFORM_WIDTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic        fe_first,
  input  logic [11:0] fe_data_i,
  input  logic [11:0] fe_data_q,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_free;
  logic clk_core;
  logic bus_clk;
  logic sample_clk;
  logic core_rst_n;
  logic fifo_rst_n;
  logic fifo_read_rst_n;
  logic fifo_write_rst_n;
  logic root_enable;

  assign clk_free   = clk;
  assign fifo_rst_n = rst_n & fe_rst_n;

  clock_mux u_hclk_mux (
    .functional_clk (hclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (bus_clk)
  );

  clock_mux u_fe_clk_mux (
    .functional_clk (fe_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (sample_clk)
  );

  reset_sync u_core_reset (
    .clk        (clk_free),
    .rst_n      (rst_n),
    .request_n  (1'b1),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // The read side takes fe_rst_n on clk edges, so that its state never
  // clears between two edges under the registers of rst_n that it feeds
  reset_sync u_fifo_read_reset (
    .clk        (clk_free),
    .rst_n      (rst_n),
    .request_n  (fe_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fifo_read_rst_n)
  );

  reset_sync u_fifo_write_reset (
    .clk        (sample_clk),
    .rst_n      (fifo_rst_n),
    .request_n  (1'b1),
    .test_mode  (test_mode),
    .sync_rst_n (fifo_write_rst_n)
  );

  clock_gate u_root_gate (
    .clk         (clk_free),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Pass control
  logic         pass_start;
  logic [2:0]   pass_type;
  logic [1:0]   pass_stage;
  logic         pass_inverse;
  logic         rx_select;
  logic         soft_enable;
  logic [1:0]   pass_iteration;
  logic         engine_done;
  logic         equalizer_done;
  logic         detector_done;
  logic [1:0]   buffer_release;
  logic         busy;
  logic         symbol_done;

  // Sample input and receive buffers
  logic [1:0]   buffer_full;
  logic         filling;
  logic         target;
  logic         overrun;
  logic         abandon;
  logic         activity;
  logic         write_valid;
  logic         write_buffer;
  logic [7:0]   write_addr;
  logic         write_half;
  logic [23:0]  write_sample;
  logic         write_pending;
  logic         engine_rx_read_valid;
  logic [7:0]   engine_rx_read_addr;
  logic         detector_rx_read_valid;
  logic [7:0]   detector_rx_read_addr;
  logic [63:0]  rx_read_data;
  logic         rx_buffer0_men;
  logic         rx_buffer0_wen;
  logic         rx_buffer0_ren;
  logic [7:0]   rx_buffer0_addr;
  logic [63:0]  rx_buffer0_din;
  logic [63:0]  rx_buffer0_bm;
  logic [63:0]  rx_buffer0_dout;
  logic         rx_buffer1_men;
  logic         rx_buffer1_wen;
  logic         rx_buffer1_ren;
  logic [7:0]   rx_buffer1_addr;
  logic [63:0]  rx_buffer1_din;
  logic [63:0]  rx_buffer1_bm;
  logic [63:0]  rx_buffer1_dout;

  // Engine
  logic [4:0]   forward_exponent;
  logic [4:0]   inverse_exponent;
  logic         cancel_valid;
  logic [7:0]   cancel_index;
  logic [23:0]  cancel_sample0;
  logic [23:0]  cancel_sample1;
  logic [3:0]   bank_a_men;
  logic [3:0]   bank_a_ren;
  logic [31:0]  bank_a_addr;
  logic [127:0] bank_a_dout;
  logic [3:0]   bank_b_men;
  logic [3:0]   bank_b_wen;
  logic [31:0]  bank_b_addr;
  logic [127:0] bank_b_din;

  // Random port of the working memory, shared by two requesters
  logic         equalizer_user_read_valid;
  logic         equalizer_user_read_frame;
  logic [8:0]   equalizer_user_read_position0;
  logic [8:0]   equalizer_user_read_position1;
  logic         equalizer_user_read_second;
  logic         detector_user_read_valid;
  logic         detector_user_read_frame;
  logic [8:0]   detector_user_read_position0;
  logic [8:0]   detector_user_read_position1;
  logic         detector_user_read_second;
  logic [31:0]  user_read_data0;
  logic [31:0]  user_read_data1;
  logic         user_write_valid;
  logic         user_write_frame;
  logic [8:0]   user_write_position;
  logic [31:0]  user_write_data;

  // Equalizer memories and window
  logic         channel_men;
  logic         channel_wen;
  logic         channel_ren;
  logic [8:0]   channel_addr;
  logic [31:0]  channel_din;
  logic [31:0]  channel_bm;
  logic [31:0]  channel_dout;
  logic         tone_men;
  logic         tone_wen;
  logic         tone_ren;
  logic [8:0]   tone_addr;
  logic [15:0]  tone_din;
  logic [15:0]  tone_bm;
  logic [15:0]  tone_dout;
  logic         window_valid;
  logic         window_memory;
  logic         window_write;
  logic [8:0]   window_addr;
  logic [31:0]  window_wdata;
  logic         window_done;
  logic [31:0]  window_rdata;
  logic         window_activity;

  // Detector
  logic         residual_men;
  logic         residual_wen;
  logic         residual_ren;
  logic [7:0]   residual_addr;
  logic [63:0]  residual_din;
  logic [63:0]  residual_bm;
  logic [63:0]  residual_dout;
  logic [9:0]   impulse_count;
  logic         impulse_valid;

  // Registers
  logic         run;
  logic [7:0]   alpha;
  logic [4:0]   energy_shift;
  logic [4:0]   soft_shift;
  logic [5:0]   residual_shift;

  assign root_enable = busy | buffer_full[0] | buffer_full[1] | activity
                     | write_pending | window_activity | soft_valid;

  // ==========================================================================
  // Units
  // ==========================================================================

  sample_input u_sample_input (
    .fe_clk         (sample_clk),
    .fe_rst_n       (fifo_write_rst_n),
    .fe_valid       (fe_valid),
    .fe_first       (fe_first),
    .fe_data_i      (fe_data_i),
    .fe_data_q      (fe_data_q),
    .fe_ready       (fe_ready),
    .clk            (clk_free),
    .rst_n          (core_rst_n),
    .fifo_rst_n     (fifo_read_rst_n),
    .test_enable    (scan_en),
    .run            (run),
    .buffer_release (buffer_release),
    .buffer_full    (buffer_full),
    .filling        (filling),
    .target         (target),
    .overrun        (overrun),
    .abandon        (abandon),
    .activity       (activity),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_addr     (write_addr),
    .write_half     (write_half),
    .write_sample   (write_sample)
  );

  rx_buffer_port u_rx_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_addr    (write_addr),
    .write_half    (write_half),
    .write_sample  (write_sample),
    .write_pending (write_pending),
    .read_valid    (engine_rx_read_valid | detector_rx_read_valid),
    .read_buffer   (rx_select),
    .read_addr     (engine_rx_read_addr | detector_rx_read_addr),
    .read_data     (rx_read_data),
    .buffer0_men   (rx_buffer0_men),
    .buffer0_wen   (rx_buffer0_wen),
    .buffer0_ren   (rx_buffer0_ren),
    .buffer0_addr  (rx_buffer0_addr),
    .buffer0_din   (rx_buffer0_din),
    .buffer0_bm    (rx_buffer0_bm),
    .buffer0_dout  (rx_buffer0_dout),
    .buffer1_men   (rx_buffer1_men),
    .buffer1_wen   (rx_buffer1_wen),
    .buffer1_ren   (rx_buffer1_ren),
    .buffer1_addr  (rx_buffer1_addr),
    .buffer1_din   (rx_buffer1_din),
    .buffer1_bm    (rx_buffer1_bm),
    .buffer1_dout  (rx_buffer1_dout)
  );

  pass_sequencer u_pass_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .buffer_full    (buffer_full),
    .engine_done    (engine_done),
    .equalizer_done (equalizer_done),
    .detector_done  (detector_done),
    .buffer_release (buffer_release),
    .busy           (busy),
    .symbol_done    (symbol_done),
    .pass_start     (pass_start),
    .pass_type      (pass_type),
    .pass_stage     (pass_stage),
    .pass_inverse   (pass_inverse),
    .rx_select      (rx_select),
    .soft_enable    (soft_enable),
    .pass_iteration (pass_iteration)
  );

  fft_engine #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_fft_engine (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .pass_start          (pass_start),
    .pass_type           (pass_type),
    .pass_stage          (pass_stage),
    .pass_inverse        (pass_inverse),
    .rx_select           (rx_select),
    .soft_enable         (soft_enable),
    .pass_iteration      (pass_iteration),
    .done                (engine_done),
    .forward_exponent    (forward_exponent),
    .inverse_exponent    (inverse_exponent),
    .rx_read_valid       (engine_rx_read_valid),
    .rx_read_addr        (engine_rx_read_addr),
    .rx_read_data        (rx_read_data),
    .cancel_valid        (cancel_valid),
    .cancel_index        (cancel_index),
    .cancel_sample0      (cancel_sample0),
    .cancel_sample1      (cancel_sample1),
    .user_read_valid     (equalizer_user_read_valid | detector_user_read_valid),
    .user_read_frame     (equalizer_user_read_frame | detector_user_read_frame),
    .user_read_position0 (equalizer_user_read_position0 | detector_user_read_position0),
    .user_read_position1 (equalizer_user_read_position1 | detector_user_read_position1),
    .user_read_second    (equalizer_user_read_second | detector_user_read_second),
    .user_read_data0     (user_read_data0),
    .user_read_data1     (user_read_data1),
    .user_write_valid    (user_write_valid),
    .user_write_frame    (user_write_frame),
    .user_write_position (user_write_position),
    .user_write_data     (user_write_data),
    .bank_a_men          (bank_a_men),
    .bank_a_ren          (bank_a_ren),
    .bank_a_addr         (bank_a_addr),
    .bank_a_dout         (bank_a_dout),
    .bank_b_men          (bank_b_men),
    .bank_b_wen          (bank_b_wen),
    .bank_b_addr         (bank_b_addr),
    .bank_b_din          (bank_b_din)
  );

  equalizer #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_equalizer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .pass_start          (pass_start),
    .pass_type           (pass_type),
    .pass_stage          (pass_stage),
    .pass_inverse        (pass_inverse),
    .rx_select           (rx_select),
    .soft_enable         (soft_enable),
    .pass_iteration      (pass_iteration),
    .done                (equalizer_done),
    .forward_exponent    (forward_exponent),
    .energy_shift        (energy_shift),
    .soft_shift          (soft_shift),
    .soft_valid          (soft_valid),
    .soft_ready          (soft_ready),
    .soft_data           (soft_data),
    .user_read_valid     (equalizer_user_read_valid),
    .user_read_frame     (equalizer_user_read_frame),
    .user_read_position0 (equalizer_user_read_position0),
    .user_read_position1 (equalizer_user_read_position1),
    .user_read_second    (equalizer_user_read_second),
    .user_read_data0     (user_read_data0),
    .user_read_data1     (user_read_data1),
    .user_write_valid    (user_write_valid),
    .user_write_frame    (user_write_frame),
    .user_write_position (user_write_position),
    .user_write_data     (user_write_data),
    .channel_men         (channel_men),
    .channel_wen         (channel_wen),
    .channel_ren         (channel_ren),
    .channel_addr        (channel_addr),
    .channel_din         (channel_din),
    .channel_bm          (channel_bm),
    .channel_dout        (channel_dout),
    .tone_men            (tone_men),
    .tone_wen            (tone_wen),
    .tone_ren            (tone_ren),
    .tone_addr           (tone_addr),
    .tone_din            (tone_din),
    .tone_bm             (tone_bm),
    .tone_dout           (tone_dout),
    .window_valid        (window_valid),
    .window_memory       (window_memory),
    .window_write        (window_write),
    .window_addr         (window_addr),
    .window_wdata        (window_wdata),
    .window_done         (window_done),
    .window_rdata        (window_rdata)
  );

  impulse_detector #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_impulse_detector (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .pass_start          (pass_start),
    .pass_type           (pass_type),
    .pass_stage          (pass_stage),
    .pass_inverse        (pass_inverse),
    .rx_select           (rx_select),
    .soft_enable         (soft_enable),
    .pass_iteration      (pass_iteration),
    .done                (detector_done),
    .inverse_exponent    (inverse_exponent),
    .residual_shift      (residual_shift),
    .alpha               (alpha),
    .impulse_count       (impulse_count),
    .impulse_valid       (impulse_valid),
    .rx_read_valid       (detector_rx_read_valid),
    .rx_read_addr        (detector_rx_read_addr),
    .rx_read_data        (rx_read_data),
    .user_read_valid     (detector_user_read_valid),
    .user_read_frame     (detector_user_read_frame),
    .user_read_position0 (detector_user_read_position0),
    .user_read_position1 (detector_user_read_position1),
    .user_read_second    (detector_user_read_second),
    .user_read_data0     (user_read_data0),
    .user_read_data1     (user_read_data1),
    .residual_men        (residual_men),
    .residual_wen        (residual_wen),
    .residual_ren        (residual_ren),
    .residual_addr       (residual_addr),
    .residual_din        (residual_din),
    .residual_bm         (residual_bm),
    .residual_dout       (residual_dout),
    .cancel_valid        (cancel_valid),
    .cancel_index        (cancel_index),
    .cancel_sample0      (cancel_sample0),
    .cancel_sample1      (cancel_sample1)
  );

  ahb_slave #(
    .TRANSFORM_WIDTH (TRANSFORM_WIDTH)
  ) u_ahb_slave (
    .hclk             (bus_clk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .clk_free         (clk_free),
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .run              (run),
    .alpha            (alpha),
    .energy_shift     (energy_shift),
    .soft_shift       (soft_shift),
    .residual_shift   (residual_shift),
    .window_valid     (window_valid),
    .window_memory    (window_memory),
    .window_write     (window_write),
    .window_addr      (window_addr),
    .window_wdata     (window_wdata),
    .window_done      (window_done),
    .window_rdata     (window_rdata),
    .window_activity  (window_activity),
    .busy             (busy),
    .buffer_full      (buffer_full),
    .filling          (filling),
    .target           (target),
    .symbol_done      (symbol_done),
    .overrun          (overrun),
    .abandon          (abandon),
    .impulse_count    (impulse_count),
    .impulse_valid    (impulse_valid),
    .pass_iteration   (pass_iteration),
    .forward_exponent (forward_exponent),
    .inverse_exponent (inverse_exponent)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_256x64 u_rx_buffer0 (
    .clk  (clk_core),
    .men  (rx_buffer0_men),
    .wen  (rx_buffer0_wen),
    .ren  (rx_buffer0_ren),
    .addr (rx_buffer0_addr),
    .din  (rx_buffer0_din),
    .bm   (rx_buffer0_bm),
    .dout (rx_buffer0_dout)
  );

  sram_256x64 u_rx_buffer1 (
    .clk  (clk_core),
    .men  (rx_buffer1_men),
    .wen  (rx_buffer1_wen),
    .ren  (rx_buffer1_ren),
    .addr (rx_buffer1_addr),
    .din  (rx_buffer1_din),
    .bm   (rx_buffer1_bm),
    .dout (rx_buffer1_dout)
  );

  sram_256x64 u_residual_buffer (
    .clk  (clk_core),
    .men  (residual_men),
    .wen  (residual_wen),
    .ren  (residual_ren),
    .addr (residual_addr),
    .din  (residual_din),
    .bm   (residual_bm),
    .dout (residual_dout)
  );

  sram_256x32_dual u_fft_bank0 (
    .a_clk  (clk_core),
    .a_men  (bank_a_men[0]),
    .a_ren  (bank_a_ren[0]),
    .a_addr (bank_a_addr[7:0]),
    .a_dout (bank_a_dout[31:0]),
    .b_clk  (clk_core),
    .b_men  (bank_b_men[0]),
    .b_wen  (bank_b_wen[0]),
    .b_addr (bank_b_addr[7:0]),
    .b_din  (bank_b_din[31:0]),
    .b_bm   ({32{1'b1}})
  );

  sram_256x32_dual u_fft_bank1 (
    .a_clk  (clk_core),
    .a_men  (bank_a_men[1]),
    .a_ren  (bank_a_ren[1]),
    .a_addr (bank_a_addr[15:8]),
    .a_dout (bank_a_dout[63:32]),
    .b_clk  (clk_core),
    .b_men  (bank_b_men[1]),
    .b_wen  (bank_b_wen[1]),
    .b_addr (bank_b_addr[15:8]),
    .b_din  (bank_b_din[63:32]),
    .b_bm   ({32{1'b1}})
  );

  sram_256x32_dual u_fft_bank2 (
    .a_clk  (clk_core),
    .a_men  (bank_a_men[2]),
    .a_ren  (bank_a_ren[2]),
    .a_addr (bank_a_addr[23:16]),
    .a_dout (bank_a_dout[95:64]),
    .b_clk  (clk_core),
    .b_men  (bank_b_men[2]),
    .b_wen  (bank_b_wen[2]),
    .b_addr (bank_b_addr[23:16]),
    .b_din  (bank_b_din[95:64]),
    .b_bm   ({32{1'b1}})
  );

  sram_256x32_dual u_fft_bank3 (
    .a_clk  (clk_core),
    .a_men  (bank_a_men[3]),
    .a_ren  (bank_a_ren[3]),
    .a_addr (bank_a_addr[31:24]),
    .a_dout (bank_a_dout[127:96]),
    .b_clk  (clk_core),
    .b_men  (bank_b_men[3]),
    .b_wen  (bank_b_wen[3]),
    .b_addr (bank_b_addr[31:24]),
    .b_din  (bank_b_din[127:96]),
    .b_bm   ({32{1'b1}})
  );

  sram_512x32 u_channel_memory (
    .clk  (clk_core),
    .men  (channel_men),
    .wen  (channel_wen),
    .ren  (channel_ren),
    .addr (channel_addr),
    .din  (channel_din),
    .bm   (channel_bm),
    .dout (channel_dout)
  );

  sram_512x16 u_tone_memory (
    .clk  (clk_core),
    .men  (tone_men),
    .wen  (tone_wen),
    .ren  (tone_ren),
    .addr (tone_addr),
    .din  (tone_din),
    .bm   (tone_bm),
    .dout (tone_dout)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every stage behind the root gate that holds valid data keeps it open
  a_root_write_request: assert property (@(posedge clk_free) !write_valid || root_enable);
  a_root_write_pending: assert property (@(posedge clk_free) !write_pending || root_enable);
  a_root_sample_event:  assert property (@(posedge clk_free) !(overrun || abandon) || root_enable);
  a_root_window:        assert property (@(posedge clk_free) !window_valid || root_enable);
  a_root_soft_output:   assert property (@(posedge clk_free) !soft_valid || root_enable);
  a_root_symbol_done:   assert property (@(posedge clk_free) !symbol_done || root_enable);
  a_root_pass_start:    assert property (@(posedge clk_free) !pass_start || root_enable);

endmodule
