// ============================================================================
// register_file.sv  Core registers, counters and window forwarding
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access_start,
  input  logic [10:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] response_data,
  output logic        irq_level,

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

  localparam logic [8:0] AddrCtrl         = 9'h004;
  localparam logic [8:0] AddrAlpha        = 9'h005;
  localparam logic [8:0] AddrShifts       = 9'h006;
  localparam logic [8:0] AddrStatus       = 9'h008;
  localparam logic [8:0] AddrIrqStatus    = 9'h009;
  localparam logic [8:0] AddrIrqEnable    = 9'h00A;
  localparam logic [8:0] AddrSymbolCount  = 9'h00C;
  localparam logic [8:0] AddrOverrunCount = 9'h00D;
  localparam logic [8:0] AddrImpulseCount = 9'h00E;
  localparam logic [8:0] AddrExponents    = 9'h00F;
  localparam logic [8:0] AddrAbandonCount = 9'h011;

  logic        unit_clk;
  logic        unit_enable;
  logic        capture_clk;
  logic        response_clk;
  logic        active;
  logic [1:0]  region;
  logic [8:0]  word;
  logic        register_access;
  logic        register_write;
  logic        response_load;
  logic [31:0] register_rdata;
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [15:0] symbol_count;
  logic [15:0] overrun_count;
  logic [15:0] abandon_count;
  logic [9:0]  impulse_count1;
  logic [9:0]  impulse_count2;
  logic [4:0]  exponent_forward;
  logic [4:0]  exponent_inverse;
  logic [4:0]  inverse_hold;

  assign unit_enable = access_start | active | access_done | symbol_done | overrun | abandon | impulse_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Access capture from the bus side's held registers
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      region       <= 2'd0;
      window_write <= 1'b0;
    end else begin
      region       <= access_addr[10:9];
      window_write <= access_write;
    end
  end

  always_ff @(posedge capture_clk) begin
    word         <= access_addr[8:0];
    window_wdata <= access_wdata;
  end

  assign window_memory = region[1];
  assign window_addr   = word;

  // Access sequence
  assign register_access = active & ~window_valid & (region == 2'd0);
  assign register_write  = register_access & window_write;
  assign response_load   = register_access | (window_valid & window_done);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      window_valid <= 1'b0;
      access_done  <= 1'b0;
    end else begin
      access_done <= response_load;
      if (access_start) begin
        active <= 1'b1;
      end else if (response_load) begin
        active <= 1'b0;
      end
      if (active && !window_valid && region != 2'd0) begin
        window_valid <= 1'b1;
      end else if (window_done) begin
        window_valid <= 1'b0;
      end
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= window_valid ? window_rdata : register_rdata;
  end

  // Register read
  always_comb begin
    register_rdata = 32'd0;
    case (word)
      AddrCtrl:         register_rdata = {31'd0, run};
      AddrAlpha:        register_rdata = {24'd0, alpha};
      AddrShifts:       register_rdata = {10'd0, residual_shift, 3'd0, soft_shift, 3'd0, energy_shift};
      AddrStatus:       register_rdata = {27'd0, target, filling, buffer_full, busy};
      AddrIrqStatus:    register_rdata = {29'd0, irq_status};
      AddrIrqEnable:    register_rdata = {29'd0, irq_enable};
      AddrSymbolCount:  register_rdata = {16'd0, symbol_count};
      AddrOverrunCount: register_rdata = {16'd0, overrun_count};
      AddrImpulseCount: register_rdata = {6'd0, impulse_count2, 6'd0, impulse_count1};
      AddrExponents:    register_rdata = {19'd0, exponent_inverse, 3'd0, exponent_forward};
      AddrAbandonCount: register_rdata = {16'd0, abandon_count};
      default:          register_rdata = 32'd0;
    endcase
  end

  // Control registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      alpha          <= 8'h40;
      energy_shift   <= 5'd0;
      soft_shift     <= 5'd0;
      residual_shift <= 6'd0;
    end else if (register_write) begin
      case (word)
        AddrCtrl: begin
          run <= window_wdata[0];
        end
        AddrAlpha: begin
          alpha <= window_wdata[7:0];
        end
        AddrShifts: begin
          energy_shift   <= window_wdata[4:0];
          soft_shift     <= window_wdata[12:8];
          residual_shift <= window_wdata[21:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupts, the event wins over a clear in the same cycle
  always_comb begin
    irq_status_next = irq_status | {abandon, overrun, symbol_done};
    irq_enable_next = irq_enable;
    if (register_write && word == AddrIrqStatus) begin
      irq_status_next = (irq_status & ~window_wdata[2:0]) | {abandon, overrun, symbol_done};
    end
    if (register_write && word == AddrIrqEnable) begin
      irq_enable_next = window_wdata[2:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level  <= |(irq_status_next & irq_enable_next);
    end
  end

  // Counters and symbol results
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count     <= 16'd0;
      overrun_count    <= 16'd0;
      abandon_count    <= 16'd0;
      impulse_count1   <= 10'd0;
      impulse_count2   <= 10'd0;
      exponent_forward <= 5'd0;
      exponent_inverse <= 5'd0;
      inverse_hold     <= 5'd0;
    end else begin
      if (symbol_done) begin
        symbol_count     <= symbol_count + 16'd1;
        exponent_forward <= forward_exponent;
        exponent_inverse <= inverse_hold;
      end
      if (overrun) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (abandon) begin
        abandon_count <= abandon_count + 16'd1;
      end
      // The frame-1 exponent still holds eX of the residual pass when the
      // cancel pass of iteration 2 reports, but the last decision pass
      // overwrites it before symbol_done
      if (impulse_valid && pass_iteration == 2'd1) begin
        impulse_count1 <= impulse_count;
      end
      if (impulse_valid && pass_iteration == 2'd2) begin
        impulse_count2 <= impulse_count;
        inverse_hold   <= inverse_exponent;
      end
    end
  end

endmodule
