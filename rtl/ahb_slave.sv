// ============================================================================
// ahb_slave.sv  AHB-Lite slave with core handshake
// ============================================================================

module ahb_slave #(
  parameter int TRANSFORM_WIDTH = 12
) (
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

  input  logic        clk_free,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        run,
  output logic [7:0]  alpha,
  output logic [4:0]  energy_shift,
  output logic [4:0]  soft_shift,
  output logic [5:0]  residual_shift,

  output logic        window_valid,
  output logic        window_memory,
  output logic        window_write,
  output logic [8:0]  window_addr,
  output logic [31:0] window_wdata,
  input  logic        window_done,
  input  logic [31:0] window_rdata,
  output logic        window_activity,

  input  logic        busy,
  input  logic [1:0]  buffer_full,
  input  logic        filling,
  input  logic        target,
  input  logic        symbol_done,
  input  logic        overrun,
  input  logic        abandon,
  input  logic [9:0]  impulse_count,
  input  logic        impulse_valid,
  input  logic [1:0]  pass_iteration,
  input  logic [4:0]  forward_exponent,
  input  logic [4:0]  inverse_exponent
);

  // Core handshake states, Gray coded so that the bus side can sample both
  // bits at once. The bus side's synchronizer resets to Return, which keeps
  // the first transfer after hresetn waiting until the real state is seen.
  localparam logic [1:0] StateIdle   = 2'b01;
  localparam logic [1:0] StateAccess = 2'b11;
  localparam logic [1:0] StateAck    = 2'b10;
  localparam logic [1:0] StateReturn = 2'b00;

  localparam logic [31:0] Identifier = {16'h4943, 8'h02, 8'(TRANSFORM_WIDTH)};

  logic        transfer;
  logic        transfer_error;
  logic        transfer_local;
  logic        pending;
  logic        request;
  logic        handshake_start;
  logic        held_clk;
  logic [10:0] phase_addr;
  logic        phase_write;
  logic [10:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [1:0]  state_synced;
  logic        core_ready_synced;
  logic        irq_synced;
  logic        irq_level;
  logic        request_synced;
  logic [1:0]  state;
  logic        core_ready;
  logic        access_start;
  logic        access_done;
  logic [31:0] response_data;

  // ==========================================================================
  // Bus side
  // ==========================================================================

  assign transfer       = hsel & hready & htrans[1];
  assign transfer_error = hsize != 3'd2 || haddr[1:0] != 2'd0 || haddr[12:11] == 2'd3;
  assign transfer_local = haddr[12:3] == 10'd0;

  sync_2ff #(.WIDTH(2)) u_sync_state (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (state),
    .q     (state_synced)
  );

  sync_2ff u_sync_core_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  sync_2ff u_sync_irq (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq_synced)
  );

  assign handshake_start = pending & ~request & (state_synced == StateIdle) & core_ready_synced;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      pending   <= 1'b0;
      request   <= 1'b0;
      irq       <= 1'b0;
    end else begin
      irq <= irq_synced;
      if (!hreadyout && hresp) begin
        // Second cycle of an ERROR response
        hreadyout <= 1'b1;
      end else if (pending) begin
        if (!request) begin
          if (handshake_start) begin
            request <= 1'b1;
          end else if (state_synced == StateIdle) begin
            pending <= 1'b0;
            hresp   <= 1'b1;
          end
        end else if (!core_ready_synced) begin
          request <= 1'b0;
          pending <= 1'b0;
          hresp   <= 1'b1;
        end else if (state_synced == StateAck) begin
          request   <= 1'b0;
          pending   <= 1'b0;
          hreadyout <= 1'b1;
          hrdata    <= response_data;
        end
      end else begin
        hresp <= 1'b0;
        if (transfer) begin
          if (transfer_error) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer_local) begin
            hrdata <= haddr[2] ? {31'd0, core_ready_synced} : Identifier;
          end else begin
            hreadyout <= 1'b0;
            pending   <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_addr  <= haddr[12:2];
      phase_write <= hwrite;
    end
  end

  // Held access, deliberately without reset: hresetn must not change the
  // address or data of a handshake that the core may still be serving
  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (handshake_start),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr  <= phase_addr;
    held_write <= phase_write;
    held_wdata <= hwdata;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  sync_2ff u_sync_request (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      state        <= StateIdle;
      access_start <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      core_ready   <= 1'b1;
      access_start <= 1'b0;
      case (state)
        StateIdle: begin
          if (request_synced) begin
            state        <= StateAccess;
            access_start <= 1'b1;
          end
        end
        StateAccess: begin
          if (access_done) begin
            state <= StateAck;
          end
        end
        StateAck: begin
          if (!request_synced) begin
            state <= StateReturn;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  assign window_activity = request_synced | (state != StateIdle);

  register_file u_register_file (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .access_start     (access_start),
    .access_addr      (held_addr),
    .access_write     (held_write),
    .access_wdata     (held_wdata),
    .access_done      (access_done),
    .response_data    (response_data),
    .irq_level        (irq_level),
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

endmodule
