// ============================================================================
// equalizer.sv  Equalizer, slicer, remodulator and soft output
// ============================================================================

module equalizer #(
  parameter int TRANSFORM_WIDTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        pass_start,
  input  logic [2:0]  pass_type,
  input  logic [1:0]  pass_stage,
  input  logic        pass_inverse,
  input  logic        rx_select,
  input  logic        soft_enable,
  input  logic [1:0]  pass_iteration,
  output logic        done,

  input  logic [4:0]  forward_exponent,
  input  logic [4:0]  energy_shift,
  input  logic [4:0]  soft_shift,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,

  output logic        user_read_valid,
  output logic        user_read_frame,
  output logic [8:0]  user_read_position0,
  output logic [8:0]  user_read_position1,
  output logic        user_read_second,
  input  logic [31:0] user_read_data0,
  input  logic [31:0] user_read_data1,
  output logic        user_write_valid,
  output logic        user_write_frame,
  output logic [8:0]  user_write_position,
  output logic [31:0] user_write_data,

  output logic        channel_men,
  output logic        channel_wen,
  output logic        channel_ren,
  output logic [8:0]  channel_addr,
  output logic [31:0] channel_din,
  output logic [31:0] channel_bm,
  input  logic [31:0] channel_dout,

  output logic        tone_men,
  output logic        tone_wen,
  output logic        tone_ren,
  output logic [8:0]  tone_addr,
  output logic [15:0] tone_din,
  output logic [15:0] tone_bm,
  input  logic [15:0] tone_dout,

  input  logic        window_valid,
  input  logic        window_memory,
  input  logic        window_write,
  input  logic [8:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic        window_done,
  output logic [31:0] window_rdata
);

  localparam int Width          = TRANSFORM_WIDTH;
  localparam int ProductWidth   = TRANSFORM_WIDTH + 13;
  localparam int ThresholdWidth = TRANSFORM_WIDTH + 12;
  localparam int SoftLimit      = ProductWidth + 7;
  localparam int Depth          = 7;

  localparam logic [2:0] PassDecision = 3'd4;
  localparam logic [1:0] ModeQpsk     = 2'd1;
  localparam logic [1:0] ModeQam      = 2'd2;

  // pass_stage, pass_inverse, rx_select, pass_iteration and user_read_data1
  // complete the common port list and are not used here
  logic unit_clk;
  logic pipeline_clk;
  logic gate_enable;
  logic start;
  logic active;
  logic soft_pass;
  logic closing;
  logic finish;
  logic advance;

  assign start = pass_start && (pass_type == PassDecision);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // The equalizer pipeline from P to F holds while the soft output is full
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (active && advance),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic signed [7:0]          soft_offset;
  logic signed [7:0]          energy_offset;
  logic signed [7:0]          energy_right_offset;
  logic [5:0]                 soft_amount;
  logic [ProductWidth-2:0]    soft_mask;
  logic                       energy_left;
  logic [4:0]                 energy_left_amount;
  logic [3:0]                 energy_right_amount;
  logic [7:0]                 energy_mask;

  assign soft_offset         = 8'sd7 + $signed({3'b000, soft_shift}) - $signed({3'b000, forward_exponent});
  assign energy_offset       = $signed({3'b000, energy_shift}) - $signed({3'b000, forward_exponent});
  assign energy_right_offset = -energy_offset - 8'sd1;

  // Clamped amounts give the same results as the unbounded shifts
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_amount         <= '0;
      soft_mask           <= '0;
      energy_left         <= 1'b0;
      energy_left_amount  <= '0;
      energy_right_amount <= '0;
      energy_mask         <= '0;
    end else if (start) begin
      if (soft_offset < 0) begin
        soft_amount <= '0;
      end else if (soft_offset > 8'(SoftLimit)) begin
        soft_amount <= 6'(SoftLimit);
      end else begin
        soft_amount <= soft_offset[5:0];
      end
      for (int bit_index = 0; bit_index < ProductWidth - 1; bit_index++) begin
        soft_mask[bit_index] <= (soft_offset <= 8'(bit_index));
      end
      energy_left <= (energy_offset >= 0);
      if (energy_offset > 8'(ThresholdWidth)) begin
        energy_left_amount <= 5'(ThresholdWidth);
      end else begin
        energy_left_amount <= energy_offset[4:0];
      end
      if (energy_right_offset > 8'sd8) begin
        energy_right_amount <= 4'd8;
      end else begin
        energy_right_amount <= energy_right_offset[3:0];
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        energy_mask[bit_index] <= (energy_offset + 8'(bit_index) >= 8'(ThresholdWidth));
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      soft_pass <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      soft_pass <= soft_enable;
    end else if (finish) begin
      active    <= 1'b0;
    end
  end

  // ==========================================================================
  // Window port
  // ==========================================================================

  logic       window_request;
  logic       window_channel;
  logic       window_tone;
  logic       window_grant;
  logic       window_busy;
  logic       window_served;
  logic       window_selected;
  logic [1:0] window_tag;
  logic       decision_write;
  logic       fetch;
  logic [31:0] channel_word;
  logic [15:0] tone_word;

  // window_valid stays high until it has seen window_done, so a served
  // request is not taken again before the bus side drops it
  assign window_request = window_valid && !window_busy && !window_served;
  assign window_channel = window_request && !window_memory;
  assign window_tone    = window_request && window_memory && !decision_write && !fetch;
  assign window_grant   = window_channel || window_tone;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_tag      <= '0;
      window_done     <= 1'b0;
      window_busy     <= 1'b0;
      window_served   <= 1'b0;
      window_selected <= 1'b0;
    end else begin
      window_tag  <= {window_tag[0], window_grant};
      window_done <= window_tag[1];
      if (window_grant) begin
        window_busy     <= 1'b1;
        window_selected <= window_memory;
      end else if (window_tag[1]) begin
        window_busy     <= 1'b0;
      end
      if (window_tag[1]) begin
        window_served <= 1'b1;
      end else if (!window_valid) begin
        window_served <= 1'b0;
      end
    end
  end

  assign window_rdata = window_selected ? {16'd0, tone_word} : channel_word;

  // ==========================================================================
  // Issue: Y[k] from the engine, channel word k
  // ==========================================================================

  logic [9:0]  issue_count;
  logic [8:0]  carrier;
  logic        issue;
  logic [2:0]  outstanding;
  logic [4:0]  read_tag;
  logic        pop;

  assign carrier = issue_count[8:0];
  assign issue   = active && !issue_count[9] && (outstanding != 3'(Depth)) && !window_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count         <= '0;
      outstanding         <= '0;
      read_tag            <= '0;
      user_read_valid     <= 1'b0;
      user_read_position0 <= '0;
      channel_men         <= 1'b0;
      channel_wen         <= 1'b0;
      channel_ren         <= 1'b0;
    end else begin
      if (start) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 10'd1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(pop);
      read_tag    <= {read_tag[3:0], issue};

      // Position P(k): base-4 digits of k reversed
      user_read_valid     <= issue;
      user_read_position0 <= issue ? {carrier[0], carrier[2:1], carrier[4:3], carrier[6:5], carrier[8:7]} : 9'd0;

      channel_men <= issue || window_channel;
      channel_wen <= window_channel && window_write;
      channel_ren <= issue || (window_channel && !window_write);
    end
  end

  always_ff @(posedge unit_clk) begin
    channel_addr <= window_channel ? window_addr : carrier;
    channel_din  <= window_wdata;
  end

  assign user_read_frame     = 1'b0;
  assign user_read_position1 = 9'd0;
  assign user_read_second    = 1'b0;
  assign channel_bm          = '1;

  // Macro outputs, registered straight at the macro edge
  always_ff @(posedge unit_clk) begin
    channel_word <= channel_dout;
    tone_word    <= tone_dout;
  end

  // ==========================================================================
  // Skid buffer for reads in flight
  // ==========================================================================

  logic [Depth-1:0][31:0]        channel_entry;
  logic [Depth-1:0][2*Width-1:0] sample_entry;
  logic [2:0]         channel_pointer;
  logic [2:0]         sample_pointer;
  logic [2:0]         read_pointer;
  logic [2:0]         ready_count;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return (pointer == 3'(Depth - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_pointer <= '0;
      sample_pointer  <= '0;
      read_pointer    <= '0;
      ready_count     <= '0;
    end else if (start) begin
      channel_pointer <= '0;
      sample_pointer  <= '0;
      read_pointer    <= '0;
      ready_count     <= '0;
    end else begin
      if (read_tag[2]) begin
        channel_pointer <= next_pointer(channel_pointer);
      end
      if (read_tag[4]) begin
        sample_pointer <= next_pointer(sample_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      ready_count <= ready_count + 3'(read_tag[4]) - 3'(pop);
    end
  end

  // Each entry half has its own gate, opened by the write that fills it
  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic               channel_clk;
    logic               sample_clk;
    logic [31:0]        channel_value;
    logic [2*Width-1:0] sample_value;

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (read_tag[2] && (channel_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (channel_clk)
    );

    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (read_tag[4] && (sample_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_value <= channel_word;
    end

    always_ff @(posedge sample_clk) begin
      sample_value <= {user_read_data0[16+:Width], user_read_data0[0+:Width]};
    end

    assign channel_entry[entry] = channel_value;
    assign sample_entry[entry]  = sample_value;
  end

  // ==========================================================================
  // Tone map, two words fetched ahead
  // ==========================================================================

  logic [6:0]  fetch_count;
  logic        fetch_pending;
  logic [2:0]  fetch_tag;
  logic        want_fetch;
  logic [15:0] map_current;
  logic [15:0] map_next;
  logic        current_valid;
  logic        next_valid;
  logic [8:0]  pop_index;
  logic        consume;
  logic [1:0]  pop_mode;

  assign want_fetch = active && !fetch_count[6] && !fetch_pending && !(current_valid && next_valid);
  assign fetch      = want_fetch && !decision_write;
  assign pop        = advance && (ready_count != 3'd0) && current_valid;
  assign consume    = pop && (pop_index[2:0] == 3'd7);
  assign pop_mode   = map_current[2*pop_index[2:0]+:2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count   <= '0;
      fetch_pending <= 1'b0;
      fetch_tag     <= '0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      pop_index     <= '0;
    end else if (start) begin
      fetch_count   <= '0;
      fetch_pending <= 1'b0;
      fetch_tag     <= '0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      pop_index     <= '0;
    end else begin
      fetch_tag <= {fetch_tag[1:0], fetch};
      if (fetch) begin
        fetch_count   <= fetch_count + 7'd1;
        fetch_pending <= 1'b1;
      end else if (fetch_tag[2]) begin
        fetch_pending <= 1'b0;
      end
      if (pop) begin
        pop_index <= pop_index + 9'd1;
      end
      case ({consume, fetch_tag[2]})
        2'b10: begin
          current_valid <= next_valid;
          next_valid    <= 1'b0;
        end
        2'b01: begin
          if (current_valid) begin
            next_valid    <= 1'b1;
          end else begin
            current_valid <= 1'b1;
          end
        end
        2'b11: begin
          current_valid <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    case ({consume, fetch_tag[2]})
      2'b10: begin
        map_current <= map_next;
      end
      2'b01: begin
        if (current_valid) begin
          map_next    <= tone_word;
        end else begin
          map_current <= tone_word;
        end
      end
      2'b11: begin
        if (next_valid) begin
          map_current <= map_next;
          map_next    <= tone_word;
        end else begin
          map_current <= tone_word;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Equalizer pipeline: P, M1 to M3 (Z), D, E, F
  // ==========================================================================

  logic                      p_valid;
  logic [1:0]                p_mode;
  logic [2*Width-1:0]        p_sample;
  logic [31:0]               p_channel;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= pop;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    p_mode    <= pop_mode;
    p_sample  <= sample_entry[read_pointer];
    p_channel <= channel_entry[read_pointer];
  end

  // Z = Y * conj(H) at full precision
  logic [ProductWidth-1:0] z_real;
  logic [ProductWidth-1:0] z_imag;

  equalizer_product_sum #(
    .DATA_WIDTH (Width),
    .SUBTRACT   (1'b0)
  ) u_real_product (
    .clk          (pipeline_clk),
    .data0        (p_sample[Width-1:0]),
    .coefficient0 (p_channel[11:0]),
    .data1        (p_sample[2*Width-1:Width]),
    .coefficient1 (p_channel[23:12]),
    .result       (z_real)
  );

  equalizer_product_sum #(
    .DATA_WIDTH (Width),
    .SUBTRACT   (1'b1)
  ) u_imag_product (
    .clk          (pipeline_clk),
    .data0        (p_sample[2*Width-1:Width]),
    .coefficient0 (p_channel[11:0]),
    .data1        (p_sample[Width-1:0]),
    .coefficient1 (p_channel[23:12]),
    .result       (z_imag)
  );

  // Side pipeline alongside the products
  logic [2:0]                multiply_valid;
  logic [1:0]                m1_mode;
  logic [1:0]                m2_mode;
  logic [1:0]                m3_mode;
  logic [31:0]               m1_channel;
  logic [31:0]               m2_channel;
  logic [23:0]               m3_channel;
  logic [ThresholdWidth-1:0] m3_threshold;
  logic [ThresholdWidth-1:0] threshold;
  logic [ThresholdWidth-1:0] left_value;
  logic                      saturated;
  logic [7:0]                right_shifted;
  logic [7:0]                right_value;

  // Threshold t = min(shift(E, ENERGY_SHIFT - eF), 2^(W+12) - 1)
  assign left_value    = ThresholdWidth'(m2_channel[31:24]) << energy_left_amount;
  assign saturated     = |(m2_channel[31:24] & energy_mask);
  assign right_shifted = m2_channel[31:24] >> energy_right_amount;
  assign right_value   = {1'b0, right_shifted[7:1]} + {7'd0, right_shifted[0]};

  always_comb begin
    if (!energy_left) begin
      threshold = ThresholdWidth'(right_value);
    end else if (saturated) begin
      threshold = '1;
    end else begin
      threshold = left_value;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= '0;
    end else begin
      multiply_valid <= {multiply_valid[1:0], p_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    m1_mode      <= p_mode;
    m1_channel   <= p_channel;
    m2_mode      <= m1_mode;
    m2_channel   <= m1_channel;
    m3_mode      <= m2_mode;
    m3_channel   <= m2_channel[23:0];
    m3_threshold <= threshold;
  end

  // D: margins t - |Z| and 3H
  function automatic logic [ProductWidth-1:0] margin(
    input logic [ProductWidth-1:0]   value,
    input logic [ThresholdWidth-1:0] limit
  );
    logic              negative;
    logic [ProductWidth:0] total;
    negative = value[ProductWidth-1];
    total    = {ProductWidth'(limit), 1'b1} + {(negative ? value : ~value), ~negative};
    return total[ProductWidth:1];
  endfunction

  function automatic logic [13:0] triple(input logic [11:0] value);
    return {{2{value[11]}}, value} + {value[11], value, 1'b0};
  endfunction

  logic                    d_valid;
  logic [1:0]              d_mode;
  logic [ProductWidth-1:0] d_real;
  logic [ProductWidth-1:0] d_imag;
  logic [ProductWidth-1:0] d_margin_real;
  logic [ProductWidth-1:0] d_margin_imag;
  logic [23:0]             d_channel;
  logic [13:0]             d_triple_real;
  logic [13:0]             d_triple_imag;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= multiply_valid[2];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    d_mode        <= m3_mode;
    d_real        <= z_real;
    d_imag        <= z_imag;
    d_margin_real <= margin(z_real, m3_threshold);
    d_margin_imag <= margin(z_imag, m3_threshold);
    d_channel     <= m3_channel;
    d_triple_real <= triple(m3_channel[11:0]);
    d_triple_imag <= triple(m3_channel[23:12]);
  end

  // E: slicer, remodulation and soft alignment shifts
  logic             d_qam;
  logic             outer_real;
  logic             outer_imag;
  logic [Width-1:0] symbol_real;
  logic [Width-1:0] symbol_imag;
  logic [3:0][8:0]  shifted;
  logic [3:0]       overflow;
  logic [ProductWidth-1:0] soft_source [4];

  assign d_qam      = (d_mode == ModeQam);
  assign outer_real = d_qam && d_margin_real[ProductWidth-1];
  assign outer_imag = d_qam && d_margin_imag[ProductWidth-1];

  remodulator #(
    .TRANSFORM_WIDTH (Width)
  ) u_remodulator (
    .channel_real  (d_channel[11:0]),
    .channel_imag  (d_channel[23:12]),
    .triple_real   (d_triple_real),
    .triple_imag   (d_triple_imag),
    .negative_real (d_real[ProductWidth-1]),
    .negative_imag (d_imag[ProductWidth-1]),
    .outer_real    (outer_real),
    .outer_imag    (outer_imag),
    .symbol_real   (symbol_real),
    .symbol_imag   (symbol_imag)
  );

  assign soft_source[0] = d_real;
  assign soft_source[1] = d_imag;
  assign soft_source[2] = d_margin_real;
  assign soft_source[3] = d_margin_imag;

  for (genvar value_index = 0; value_index < 4; value_index++) begin : g_soft
    alignment_shifter #(
      .WIDTH    (ProductWidth),
      .FRACTION (8)
    ) u_shifter (
      .value    (soft_source[value_index]),
      .amount   (soft_amount),
      .mask     (soft_mask),
      .shifted  (shifted[value_index]),
      .overflow (overflow[value_index])
    );
  end

  logic               e_valid;
  logic               e_on;
  logic               e_qam;
  logic [3:0][8:0]   e_shifted;
  logic [3:0]         e_overflow;
  logic [3:0]         e_negative;
  logic [2*Width-1:0] e_symbol;
  logic [3:0]         e_decision;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    e_on       <= (d_mode == ModeQpsk) || d_qam;
    e_qam      <= d_qam;
    e_shifted  <= shifted;
    e_overflow <= overflow;
    e_negative <= {d_margin_imag[ProductWidth-1], d_margin_real[ProductWidth-1],
                   d_imag[ProductWidth-1], d_real[ProductWidth-1]};
    e_symbol   <= {symbol_imag, symbol_real};
    e_decision <= {outer_imag, d_imag[ProductWidth-1], outer_real, d_real[ProductWidth-1]};
  end

  // F: rounding and saturation of the soft values, reliability levels
  function automatic logic [7:0] saturate(
    input logic [8:0] value,
    input logic       overflow_bit,
    input logic       negative
  );
    if (overflow_bit) begin
      return negative ? 8'h80 : 8'h7f;
    end else if (value[8:1] == 8'h7f && value[0]) begin
      return 8'h7f;
    end else begin
      return value[8:1] + {7'd0, value[0]};
    end
  endfunction

  // min(|s|, 127) >> 3
  function automatic logic [3:0] level(input logic [7:0] value);
    logic [7:0] magnitude;
    magnitude = value[7] ? (~value + 8'd1) : value;
    return (value == 8'h80) ? 4'd15 : magnitude[6:3];
  endfunction

  function automatic logic [3:0] minimum(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  logic [7:0]         soft_value [4];
  logic               f_valid;
  logic               f_on;
  logic               f_qam;
  logic [31:0]        f_soft;
  logic [3:0][3:0]   f_level;
  logic [2*Width-1:0] f_symbol;
  logic [3:0]         f_decision;

  for (genvar value_index = 0; value_index < 4; value_index++) begin : g_saturate
    assign soft_value[value_index] = saturate(e_shifted[value_index], e_overflow[value_index],
                                              e_negative[value_index]);
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    f_on       <= e_on;
    f_qam      <= e_qam;
    f_soft     <= {soft_value[3], soft_value[2], soft_value[1], soft_value[0]};
    f_level[0] <= level(soft_value[0]);
    f_level[1] <= level(soft_value[1]);
    f_level[2] <= level(soft_value[2]);
    f_level[3] <= level(soft_value[3]);
    f_symbol   <= e_symbol;
    f_decision <= e_decision;
  end

  // ==========================================================================
  // Outputs: remodulated value, decision word, soft word
  // ==========================================================================

  logic [8:0]  output_index;
  logic        emit;
  logic [3:0]  reliability;
  logic [7:0]  decision_byte;
  logic [7:0]  even_byte;
  logic [31:0] soft_word;
  logic        produce;
  logic        take;
  logic        skid_valid;
  logic [31:0] skid_data;

  assign emit           = advance && f_valid;
  assign decision_write = emit && output_index[0];
  assign produce        = emit && soft_pass && f_on;
  assign take           = soft_valid && soft_ready;
  assign advance        = !skid_valid;

  always_comb begin
    if (f_qam) begin
      reliability = minimum(minimum(f_level[0], f_level[1]), minimum(f_level[2], f_level[3]));
    end else begin
      reliability = minimum(f_level[0], f_level[1]);
    end
  end

  assign decision_byte = f_on ? {reliability, f_decision} : 8'd0;
  assign soft_word     = f_qam ? f_soft : {16'd0, f_soft[15:0]};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_index        <= '0;
      closing             <= 1'b0;
      user_write_valid    <= 1'b0;
      user_write_position <= '0;
      user_write_data     <= '0;
      tone_men            <= 1'b0;
      tone_wen            <= 1'b0;
      tone_ren            <= 1'b0;
    end else begin
      if (start) begin
        output_index <= '0;
      end else if (emit) begin
        output_index <= output_index + 9'd1;
      end
      if (emit && output_index == 9'd511) begin
        closing <= 1'b1;
      end else if (finish) begin
        closing <= 1'b0;
      end

      user_write_valid    <= emit;
      user_write_position <= emit ? output_index : 9'd0;
      if (emit && f_on) begin
        user_write_data <= {{(16-Width){f_symbol[2*Width-1]}}, f_symbol[2*Width-1:Width],
                            {(16-Width){f_symbol[Width-1]}}, f_symbol[Width-1:0]};
      end else begin
        user_write_data <= '0;
      end

      // Tone port: decision write, then map fetch, then window
      tone_men <= decision_write || fetch || window_tone;
      tone_wen <= decision_write || (window_tone && window_write);
      tone_ren <= fetch || (window_tone && !window_write);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (emit && !output_index[0]) begin
      even_byte <= decision_byte;
    end
    if (decision_write) begin
      tone_addr <= {1'b1, output_index[8:1]};
      tone_din  <= {decision_byte, even_byte};
    end else if (fetch) begin
      tone_addr <= {3'b000, fetch_count[5:0]};
      tone_din  <= window_wdata[15:0];
    end else begin
      tone_addr <= window_addr;
      tone_din  <= window_wdata[15:0];
    end
  end

  assign user_write_frame = user_write_valid;
  assign tone_bm          = '1;

  // Soft output register with one skid entry, so that soft_ready only
  // reaches these registers and the pipeline stalls from skid_valid
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (take) begin
        skid_valid <= 1'b0;
      end
    end else if (produce) begin
      if (soft_valid && !take) begin
        skid_valid <= 1'b1;
      end else begin
        soft_valid <= 1'b1;
      end
    end else if (take) begin
      soft_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (skid_valid) begin
      if (take) begin
        soft_data <= skid_data;
      end
    end else if (produce) begin
      if (soft_valid && !take) begin
        skid_data <= soft_word;
      end else begin
        soft_data <= soft_word;
      end
    end
  end

  // ==========================================================================
  // Completion and unit gate
  // ==========================================================================

  assign finish = closing && !skid_valid && (!soft_valid || take);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  assign gate_enable = start || window_valid || active || done || window_busy || window_served
                     || window_done || soft_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // History of the soft output, cleared by rst_n: the root gate stops clk
  // during a reset, so the first edge after it must not be compared with the
  // last edge before it
  logic        soft_stalled_before;
  logic [31:0] soft_data_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_stalled_before <= 1'b0;
      soft_data_before    <= '0;
    end else begin
      soft_stalled_before <= soft_valid && !soft_ready;
      soft_data_before    <= soft_data;
    end
  end

  a_gate_open:    assert property (@(posedge clk) disable iff (!rst_n)
                    !(p_valid || f_valid || soft_valid || user_write_valid || tone_men || channel_men) || gate_enable);
  a_soft_held:    assert property (@(posedge clk) disable iff (!rst_n)
                    !soft_stalled_before || (soft_valid && soft_data == soft_data_before));
  a_skid_credit:  assert property (@(posedge clk) disable iff (!rst_n)
                    outstanding <= 3'(Depth));
  a_tone_single:  assert property (@(posedge clk) disable iff (!rst_n)
                    !(decision_write && (fetch || window_tone)));
`endif

endmodule
