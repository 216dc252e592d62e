// ============================================================================
// canceller_model_pkg.sv  Bit-exact reference model of the canceller
// ============================================================================

package canceller_model_pkg;

  localparam int POINTS = 512;

  // Tone-map modes
  localparam int MODE_OFF  = 0;
  localparam int MODE_QPSK = 1;
  localparam int MODE_QAM  = 2;

  // ==========================================================================
  // Registers of revision 2
  // ==========================================================================

  localparam int          REVISION        = 2;
  localparam int unsigned ID_TAG          = 'h4943;

  // IRQ_STATUS and IRQ_ENABLE fields
  localparam int unsigned IRQ_SYMBOL_DONE = 'h1;
  localparam int unsigned IRQ_OVERRUN     = 'h2;
  localparam int unsigned IRQ_ABANDON     = 'h4;
  localparam int unsigned IRQ_FIELDS      = 'h7;

  function automatic int unsigned identifier(int width);
    return (ID_TAG << 16) | ((REVISION & 'hFF) << 8) | (width & 'hFF);
  endfunction

  // ==========================================================================
  // Number formats
  // ==========================================================================

  function automatic longint rsh(longint value, int amount);
    if (amount <= 0)
      return value;
    return (value + (longint'(1) <<< (amount - 1))) >>> amount;
  endfunction

  function automatic longint shift(longint value, int amount);
    if (amount >= 0)
      return value <<< amount;
    return rsh(value, -amount);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value != 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int unsigned field;
    field = value & ((1 << bits) - 1);
    if (field[bits-1])
      return int'(field) - (1 << bits);
    return int'(field);
  endfunction

  // Output index k of the transform lies at this frame position
  function automatic int output_position(int k);
    return 256 * ((k >> 0) & 1) + 64 * ((k >> 1) & 3) + 16 * ((k >> 3) & 3)
         + 4 * ((k >> 5) & 3) + ((k >> 7) & 3);
  endfunction

  function automatic longint round_nearest(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  // ==========================================================================
  // Results of one symbol
  // ==========================================================================

  class canceller_result;
    int unsigned soft_words[$];
    // Decision bytes of the three decision passes (0 tentative, 2 last)
    int          decision_byte[3][POINTS];
    int          forward_exponent;
    int          inverse_exponent;
    int          impulse_count[2];
    // Hard decisions {outer_q, sign_q, outer_i, sign_i} of each pass
    int          hard_decision[3][POINTS];
    // Impulse thresholds, eX and residual components clamped by sat16 of
    // the two iterations
    int          threshold[2];
    int          residual_exponent[2];
    int          saturated[2];

    function new();
      forward_exponent = 0;
      inverse_exponent = 0;
      impulse_count[0] = 0;
      impulse_count[1] = 0;
      for (int iteration = 0; iteration < 2; iteration++) begin
        threshold[iteration] = 0;
        residual_exponent[iteration] = 0;
        saturated[iteration] = 0;
      end
      for (int pass = 0; pass < 3; pass++)
        for (int k = 0; k < POINTS; k++) begin
          decision_byte[pass][k] = 0;
          hard_decision[pass][k] = 0;
        end
    endfunction
  endclass

  // ==========================================================================
  // Canceller
  // ==========================================================================

  class canceller_model;
    int width;

    // Registers
    int alpha;
    int energy_shift;
    int soft_shift;
    int residual_shift;

    // Channel and tone memories
    int channel_re[POINTS];
    int channel_im[POINTS];
    int energy[POINTS];
    int mode[POINTS];

    // Received symbol
    int sample_re[POINTS];
    int sample_im[POINTS];

    // Twiddle tables
    int cos_table[POINTS];
    int sin_table[POINTS];

    // Transform working memory, frame 0 and frame 1
    int frame_re[2][POINTS];
    int frame_im[2][POINTS];
    longint peak;
    int forward_exponent;
    int inverse_exponent;

    // Residual buffer, the last residual sum and its clamped components
    int residual_re[POINTS];
    int residual_im[POINTS];
    int residual_sum;
    int residual_saturated;

    // Range check of every stored transform word
    int range_errors;

    function new(int transform_width = 12);
      width = transform_width;
      alpha = 'h40;
      energy_shift = 0;
      soft_shift = 0;
      residual_shift = 0;
      peak = 0;
      forward_exponent = 0;
      inverse_exponent = 0;
      residual_sum = 0;
      residual_saturated = 0;
      range_errors = 0;
      for (int k = 0; k < POINTS; k++) begin
        channel_re[k] = 0;
        channel_im[k] = 0;
        energy[k] = 0;
        mode[k] = MODE_OFF;
        sample_re[k] = 0;
        sample_im[k] = 0;
        residual_re[k] = 0;
        residual_im[k] = 0;
        frame_re[0][k] = 0;
        frame_im[0][k] = 0;
        frame_re[1][k] = 0;
        frame_im[1][k] = 0;
      end
      build_twiddles();
    endfunction

    // ------------------------------------------------------------------------
    // Register and memory images as software writes them
    // ------------------------------------------------------------------------

    function void set_shifts_register(int unsigned value);
      energy_shift = value & 'h1F;
      soft_shift = (value >> 8) & 'h1F;
      residual_shift = sign_extend(int'(value >> 16), 6);
    endfunction

    function void set_channel_word(int k, int unsigned value);
      channel_re[k] = sign_extend(int'(value), 12);
      channel_im[k] = sign_extend(int'(value >> 12), 12);
      energy[k] = (value >> 24) & 'hFF;
    endfunction

    function void set_tone_word(int j, int unsigned value);
      for (int i = 0; i < 8; i++)
        mode[8 * j + i] = (value >> (2 * i)) & 3;
    endfunction

    // ------------------------------------------------------------------------
    // Twiddle factors from one eighth of a wave
    // ------------------------------------------------------------------------

    function void build_twiddles();
      int octant_cos[65];
      int octant_sin[65];
      real angle;
      for (int t = 0; t <= 64; t++) begin
        angle = 2.0 * 3.14159265358979323846 * t / POINTS;
        octant_cos[t] = int'(round_nearest($cos(angle) * 4096.0));
        octant_sin[t] = int'(round_nearest($sin(angle) * 4096.0));
      end
      for (int t = 0; t < POINTS; t++) begin
        int quadrant;
        int offset;
        int c;
        int s;
        quadrant = t / 128;
        offset = t % 128;
        if (offset <= 64) begin
          c = octant_cos[offset];
          s = octant_sin[offset];
        end else begin
          c = octant_sin[128 - offset];
          s = octant_cos[128 - offset];
        end
        // Rotate by quadrant * 90 degrees
        case (quadrant)
          0: begin cos_table[t] = c;  sin_table[t] = s;  end
          1: begin cos_table[t] = -s; sin_table[t] = c;  end
          2: begin cos_table[t] = -c; sin_table[t] = -s; end
          default: begin cos_table[t] = s; sin_table[t] = -c; end
        endcase
      end
    endfunction

    // ------------------------------------------------------------------------
    // Engine primitives
    // ------------------------------------------------------------------------

    function void twiddle_multiply(longint a, longint b, int t, bit inverse,
                                   output longint product_re,
                                   output longint product_im);
      longint c;
      longint d;
      c = cos_table[t % POINTS];
      d = inverse ? sin_table[t % POINTS] : -sin_table[t % POINTS];
      product_re = rsh(a * c - b * d, 12);
      product_im = rsh(a * d + b * c, 12);
    endfunction

    function void store(int frame, int position, longint value_re, longint value_im);
      longint limit;
      limit = longint'(1) <<< (width - 1);
      if (value_re >= limit || value_re < -limit || value_im >= limit || value_im < -limit)
        range_errors++;
      frame_re[frame][position] = int'(value_re);
      frame_im[frame][position] = int'(value_im);
      peak |= (value_re >= 0) ? value_re : ~value_re;
      peak |= (value_im >= 0) ? value_im : ~value_im;
    endfunction

    function int block_shift(int headroom);
      int shift_amount;
      shift_amount = bit_length(peak) - (width - 1 - headroom);
      return (shift_amount > 0) ? shift_amount : 0;
    endfunction

    // Radix-2 butterflies of a load pass or an in-place pass on taken inputs
    function void radix2_butterflies(int frame, bit inverse,
                                     const ref longint in_re[POINTS],
                                     const ref longint in_im[POINTS]);
      for (int n = 0; n < 256; n++) begin
        longint sum_re;
        longint sum_im;
        longint product_re;
        longint product_im;
        sum_re = in_re[n] + in_re[n + 256];
        sum_im = in_im[n] + in_im[n + 256];
        twiddle_multiply(in_re[n] - in_re[n + 256], in_im[n] - in_im[n + 256], n, inverse,
                         product_re, product_im);
        store(frame, n, sum_re, sum_im);
        store(frame, n + 256, product_re, product_im);
      end
    endfunction

    // Load pass: samples y (12 bits) into frame 0, radix-2 forward
    function void load_pass(const ref int y_re[POINTS], const ref int y_im[POINTS]);
      longint in_re[POINTS];
      longint in_im[POINTS];
      for (int n = 0; n < POINTS; n++) begin
        in_re[n] = rsh(y_re[n], 14 - width);
        in_im[n] = rsh(y_im[n], 14 - width);
      end
      peak = 0;
      radix2_butterflies(0, 0, in_re, in_im);
      forward_exponent = 14 - width;
    endfunction

    function void radix2_pass(int frame, bit inverse);
      longint in_re[POINTS];
      longint in_im[POINTS];
      int shift_amount;
      shift_amount = block_shift(2);
      for (int n = 0; n < POINTS; n++) begin
        in_re[n] = rsh(frame_re[frame][n], shift_amount);
        in_im[n] = rsh(frame_im[frame][n], shift_amount);
      end
      peak = 0;
      radix2_butterflies(frame, inverse, in_re, in_im);
      if (frame == 0)
        forward_exponent += shift_amount;
      else
        inverse_exponent += shift_amount;
    endfunction

    function void radix4_pass(int frame, int stage, bit inverse);
      int block_size;
      int quarter;
      int shift_amount;
      int stride;
      block_size = 1 << (10 - 2 * stage);
      quarter = block_size / 4;
      stride = POINTS / block_size;
      shift_amount = block_shift(3);
      peak = 0;
      for (int base = 0; base < POINTS; base += block_size)
        for (int n = 0; n < quarter; n++) begin
          longint x_re[4];
          longint x_im[4];
          longint u_re[4];
          longint u_im[4];
          longint y_re[4];
          longint y_im[4];
          for (int q = 0; q < 4; q++) begin
            x_re[q] = rsh(frame_re[frame][base + n + q * quarter], shift_amount);
            x_im[q] = rsh(frame_im[frame][base + n + q * quarter], shift_amount);
          end
          u_re[0] = x_re[0] + x_re[2];
          u_im[0] = x_im[0] + x_im[2];
          u_re[1] = x_re[0] - x_re[2];
          u_im[1] = x_im[0] - x_im[2];
          u_re[2] = x_re[1] + x_re[3];
          u_im[2] = x_im[1] + x_im[3];
          u_re[3] = x_re[1] - x_re[3];
          u_im[3] = x_im[1] - x_im[3];
          y_re[0] = u_re[0] + u_re[2];
          y_im[0] = u_im[0] + u_im[2];
          y_re[2] = u_re[0] - u_re[2];
          y_im[2] = u_im[0] - u_im[2];
          // j*u = -u_im + j*u_re
          if (!inverse) begin
            y_re[1] = u_re[1] + u_im[3];
            y_im[1] = u_im[1] - u_re[3];
            y_re[3] = u_re[1] - u_im[3];
            y_im[3] = u_im[1] + u_re[3];
          end else begin
            y_re[1] = u_re[1] - u_im[3];
            y_im[1] = u_im[1] + u_re[3];
            y_re[3] = u_re[1] + u_im[3];
            y_im[3] = u_im[1] - u_re[3];
          end
          store(frame, base + n, y_re[0], y_im[0]);
          for (int q = 1; q < 4; q++) begin
            longint product_re;
            longint product_im;
            twiddle_multiply(y_re[q], y_im[q], (q * n * stride) % POINTS, inverse,
                             product_re, product_im);
            store(frame, base + n + q * quarter, product_re, product_im);
          end
        end
      if (frame == 0)
        forward_exponent += shift_amount;
      else
        inverse_exponent += shift_amount;
    endfunction

    function void transform(int frame, bit inverse, bit in_place_radix2);
      if (in_place_radix2)
        radix2_pass(frame, inverse);
      for (int stage = 1; stage <= 4; stage++)
        radix4_pass(frame, stage, inverse);
    endfunction

    // ------------------------------------------------------------------------
    // Decision pass
    // ------------------------------------------------------------------------

    function int align(longint value);
      return int'(saturate(shift(value, forward_exponent - soft_shift), 8));
    endfunction

    function int reliability(int soft_value);
      int size;
      size = (soft_value < 0) ? -soft_value : soft_value;
      if (size > 127)
        size = 127;
      return size >> 3;
    endfunction

    function void decision_pass(int pass, bit soft_enable, canceller_result result);
      longint threshold;
      longint threshold_limit;
      threshold_limit = (longint'(1) <<< (width + 12)) - 1;
      // The pass writes frame 1, so it restarts the peak like every pass
      // that writes the working memory
      peak = 0;
      for (int k = 0; k < POINTS; k++) begin
        longint y_re;
        longint y_im;
        longint h_re;
        longint h_im;
        longint z_re;
        longint z_im;
        longint symbol_re;
        longint symbol_im;
        bit sign_i;
        bit sign_q;
        bit outer_i;
        bit outer_q;
        int soft_value[4];
        int smallest;
        int count;
        int position;
        position = output_position(k);
        y_re = frame_re[0][position];
        y_im = frame_im[0][position];
        h_re = channel_re[k];
        h_im = channel_im[k];
        z_re = y_re * h_re + y_im * h_im;
        z_im = y_im * h_re - y_re * h_im;
        threshold = shift(energy[k], energy_shift - forward_exponent);
        if (threshold > threshold_limit)
          threshold = threshold_limit;
        if (mode[k] != MODE_QPSK && mode[k] != MODE_QAM) begin
          store(1, k, 0, 0);
          result.decision_byte[pass][k] = 0;
          result.hard_decision[pass][k] = 0;
          continue;
        end
        sign_i = z_re < 0;
        sign_q = z_im < 0;
        outer_i = (mode[k] == MODE_QAM) && (magnitude(z_re) > threshold);
        outer_q = (mode[k] == MODE_QAM) && (magnitude(z_im) > threshold);
        symbol_re = (outer_i ? 3 : 1) * (sign_i ? -1 : 1);
        symbol_im = (outer_q ? 3 : 1) * (sign_q ? -1 : 1);
        store(1, k, rsh(h_re * symbol_re - h_im * symbol_im, 15 - width),
              rsh(h_re * symbol_im + h_im * symbol_re, 15 - width));
        soft_value[0] = align(z_re);
        soft_value[1] = align(z_im);
        if (mode[k] == MODE_QAM) begin
          soft_value[2] = align(threshold - magnitude(z_re));
          soft_value[3] = align(threshold - magnitude(z_im));
          count = 4;
        end else begin
          soft_value[2] = 0;
          soft_value[3] = 0;
          count = 2;
        end
        smallest = reliability(soft_value[0]);
        for (int i = 1; i < count; i++)
          if (reliability(soft_value[i]) < smallest)
            smallest = reliability(soft_value[i]);
        result.hard_decision[pass][k] = {28'd0, outer_q, sign_q, outer_i, sign_i};
        result.decision_byte[pass][k] = (smallest << 4) | result.hard_decision[pass][k];
        if (soft_enable)
          result.soft_words.push_back({soft_value[3][7:0], soft_value[2][7:0],
                                       soft_value[1][7:0], soft_value[0][7:0]});
      end
      inverse_exponent = 15 - width;
    endfunction

    // ------------------------------------------------------------------------
    // Impulse detection and cancellation
    // ------------------------------------------------------------------------

    function void residual_pass();
      residual_sum = 0;
      residual_saturated = 0;
      for (int n = 0; n < POINTS; n++) begin
        int position;
        longint difference_re;
        longint difference_im;
        longint r_re;
        longint r_im;
        position = output_position(n);
        difference_re = sample_re[n] - shift(frame_re[1][position], inverse_exponent + residual_shift);
        difference_im = sample_im[n] - shift(frame_im[1][position], inverse_exponent + residual_shift);
        r_re = saturate(difference_re, 16);
        r_im = saturate(difference_im, 16);
        residual_saturated += int'(r_re != difference_re) + int'(r_im != difference_im);
        residual_re[n] = int'(r_re);
        residual_im[n] = int'(r_im);
        residual_sum += int'(magnitude(r_re) + magnitude(r_im));
      end
    endfunction

    // Cancel pass fused with the load pass of the next forward transform
    function int cancel_pass(output int threshold);
      int clean_re[POINTS];
      int clean_im[POINTS];
      int impulses;
      threshold = ((residual_sum >> 9) * alpha) >> 4;
      impulses = 0;
      for (int n = 0; n < POINTS; n++) begin
        longint size;
        size = magnitude(residual_re[n]) + magnitude(residual_im[n]);
        if (size > threshold) begin
          clean_re[n] = int'(saturate(sample_re[n] - residual_re[n], 12));
          clean_im[n] = int'(saturate(sample_im[n] - residual_im[n], 12));
          impulses++;
        end else begin
          clean_re[n] = sample_re[n];
          clean_im[n] = sample_im[n];
        end
      end
      load_pass(clean_re, clean_im);
      return impulses;
    endfunction

    // ------------------------------------------------------------------------
    // The 30 passes of one symbol
    // ------------------------------------------------------------------------

    function canceller_result run_symbol();
      canceller_result result;
      result = new();
      range_errors = 0;

      // Tentative decisions
      load_pass(sample_re, sample_im);
      transform(0, 0, 0);
      decision_pass(0, 0, result);

      // Two cancellation iterations
      for (int iteration = 0; iteration < 2; iteration++) begin
        int threshold;
        transform(1, 1, 1);
        residual_pass();
        result.inverse_exponent = inverse_exponent;
        result.residual_exponent[iteration] = inverse_exponent;
        result.saturated[iteration] = residual_saturated;
        result.impulse_count[iteration] = cancel_pass(threshold);
        result.threshold[iteration] = threshold;
        transform(0, 0, 0);
        result.forward_exponent = forward_exponent;
        decision_pass(iteration + 1, iteration == 1, result);
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Float check of the forward transform
    // ------------------------------------------------------------------------

    // Relative RMS error of DFT(y) against frame 0 after a forward transform
    // of y, scaled by 2^eF
    function real forward_error(const ref int y_re[POINTS], const ref int y_im[POINTS]);
      real error_power;
      real signal_power;
      real scale;
      real cos_real[POINTS];
      real sin_real[POINTS];
      for (int t = 0; t < POINTS; t++) begin
        cos_real[t] = $cos(2.0 * 3.14159265358979323846 * t / POINTS);
        sin_real[t] = $sin(2.0 * 3.14159265358979323846 * t / POINTS);
      end
      load_pass(y_re, y_im);
      transform(0, 0, 0);
      scale = 2.0 ** forward_exponent;
      error_power = 0.0;
      signal_power = 0.0;
      for (int k = 0; k < POINTS; k++) begin
        real sum_re;
        real sum_im;
        real difference_re;
        real difference_im;
        int position;
        sum_re = 0.0;
        sum_im = 0.0;
        for (int n = 0; n < POINTS; n++) begin
          int t;
          t = (k * n) % POINTS;
          sum_re += y_re[n] * cos_real[t] + y_im[n] * sin_real[t];
          sum_im += y_im[n] * cos_real[t] - y_re[n] * sin_real[t];
        end
        position = output_position(k);
        difference_re = frame_re[0][position] * scale - sum_re;
        difference_im = frame_im[0][position] * scale - sum_im;
        error_power += difference_re * difference_re + difference_im * difference_im;
        signal_power += sum_re * sum_re + sum_im * sum_im;
      end
      if (signal_power == 0.0)
        return (error_power == 0.0) ? 0.0 : 1.0;
      return $sqrt(error_power / signal_power);
    endfunction

  endclass

  // ==========================================================================
  // Float check over random inputs
  // ==========================================================================

  // Relative RMS error allowed against a float DFT, about 1.7 times the
  // error of random full-scale and Gaussian inputs
  function automatic real forward_error_limit(int width);
    return 2.0 ** (7 - width);
  endfunction

  // Worst error over 'trials' inputs: full-scale uniform and 300 LSB rms
  // Gaussian samples alternately, from a linear congruential generator
  function automatic real forward_check(canceller_model model, int trials, int seed);
    int unsigned state;
    int y_re[POINTS];
    int y_im[POINTS];
    real worst;
    real error;
    worst = 0.0;
    state = seed;
    for (int trial = 0; trial < trials; trial++) begin
      for (int n = 0; n < POINTS; n++) begin
        int value[2];
        for (int part = 0; part < 2; part++) begin
          state = state * 1664525 + 1013904223;
          if (trial % 2 == 0) begin
            value[part] = int'(state >> 20) - 2048;
          end else begin
            real uniform_a;
            real uniform_b;
            uniform_a = (real'(state >> 8) + 0.5) / 16777216.0;
            state = state * 1664525 + 1013904223;
            uniform_b = (real'(state >> 8) + 0.5) / 16777216.0;
            value[part] = int'(saturate(round_nearest(300.0 * $sqrt(-2.0 * $ln(uniform_a))
                                                      * $cos(2.0 * 3.14159265358979323846 * uniform_b)), 12));
          end
        end
        y_re[n] = value[0];
        y_im[n] = value[1];
      end
      error = model.forward_error(y_re, y_im);
      if (error > worst)
        worst = error;
    end
    return worst;
  endfunction

endpackage
