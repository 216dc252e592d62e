// ============================================================================
// impulse_detector.sv  Residual, mean, threshold and impulse cancellation
// ============================================================================

module impulse_detector #(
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

  input  logic [4:0]  inverse_exponent,
  input  logic [5:0]  residual_shift,
  input  logic [7:0]  alpha,
  output logic [9:0]  impulse_count,
  output logic        impulse_valid,

  output logic        rx_read_valid,
  output logic [7:0]  rx_read_addr,
  input  logic [63:0] rx_read_data,

  output logic        user_read_valid,
  output logic        user_read_frame,
  output logic [8:0]  user_read_position0,
  output logic [8:0]  user_read_position1,
  output logic        user_read_second,
  input  logic [31:0] user_read_data0,
  input  logic [31:0] user_read_data1,

  output logic        residual_men,
  output logic        residual_wen,
  output logic        residual_ren,
  output logic [7:0]  residual_addr,
  output logic [63:0] residual_din,
  output logic [63:0] residual_bm,
  input  logic [63:0] residual_dout,

  output logic        cancel_valid,
  output logic [7:0]  cancel_index,
  output logic [23:0] cancel_sample0,
  output logic [23:0] cancel_sample1
);

  localparam int Width      = TRANSFORM_WIDTH;
  localparam int ShiftLimit = TRANSFORM_WIDTH + 16;
  localparam int SumWidth   = 26;
  localparam int ScaleWidth = 25;

  localparam logic [2:0] PassResidual = 3'd5;
  localparam logic [2:0] PassCancel   = 3'd6;

  // pass_stage, pass_inverse, rx_select, soft_enable and pass_iteration
  // complete the common port list and are not used here
  logic unit_clk;
  logic gate_enable;
  logic start_residual;
  logic start_cancel;
  logic residual_pass;
  logic cancel_pass;

  assign start_residual = pass_start && (pass_type == PassResidual);
  assign start_cancel   = pass_start && (pass_type == PassCancel);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic signed [7:0] shift_offset;
  logic [5:0]        shift_amount;
  logic [Width-2:0]  shift_mask;
  logic [7:0]        alpha_value;

  // 16 - (eX + RESIDUAL_SHIFT), clamped where the results stop changing
  assign shift_offset = 8'sd16 - $signed({3'b000, inverse_exponent}) - $signed({{2{residual_shift[5]}}, residual_shift});

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_amount <= '0;
      shift_mask   <= '0;
    end else if (start_residual) begin
      if (shift_offset < 0) begin
        shift_amount <= '0;
      end else if (shift_offset > 8'(ShiftLimit)) begin
        shift_amount <= 6'(ShiftLimit);
      end else begin
        shift_amount <= shift_offset[5:0];
      end
      for (int bit_index = 0; bit_index < Width - 1; bit_index++) begin
        shift_mask[bit_index] <= (shift_offset <= 8'(bit_index));
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [8:0] count;
  logic [7:0] rx_index;
  logic       user_issue;
  logic       user_delay;
  logic       rx_issue;
  logic       rx_last;
  logic [5:0] age;
  logic [5:0] last_age;
  logic [7:0] write_index;
  logic [7:0] position;

  // Residual pass: frame-1 reads two cycles ahead of the receive-buffer read,
  // so that both words arrive together
  assign user_issue = residual_pass && !count[8];
  assign rx_issue   = residual_pass ? user_delay : (cancel_pass && !count[8]);
  assign position   = count[7:0];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count               <= '0;
      rx_index            <= '0;
      user_delay          <= 1'b0;
      user_read_valid     <= 1'b0;
      user_read_position0 <= '0;
      user_read_position1 <= '0;
      rx_read_valid       <= 1'b0;
      rx_read_addr        <= '0;
      rx_last             <= 1'b0;
      age                 <= '0;
      last_age            <= '0;
    end else begin
      if (start_residual || start_cancel) begin
        count    <= '0;
        rx_index <= '0;
      end else begin
        if (user_issue || (cancel_pass && rx_issue)) begin
          count <= count + 9'd1;
        end
        if (rx_issue) begin
          rx_index <= rx_index + 8'd1;
        end
      end

      // Positions P(n) and P(n + 256)
      user_read_valid     <= user_issue;
      user_read_position0 <= user_issue ? {position[0], position[2:1], position[4:3], position[6:5], 1'b0, position[7]} : 9'd0;
      user_read_position1 <= user_issue ? {position[0], position[2:1], position[4:3], position[6:5], 1'b1, position[7]} : 9'd0;
      user_delay          <= user_read_valid;

      rx_read_valid <= rx_issue;
      rx_read_addr  <= rx_issue ? rx_index : 8'd0;
      rx_last       <= rx_issue && (rx_index == 8'd255);

      // age[i]: the receive-buffer read was i + 1 cycles ago
      age      <= {age[4:0], rx_read_valid};
      last_age <= {last_age[4:0], rx_last};
    end
  end

  assign user_read_frame  = user_read_valid;
  assign user_read_second = user_read_valid;

  // ==========================================================================
  // Residual: r = sat16(y - shift(xhat, eX + RESIDUAL_SHIFT))
  // ==========================================================================

  logic [Width-1:0] estimate      [4];
  logic [3:0][17:0] aligned;
  logic [3:0]       overflow;
  logic [3:0][17:0] r1_aligned;
  logic [3:0]       r1_overflow;
  logic [3:0]       r1_negative;
  logic [47:0]      received;
  logic [11:0]      received_part [4];
  logic [15:0]      residual_part [4];

  function automatic logic [15:0] subtract_saturate(
    input logic [11:0] sample,
    input logic [17:0] shifted,
    input logic        overflow_bit,
    input logic        negative
  );
    logic [18:0] total;
    logic [17:0] difference;
    // y - a - b as y + ~a + ~b, b being the rounding bit
    total      = {{6{sample[11]}}, sample, 1'b1} + {~shifted[17], ~shifted[17:1], ~shifted[0]};
    difference = total[18:1];
    if (overflow_bit) begin
      return negative ? 16'h7fff : 16'h8000;
    end else if (difference[17:15] != {3{difference[15]}}) begin
      return difference[17] ? 16'h8000 : 16'h7fff;
    end else begin
      return difference[15:0];
    end
  endfunction

  // Estimates and received samples, in the order re/im of n, re/im of n + 256
  always_ff @(posedge unit_clk) begin
    estimate[0] <= user_read_data0[Width-1:0];
    estimate[1] <= user_read_data0[16+:Width];
    estimate[2] <= user_read_data1[Width-1:0];
    estimate[3] <= user_read_data1[16+:Width];
  end

  for (genvar part = 0; part < 4; part++) begin : g_estimate
    alignment_shifter #(
      .WIDTH    (Width),
      .FRACTION (17)
    ) u_shifter (
      .value    (estimate[part]),
      .amount   (shift_amount),
      .mask     (shift_mask),
      .shifted  (aligned[part]),
      .overflow (overflow[part])
    );

    assign received_part[part] = received[12*part+:12];
    assign residual_part[part] = subtract_saturate(received_part[part], r1_aligned[part],
                                                   r1_overflow[part], r1_negative[part]);
  end

  always_ff @(posedge unit_clk) begin
    received    <= {rx_read_data[55:32], rx_read_data[23:0]};
    r1_aligned  <= aligned;
    r1_overflow <= overflow;
    r1_negative <= {estimate[3][Width-1], estimate[2][Width-1], estimate[1][Width-1], estimate[0][Width-1]};
  end

  // Residual word n: r[n] in bits 31:0, r[n + 256] in bits 63:32
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= '0;
      residual_men <= 1'b0;
      residual_wen <= 1'b0;
      residual_ren <= 1'b0;
    end else begin
      if (start_residual) begin
        write_index <= '0;
      end else if (residual_pass && age[3]) begin
        write_index <= write_index + 8'd1;
      end
      residual_men <= (residual_pass && age[3]) || (cancel_pass && rx_read_valid);
      residual_wen <= residual_pass && age[3];
      residual_ren <= cancel_pass && rx_read_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    residual_addr <= residual_pass ? write_index : rx_read_addr;
    residual_din  <= {residual_part[3], residual_part[2], residual_part[1], residual_part[0]};
  end

  assign residual_bm = '1;

  // ==========================================================================
  // Magnitudes m = |re| + |im| and their sum over the pass
  // ==========================================================================

  logic [63:0]         residual_word;
  logic [63:0]         magnitude_source;
  logic [1:0][16:0]    magnitude;
  logic [1:0][16:0]    m_magnitude;
  logic [SumWidth-1:0] sum;
  logic [SumWidth-1:0] sum_partial;
  logic [SumWidth-1:0] sum_carry;
  logic                accumulate;

  // Macro output, registered straight at the macro edge
  always_ff @(posedge unit_clk) begin
    residual_word <= residual_dout;
  end

  assign magnitude_source = cancel_pass ? residual_word : residual_din;

  residual_magnitude u_magnitude0 (
    .residual  (magnitude_source[31:0]),
    .magnitude (magnitude[0])
  );

  residual_magnitude u_magnitude1 (
    .residual  (magnitude_source[63:32]),
    .magnitude (magnitude[1])
  );

  always_ff @(posedge unit_clk) begin
    m_magnitude <= magnitude;
  end

  assign accumulate  = residual_pass && age[5];
  assign sum_partial = sum ^ SumWidth'(m_magnitude[0]) ^ SumWidth'(m_magnitude[1]);
  assign sum_carry   = ((sum & SumWidth'(m_magnitude[0])) | (sum & SumWidth'(m_magnitude[1]))
                      | SumWidth'(m_magnitude[0] & m_magnitude[1])) << 1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (start_residual) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum_partial + sum_carry;
    end
  end

  // ==========================================================================
  // Threshold thr = ((sum >> 9) * ALPHA) >> 4
  // ==========================================================================

  // Two bits of ALPHA a cycle, most significant first: the product is ready
  // four cycles after the start, ahead of the first compare in cycle 6
  logic [16:0]           mean;
  logic [18:0]           mean_triple;
  logic [18:0]           addend;
  logic [ScaleWidth-1:0] scale;
  logic [2:0]            scale_steps;
  logic [20:0]           threshold;

  assign mean = sum[SumWidth-1:9];

  always_comb begin
    case (alpha_value[7:6])
      2'd0:    addend = '0;
      2'd1:    addend = 19'(mean);
      2'd2:    addend = {1'b0, mean, 1'b0};
      default: addend = mean_triple;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    mean_triple <= 19'(mean) + {1'b0, mean, 1'b0};
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_value <= '0;
      scale       <= '0;
      scale_steps <= '0;
    end else if (start_cancel) begin
      alpha_value <= alpha;
      scale       <= '0;
      scale_steps <= 3'd4;
    end else if (scale_steps != 3'd0) begin
      alpha_value <= {alpha_value[5:0], 2'b00};
      scale       <= {scale[ScaleWidth-3:0], 2'b00} + ScaleWidth'(addend);
      scale_steps <= scale_steps - 3'd1;
    end
  end

  assign threshold = scale[ScaleWidth-1:4];

  // ==========================================================================
  // Cancel: c = sat12(y - r) when m > thr, else y
  // ==========================================================================

  logic [11:0] cleaned_part [4];
  logic [47:0] cleaned;
  logic [1:0]  impulse;
  logic [9:0]  impulse_total;
  logic [9:0]  impulse_next;
  logic [7:0]  output_index;

  function automatic logic [11:0] clean(input logic [11:0] sample, input logic [15:0] residual);
    logic [16:0] difference;
    difference = {{5{sample[11]}}, sample} - {residual[15], residual};
    if (difference[16:11] != {6{difference[11]}}) begin
      return difference[16] ? 12'h800 : 12'h7ff;
    end else begin
      return difference[11:0];
    end
  endfunction

  for (genvar part = 0; part < 4; part++) begin : g_clean
    assign cleaned_part[part] = clean(rx_read_data[32*(part/2)+12*(part%2)+:12], residual_word[16*part+:16]);
  end

  always_ff @(posedge unit_clk) begin
    cleaned <= {cleaned_part[3], cleaned_part[2], cleaned_part[1], cleaned_part[0]};
  end

  assign impulse[0]   = (21'(m_magnitude[0]) > threshold);
  assign impulse[1]   = (21'(m_magnitude[1]) > threshold);
  assign impulse_next = impulse_total + 10'(impulse[0]) + 10'(impulse[1]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid  <= 1'b0;
      cancel_index  <= '0;
      output_index  <= '0;
      impulse_total <= '0;
      impulse_count <= '0;
      impulse_valid <= 1'b0;
    end else begin
      cancel_valid  <= cancel_pass && age[3];
      impulse_valid <= cancel_pass && last_age[3];
      if (start_cancel) begin
        output_index  <= '0;
        impulse_total <= '0;
      end else if (cancel_pass && age[3]) begin
        cancel_index  <= output_index;
        output_index  <= output_index + 8'd1;
        impulse_total <= impulse_next;
      end
      if (cancel_pass && last_age[3]) begin
        impulse_count <= impulse_next;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cancel_pass && age[3]) begin
      cancel_sample0 <= impulse[0] ? cleaned[23:0] : received[23:0];
      cancel_sample1 <= impulse[1] ? cleaned[47:24] : received[47:24];
    end
  end

  // ==========================================================================
  // Pass state, completion and unit gate
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_pass <= 1'b0;
      cancel_pass   <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= accumulate && last_age[5];
      if (start_residual) begin
        residual_pass <= 1'b1;
      end else if (accumulate && last_age[5]) begin
        residual_pass <= 1'b0;
      end
      if (start_cancel) begin
        cancel_pass <= 1'b1;
      end else if (last_age[3]) begin
        cancel_pass <= 1'b0;
      end
    end
  end

  assign gate_enable = start_residual || start_cancel || residual_pass || cancel_pass || done
                     || impulse_valid || cancel_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Receive-buffer reads of the cancel pass in the last five cycles, cleared
  // by rst_n so that a read before a reset is never expected after it
  logic [4:0] cancel_read_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_read_before <= '0;
    end else begin
      cancel_read_before <= {cancel_read_before[3:0], cancel_pass && rx_read_valid};
    end
  end

  // The cancel stream leaves exactly 5 cycles after its receive-buffer read
  a_cancel_latency: assert property (@(posedge clk) disable iff (!rst_n)
                      !cancel_read_before[4] || cancel_valid);
  a_gate_open:      assert property (@(posedge clk) disable iff (!rst_n)
                      !(rx_read_valid || user_read_valid || residual_men || cancel_valid) || gate_enable);
`endif

endmodule
