// ============================================================================
// pass_sequencer.sv  Symbol pass schedule and pass control
// ============================================================================

module pass_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic [1:0] buffer_full,
  input  logic       engine_done,
  input  logic       equalizer_done,
  input  logic       detector_done,
  output logic [1:0] buffer_release,
  output logic       busy,
  output logic       symbol_done,

  output logic       pass_start,
  output logic [2:0] pass_type,
  output logic [1:0] pass_stage,
  output logic       pass_inverse,
  output logic       rx_select,
  output logic       soft_enable,
  output logic [1:0] pass_iteration
);

  localparam logic [2:0] PassLoad     = 3'd0;
  localparam logic [2:0] PassRadix4   = 3'd2;
  localparam logic [2:0] PassRadix2   = 3'd3;
  localparam logic [2:0] PassDecision = 3'd4;
  localparam logic [2:0] PassResidual = 3'd5;
  localparam logic [2:0] PassCancel   = 3'd6;

  localparam logic [4:0] StepRelease  = 5'd24;
  localparam logic [4:0] StepLast     = 5'd29;

  logic       unit_clk;
  logic       running;
  logic       launch;
  logic       next_buffer;
  logic [4:0] step;
  logic       pass_done;
  logic [2:0] step_type;
  logic [1:0] step_stage;
  logic       step_inverse;
  logic [1:0] step_iteration;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy | (|buffer_full)),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Schedule, steps 0 to 29
  always_comb begin
    if (step < 5'd6) begin
      step_iteration = 2'd0;
    end else if (step < 5'd18) begin
      step_iteration = 2'd1;
    end else begin
      step_iteration = 2'd2;
    end

    case (step)
      5'd0:               step_type = PassLoad;
      5'd5, 5'd17, 5'd29: step_type = PassDecision;
      5'd6, 5'd18:        step_type = PassRadix2;
      5'd11, 5'd23:       step_type = PassResidual;
      5'd12, 5'd24:       step_type = PassCancel;
      default:            step_type = PassRadix4;
    endcase

    case (step)
      5'd2, 5'd8, 5'd14, 5'd20, 5'd26:  step_stage = 2'd1;
      5'd3, 5'd9, 5'd15, 5'd21, 5'd27:  step_stage = 2'd2;
      5'd4, 5'd10, 5'd16, 5'd22, 5'd28: step_stage = 2'd3;
      default:                          step_stage = 2'd0;
    endcase

    step_inverse = (step >= 5'd6 && step <= 5'd10) || (step >= 5'd18 && step <= 5'd22);
  end

  always_comb begin
    case (pass_type)
      PassDecision: pass_done = equalizer_done;
      PassResidual: pass_done = detector_done;
      default:      pass_done = engine_done;
    endcase
  end

  // Sequence control
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      busy           <= 1'b0;
      launch         <= 1'b0;
      step           <= 5'd0;
      next_buffer    <= 1'b0;
      rx_select      <= 1'b0;
      buffer_release <= 2'b00;
      symbol_done    <= 1'b0;
    end else begin
      launch         <= 1'b0;
      buffer_release <= 2'b00;
      symbol_done    <= 1'b0;
      if (!busy && buffer_full[next_buffer]) begin
        running   <= 1'b1;
        busy      <= 1'b1;
        launch    <= 1'b1;
        step      <= 5'd0;
        rx_select <= next_buffer;
      end else if (running && pass_done && !launch && !pass_start) begin
        if (step == StepRelease) begin
          buffer_release <= {rx_select, ~rx_select};
        end
        if (step == StepLast) begin
          running     <= 1'b0;
          symbol_done <= 1'b1;
          next_buffer <= ~next_buffer;
        end else begin
          launch <= 1'b1;
          step   <= step + 5'd1;
        end
      end
      // Busy stays up through the symbol_done pulse, so that the root gate
      // lets the register file count it
      if (symbol_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Pass control, held from one start to the next
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start     <= 1'b0;
      pass_type      <= PassLoad;
      pass_stage     <= 2'd0;
      pass_inverse   <= 1'b0;
      soft_enable    <= 1'b0;
      pass_iteration <= 2'd0;
    end else begin
      pass_start <= launch;
      if (launch) begin
        pass_type      <= step_type;
        pass_stage     <= step_stage;
        pass_inverse   <= step_inverse;
        soft_enable    <= step == StepLast;
        pass_iteration <= step_iteration;
      end
    end
  end

endmodule
