// ============================================================================
// fft_engine.sv  Memory-based radix-4 transform engine
// ============================================================================

module fft_engine #(
  parameter int TRANSFORM_WIDTH = 12
) (
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         test_enable,

  input  logic         pass_start,
  input  logic [2:0]   pass_type,
  input  logic [1:0]   pass_stage,
  input  logic         pass_inverse,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rx_select,
  input  logic         soft_enable,
  input  logic [1:0]   pass_iteration,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic [4:0]   forward_exponent,
  output logic [4:0]   inverse_exponent,

  output logic         rx_read_valid,
  output logic [7:0]   rx_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rx_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         cancel_valid,
  input  logic [7:0]   cancel_index,
  input  logic [23:0]  cancel_sample0,
  input  logic [23:0]  cancel_sample1,

  input  logic         user_read_valid,
  input  logic         user_read_frame,
  input  logic [8:0]   user_read_position0,
  input  logic [8:0]   user_read_position1,
  input  logic         user_read_second,
  output logic [31:0]  user_read_data0,
  output logic [31:0]  user_read_data1,
  input  logic         user_write_valid,
  input  logic         user_write_frame,
  input  logic [8:0]   user_write_position,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  user_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]   bank_a_men,
  output logic [3:0]   bank_a_ren,
  output logic [31:0]  bank_a_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bank_a_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   bank_b_men,
  output logic [3:0]   bank_b_wen,
  output logic [31:0]  bank_b_addr,
  output logic [127:0] bank_b_din
);

  localparam int Width     = TRANSFORM_WIDTH;
  localparam int LoadShift = 14 - Width;
  localparam int Stages    = 10;

  localparam logic [2:0] PassLoad     = 3'd0;
  localparam logic [2:0] PassRadix4   = 3'd2;
  localparam logic [2:0] PassRadix2   = 3'd3;
  localparam logic [2:0] PassDecision = 3'd4;
  localparam logic [2:0] PassCancel   = 3'd6;

  // Token stages: 0 read address, 1 SRAM read, 2 read register, 3 butterfly
  // input, 4 and 5 adders, 6 to 8 multiplier, 9 write register
  localparam int Input = 3;
  localparam int Write = 9;

  logic                  unit_clk;
  logic                  gate_enable;
  logic                  pipeline_clk;
  logic                  pipeline_enable;

  logic                  engine_start;
  logic                  peak_clear;
  logic [1:0]            start_shift;
  logic                  busy;
  logic                  mode_load;
  logic                  mode_cancel;
  logic                  mode_radix4;
  logic                  mode_radix2;
  logic                  mode_stream;
  logic [1:0]            stage;
  logic                  inverse;
  logic [1:0]            block_shift;
  logic [Width-2:0]      peak;
  logic [Width-2:0]      peak_update;
  logic                  issuing;
  logic [7:0]            count;
  logic                  issue_last;
  logic                  issue_valid;
  logic                  request_last;
  logic                  cancel_accept;
  logic                  pass_end;

  logic [Stages-1:0]     token_valid;
  logic [Stages-1:0]     token_last;
  logic [7:0]            token_index [Write];

  logic [3:0][7:0]       read_plan_address;
  logic [3:0]            read_plan_enable;
  logic [1:0]            read_base_bank;
  logic [1:0]            user_bank0;
  logic [1:0]            user_bank1;
  logic [3:0]            next_read_enable;
  logic [3:0][7:0]       next_read_address;
  logic [3:0][1:0]       next_lane_select;
  logic [3:0][1:0]       lane_select [3];
  logic [2:0]            user_read_stage;

  logic [3:0][Width-1:0] read_re;
  logic [3:0][Width-1:0] read_im;
  logic [23:0]           load_sample0;
  logic [23:0]           load_sample1;
  logic [3:0][Width-1:0] next_input_re;
  logic [3:0][Width-1:0] next_input_im;
  logic [3:0][Width-1:0] input_re;
  logic [3:0][Width-1:0] input_im;
  logic [3:0][Width-1:0] butterfly_re;
  logic [3:0][Width-1:0] butterfly_im;

  logic [6:0]            twiddle_base;
  logic [3:1][8:0]       next_twiddle_index;
  logic [3:1][8:0]       twiddle_index;
  logic [8:0]            first_twiddle_index;
  logic [3:1][20:0]      twiddle_re_digits;
  logic [3:1][20:0]      twiddle_im_digits;

  logic [Width-1:0]      delay_re [3];
  logic [Width-1:0]      delay_im [3];
  logic [3:0][Width-1:0] lane_re;
  logic [3:0][Width-1:0] lane_im;

  logic [3:0][7:0]       write_plan_address;
  logic [3:0]            write_plan_enable;
  logic [1:0]            write_base_bank;
  logic [3:0][7:0]       plan_address;
  logic [3:0]            plan_enable;
  logic [3:0][1:0]       plan_lane;
  logic [1:0]            user_write_bank;
  logic [3:0]            next_write_enable;
  logic [3:0][7:0]       next_write_address;
  logic [3:0][Width-1:0] next_write_re;
  logic [3:0][Width-1:0] next_write_im;
  logic [3:0][Width-1:0] write_re;
  logic [3:0][Width-1:0] write_im;

  // Bank and bus words hold each part sign-extended to 16 bits
  function automatic logic [15:0] extend(input logic [Width-1:0] value);
    return 16'(signed'(value));
  endfunction

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign gate_enable = pass_start | busy | done | user_read_valid | user_write_valid
                     | (|user_read_stage) | (|bank_b_men);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // The token index, twiddle, butterfly, multiplier and delay registers
  // load only in cycles that carry a token into or along the pipeline, up
  // to stage 8. The read and write registers stay on the unit clock, since
  // the user ports pass through them.
  assign pipeline_enable = issue_valid | rx_read_valid | cancel_accept | (|token_valid[Write-2:0]);

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================

  assign engine_start = pass_start & (pass_type == PassLoad || pass_type == PassCancel
                                      || pass_type == PassRadix4 || pass_type == PassRadix2);
  assign peak_clear   = engine_start | (pass_start & pass_type == PassDecision);
  assign mode_stream  = mode_load | mode_cancel;
  assign issue_valid  = issuing & (mode_radix4 | mode_radix2);
  assign issue_last   = mode_load ? (count == 8'd255) : (count[6:0] == 7'd127);
  assign cancel_accept = cancel_valid & mode_cancel;
  assign pass_end     = token_valid[Write] & token_last[Write];

  // Block shift from the peak of the previous pass, headroom 3 or 2 bits
  always_comb begin
    start_shift = 2'd0;
    if (pass_type == PassRadix4) begin
      if (peak[Width-2]) begin
        start_shift = 2'd3;
      end else if (peak[Width-3]) begin
        start_shift = 2'd2;
      end else if (peak[Width-4]) begin
        start_shift = 2'd1;
      end
    end else if (pass_type == PassRadix2) begin
      if (peak[Width-2]) begin
        start_shift = 2'd2;
      end else if (peak[Width-3]) begin
        start_shift = 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      mode_load   <= 1'b0;
      mode_cancel <= 1'b0;
      mode_radix4 <= 1'b0;
      mode_radix2 <= 1'b0;
      stage       <= 2'd0;
      inverse     <= 1'b0;
      block_shift <= 2'd0;
      issuing     <= 1'b0;
      count       <= 8'd0;
      done        <= 1'b0;
    end else begin
      done <= pass_end;
      if (engine_start) begin
        busy        <= 1'b1;
        mode_load   <= pass_type == PassLoad;
        mode_cancel <= pass_type == PassCancel;
        mode_radix4 <= pass_type == PassRadix4;
        mode_radix2 <= pass_type == PassRadix2;
        stage       <= pass_stage;
        inverse     <= pass_inverse;
        block_shift <= start_shift;
        issuing     <= pass_type != PassCancel;
        count       <= 8'd0;
      end else begin
        if (issuing || cancel_accept) begin
          count <= count + 8'd1;
        end
        if (issuing && issue_last) begin
          issuing <= 1'b0;
        end
        // Modes and shift drop at the end, so user reads see raw words
        if (pass_end) begin
          busy        <= 1'b0;
          mode_load   <= 1'b0;
          mode_cancel <= 1'b0;
          mode_radix4 <= 1'b0;
          mode_radix2 <= 1'b0;
          block_shift <= 2'd0;
        end
      end
    end
  end

  // Exponents
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_exponent <= 5'd0;
      inverse_exponent <= 5'd0;
    end else if (pass_start) begin
      case (pass_type)
        PassLoad, PassCancel: begin
          forward_exponent <= 5'(LoadShift);
        end
        PassRadix4, PassRadix2: begin
          if (pass_inverse) begin
            inverse_exponent <= inverse_exponent + 5'(start_shift);
          end else begin
            forward_exponent <= forward_exponent + 5'(start_shift);
          end
        end
        PassDecision: begin
          inverse_exponent <= 5'(LoadShift + 1);
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Butterfly tokens
  // ==========================================================================

  // A load requests its receive word one cycle ahead of token stage 0, so
  // that the word arrives with the bank read data of other passes
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_read_valid <= 1'b0;
      rx_read_addr  <= 8'd0;
      request_last  <= 1'b0;
    end else begin
      rx_read_valid <= issuing & mode_load;
      rx_read_addr  <= (issuing & mode_load) ? count : 8'd0;
      request_last  <= issue_last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_last  <= '0;
    end else begin
      token_valid[0] <= mode_load ? rx_read_valid : issue_valid;
      token_last[0]  <= mode_load ? request_last : issue_last;
      for (int position = 1; position < Stages; position++) begin
        token_valid[position] <= token_valid[position-1];
        token_last[position]  <= token_last[position-1];
      end
      // The cancel stream enters at the butterfly input
      if (mode_cancel) begin
        token_valid[Input] <= cancel_accept;
        token_last[Input]  <= count == 8'd255;
      end
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < Write; position++) begin
        token_index[position] <= 8'd0;
      end
    end else begin
      token_index[0] <= mode_load ? rx_read_addr : count;
      for (int position = 1; position < Write; position++) begin
        token_index[position] <= token_index[position-1];
      end
      if (mode_cancel) begin
        token_index[Input] <= cancel_index;
      end
    end
  end

  // ==========================================================================
  // Read address stage
  // ==========================================================================

  address_generator u_read_address (
    .radix4       (mode_radix4),
    .radix2       (mode_radix2),
    .stage        (stage),
    .frame        (inverse),
    .index        (count),
    .bank_address (read_plan_address),
    .bank_enable  (read_plan_enable),
    .base_bank    (read_base_bank)
  );

  bank_select u_user_bank0 (
    .position (user_read_position0),
    .bank     (user_bank0)
  );

  bank_select u_user_bank1 (
    .position (user_read_position1),
    .bank     (user_bank1)
  );

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (busy) begin
        next_read_enable[bank]  = issue_valid & read_plan_enable[bank];
        next_read_address[bank] = read_plan_address[bank];
      end else begin
        next_read_enable[bank]  = user_read_valid & ((user_bank0 == 2'(bank))
                                  | (user_read_second & (user_bank1 == 2'(bank))));
        next_read_address[bank] = (user_bank0 == 2'(bank)) ? {user_read_frame, user_read_position0[8:2]}
                                                           : {user_read_frame, user_read_position1[8:2]};
      end
    end
    // Radix-2 lanes hold n, n+128, n+256 and n+384, whose banks are the base
    // bank plus 0, 2, 1 and 3
    if (busy) begin
      next_lane_select[0] = read_base_bank;
      next_lane_select[1] = read_base_bank + (mode_radix2 ? 2'd2 : 2'd1);
      next_lane_select[2] = read_base_bank + (mode_radix2 ? 2'd1 : 2'd2);
      next_lane_select[3] = read_base_bank + 2'd3;
    end else begin
      next_lane_select[0] = user_bank0;
      next_lane_select[1] = user_bank1;
      next_lane_select[2] = 2'd2;
      next_lane_select[3] = 2'd3;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_men      <= 4'd0;
      bank_a_ren      <= 4'd0;
      bank_a_addr     <= '0;
      user_read_stage <= 3'd0;
      for (int position = 0; position < 3; position++) begin
        lane_select[position] <= '0;
      end
    end else begin
      bank_a_men      <= next_read_enable;
      bank_a_ren      <= next_read_enable;
      bank_a_addr     <= next_read_address;
      user_read_stage <= {user_read_stage[1:0], user_read_valid & ~busy};
      lane_select[0]  <= next_lane_select;
      lane_select[1]  <= lane_select[0];
      lane_select[2]  <= lane_select[1];
    end
  end

  // ==========================================================================
  // Read register, crossbar and block scaling
  // ==========================================================================

  always_ff @(posedge unit_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_re[bank] <= bank_a_dout[32*bank+:Width];
      read_im[bank] <= bank_a_dout[32*bank+16+:Width];
    end
  end

  assign load_sample0 = mode_cancel ? cancel_sample0 : rx_read_data[23:0];
  assign load_sample1 = mode_cancel ? cancel_sample1 : rx_read_data[55:32];

  // rsh(v, s) is (v >>> s) plus the last bit shifted out
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic        [Width-1:0] bank_re;
      logic        [Width-1:0] bank_im;
      logic signed [11:0]      sample_re;
      logic signed [11:0]      sample_im;
      logic signed [Width-1:0] extended_re;
      logic signed [Width-1:0] extended_im;
      logic signed [Width:0]   scaled_re;
      logic signed [Width:0]   scaled_im;
      bank_re     = read_re[lane_select[2][lane]];
      bank_im     = read_im[lane_select[2][lane]];
      sample_re   = (lane == 0) ? load_sample0[11:0] : load_sample1[11:0];
      sample_im   = (lane == 0) ? load_sample0[23:12] : load_sample1[23:12];
      extended_re = Width'(sample_re);
      extended_im = Width'(sample_im);
      if (mode_stream && (lane == 0 || lane == 2)) begin
        scaled_re = signed'({extended_re, 1'b0}) >>> LoadShift;
        scaled_im = signed'({extended_im, 1'b0}) >>> LoadShift;
      end else begin
        scaled_re = signed'({bank_re, 1'b0}) >>> block_shift;
        scaled_im = signed'({bank_im, 1'b0}) >>> block_shift;
      end
      next_input_re[lane] = scaled_re[Width:1] + Width'(scaled_re[0]);
      next_input_im[lane] = scaled_im[Width:1] + Width'(scaled_im[0]);
    end
  end

  always_ff @(posedge unit_clk) begin
    input_re <= next_input_re;
    input_im <= next_input_im;
  end

  assign user_read_data0 = {extend(input_im[0]), extend(input_re[0])};
  assign user_read_data1 = {extend(input_im[1]), extend(input_re[1])};

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  radix4_butterfly #(.WIDTH(Width)) u_butterfly (
    .clk     (pipeline_clk),
    .radix2  (mode_radix2 | mode_stream),
    .inverse (inverse),
    .x_re    (input_re),
    .x_im    (input_im),
    .y_re    (butterfly_re),
    .y_im    (butterfly_im)
  );

  // ==========================================================================
  // Twiddles
  // ==========================================================================

  // The index is taken from token stage 1, so that the three ROM stages end
  // together with the butterfly. The cancel stream has no stage 1 and
  // enters the first ROM directly.
  always_comb begin
    case (stage)
      2'd0:    twiddle_base = {token_index[1][5:0], 1'b0};
      2'd1:    twiddle_base = {token_index[1][3:0], 3'b000};
      2'd2:    twiddle_base = {token_index[1][1:0], 5'b00000};
      default: twiddle_base = 7'd0;
    endcase
    if (mode_radix4) begin
      next_twiddle_index[1] = {2'b00, twiddle_base};
      next_twiddle_index[2] = {1'b0, twiddle_base, 1'b0};
      next_twiddle_index[3] = {2'b00, twiddle_base} + {1'b0, twiddle_base, 1'b0};
    end else if (mode_radix2) begin
      next_twiddle_index[1] = {2'b00, token_index[1][6:0]};
      next_twiddle_index[2] = 9'd0;
      next_twiddle_index[3] = {2'b01, token_index[1][6:0]};
    end else begin
      next_twiddle_index[1] = {1'b0, token_index[1]};
      next_twiddle_index[2] = 9'd0;
      next_twiddle_index[3] = 9'd0;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    twiddle_index <= next_twiddle_index;
  end

  assign first_twiddle_index = mode_cancel ? {1'b0, cancel_index} : twiddle_index[1];

  twiddle_rom u_twiddle1 (
    .clk       (pipeline_clk),
    .inverse   (inverse),
    .index     (first_twiddle_index),
    .re_digits (twiddle_re_digits[1]),
    .im_digits (twiddle_im_digits[1])
  );

  twiddle_rom u_twiddle2 (
    .clk       (pipeline_clk),
    .inverse   (inverse),
    .index     (twiddle_index[2]),
    .re_digits (twiddle_re_digits[2]),
    .im_digits (twiddle_im_digits[2])
  );

  twiddle_rom u_twiddle3 (
    .clk       (pipeline_clk),
    .inverse   (inverse),
    .index     (twiddle_index[3]),
    .re_digits (twiddle_re_digits[3]),
    .im_digits (twiddle_im_digits[3])
  );

  // ==========================================================================
  // Twiddle multipliers, lane 0 delayed alongside
  // ==========================================================================

  complex_multiplier #(.WIDTH(Width)) u_multiplier1 (
    .clk               (pipeline_clk),
    .data_re           (butterfly_re[1]),
    .data_im           (butterfly_im[1]),
    .twiddle_re_digits (twiddle_re_digits[1]),
    .twiddle_im_digits (twiddle_im_digits[1]),
    .product_re        (lane_re[1]),
    .product_im        (lane_im[1])
  );

  complex_multiplier #(.WIDTH(Width)) u_multiplier2 (
    .clk               (pipeline_clk),
    .data_re           (butterfly_re[2]),
    .data_im           (butterfly_im[2]),
    .twiddle_re_digits (twiddle_re_digits[2]),
    .twiddle_im_digits (twiddle_im_digits[2]),
    .product_re        (lane_re[2]),
    .product_im        (lane_im[2])
  );

  complex_multiplier #(.WIDTH(Width)) u_multiplier3 (
    .clk               (pipeline_clk),
    .data_re           (butterfly_re[3]),
    .data_im           (butterfly_im[3]),
    .twiddle_re_digits (twiddle_re_digits[3]),
    .twiddle_im_digits (twiddle_im_digits[3]),
    .product_re        (lane_re[3]),
    .product_im        (lane_im[3])
  );

  always_ff @(posedge pipeline_clk) begin
    delay_re[0] <= butterfly_re[0];
    delay_im[0] <= butterfly_im[0];
    delay_re[1] <= delay_re[0];
    delay_im[1] <= delay_im[0];
    delay_re[2] <= delay_re[1];
    delay_im[2] <= delay_im[1];
  end

  assign lane_re[0] = delay_re[2];
  assign lane_im[0] = delay_im[2];

  // ==========================================================================
  // Write crossbar, write register and peak
  // ==========================================================================

  // Bank plan of the write, one stage ahead of the write register
  address_generator u_write_address (
    .radix4       (mode_radix4),
    .radix2       (mode_radix2),
    .stage        (stage),
    .frame        (inverse),
    .index        (token_index[Write-2]),
    .bank_address (write_plan_address),
    .bank_enable  (write_plan_enable),
    .base_bank    (write_base_bank)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_address <= '0;
      plan_enable  <= 4'd0;
      plan_lane    <= '0;
    end else begin
      plan_address <= write_plan_address;
      plan_enable  <= write_plan_enable;
      for (int bank = 0; bank < 4; bank++) begin
        plan_lane[bank] <= 2'(bank) - write_base_bank;
      end
    end
  end

  bank_select u_user_write_bank (
    .position (user_write_position),
    .bank     (user_write_bank)
  );

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (busy) begin
        next_write_enable[bank]  = token_valid[Write-1] & plan_enable[bank];
        next_write_address[bank] = plan_address[bank];
        next_write_re[bank]      = lane_re[plan_lane[bank]];
        next_write_im[bank]      = lane_im[plan_lane[bank]];
      end else begin
        next_write_enable[bank]  = user_write_valid & (user_write_bank == 2'(bank));
        next_write_address[bank] = {user_write_frame, user_write_position[8:2]};
        next_write_re[bank]      = user_write_data[Width-1:0];
        next_write_im[bank]      = user_write_data[16+:Width];
      end
    end
  end

  // Peak over the components entering the write register
  function automatic logic [Width-2:0] magnitude(input logic [Width-1:0] value);
    return value[Width-2:0] ^ {(Width - 1){value[Width-1]}};
  endfunction

  always_comb begin
    peak_update = '0;
    if (busy) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (token_valid[Write-1] && (lane < 2 || !mode_stream)) begin
          peak_update = peak_update | magnitude(lane_re[lane]) | magnitude(lane_im[lane]);
        end
      end
    end else if (user_write_valid) begin
      peak_update = magnitude(user_write_data[Width-1:0]) | magnitude(user_write_data[16+:Width]);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak        <= '0;
      bank_b_men  <= 4'd0;
      bank_b_wen  <= 4'd0;
      bank_b_addr <= '0;
    end else begin
      peak        <= peak_clear ? '0 : (peak | peak_update);
      bank_b_men  <= next_write_enable;
      bank_b_wen  <= next_write_enable;
      bank_b_addr <= next_write_address;
    end
  end

  always_ff @(posedge unit_clk) begin
    write_re <= next_write_re;
    write_im <= next_write_im;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_b_din[32*bank+:32] = {extend(write_im[bank]), extend(write_re[bank])};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Read address to write: 9 cycles in place, 10 from the receive request,
  // 7 from the cancel stream, against the limit of 12
  a_inplace_latency: assert property (@(posedge unit_clk) disable iff (!rst_n)
    token_valid[Write] && (mode_radix4 || mode_radix2)
    |-> $past(token_valid[0], 9) && $past(token_index[0], 9) == $past(token_index[Write-1]));

  a_load_latency: assert property (@(posedge unit_clk) disable iff (!rst_n)
    token_valid[Write] && mode_load
    |-> $past(rx_read_valid, 10) && $past(rx_read_addr, 10) == $past(token_index[Write-1]));

  a_cancel_latency: assert property (@(posedge unit_clk) disable iff (!rst_n)
    token_valid[Write] && mode_cancel
    |-> $past(cancel_valid, 7) && $past(cancel_index, 7) == $past(token_index[Write-1]));

  // Port A and port B never meet on one address
  for (genvar bank = 0; bank < 4; bank++) begin : g_port_conflict
    a_port_conflict: assert property (@(posedge unit_clk) disable iff (!rst_n)
      !(bank_a_men[bank] && bank_b_men[bank] && bank_a_addr[8*bank+:8] == bank_b_addr[8*bank+:8]));
  end

  a_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    !((|token_valid) || rx_read_valid || (|bank_a_men) || (|bank_b_men) || cancel_accept) || gate_enable);
`endif

endmodule
