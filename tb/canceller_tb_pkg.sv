// ============================================================================
// canceller_tb_pkg.sv  Transmitter, channel and symbol records of the bench
// ============================================================================

package canceller_tb_pkg;

  import canceller_model_pkg::*;

  localparam int SYMBOL_LENGTH = 768;
  localparam real PI = 3.14159265358979323846;

  // ==========================================================================
  // Random source (xorshift64*), independent of the simulator's generator
  // ==========================================================================

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return int'(product >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return (real'(next()) + 0.5) / 4294967296.0;
    endfunction

    function real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
    endfunction
  endclass

  // ==========================================================================
  // Tone map, channel and register settings
  // ==========================================================================

  class canceller_setup;
    int mode[POINTS];
    int channel_re[POINTS];
    int channel_im[POINTS];
    int energy[POINTS];
    int gain_exponent;
    int alpha;
    int energy_shift;
    int soft_shift;
    int residual_shift;

    function new();
      gain_exponent = 0;
      alpha = 'h40;
      energy_shift = 0;
      soft_shift = 0;
      residual_shift = 0;
      for (int k = 0; k < POINTS; k++) begin
        mode[k] = MODE_OFF;
        channel_re[k] = 0;
        channel_im[k] = 0;
        energy[k] = 0;
      end
    endfunction

    function canceller_setup copy();
      canceller_setup other;
      other = new();
      other.mode = mode;
      other.channel_re = channel_re;
      other.channel_im = channel_im;
      other.energy = energy;
      other.gain_exponent = gain_exponent;
      other.alpha = alpha;
      other.energy_shift = energy_shift;
      other.soft_shift = soft_shift;
      other.residual_shift = residual_shift;
      return other;
    endfunction

    function bit active(int k);
      return mode[k] == MODE_QPSK || mode[k] == MODE_QAM;
    endfunction

    function int active_count();
      int count;
      count = 0;
      for (int k = 0; k < POINTS; k++)
        if (active(k))
          count++;
      return count;
    endfunction

    function int unsigned channel_word(int k);
      return {energy[k][7:0], channel_im[k][11:0], channel_re[k][11:0]};
    endfunction

    function int unsigned tone_word(int j);
      int unsigned value;
      value = 0;
      for (int i = 0; i < 8; i++)
        value |= (mode[8 * j + i] & 3) << (2 * i);
      return value;
    endfunction

    function int unsigned shifts_word();
      return (energy_shift & 'h1F) | ((soft_shift & 'h1F) << 8)
           | ((residual_shift & 'h3F) << 16);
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

    // Tone map: band edges, carrier 100 and every 23rd carrier off; a sparse
    // map keeps one carrier in four to shorten the table loads. The channel's
    // mean magnitude is 'level' LSB.
    function void build(random_source rng, bit sparse, real level = 900.0);
      real tap_re[4];
      real tap_im[4];
      int tap_delay[4];
      real power_sum;
      real peak_energy;
      real mean_magnitude;
      real gain;
      int count;

      for (int k = 0; k < POINTS; k++) begin
        bit off;
        off = k < 8 || k >= 500 || k == 100 || k % 23 == 0;
        if (sparse && k % 4 != 1)
          off = 1;
        if (off)
          mode[k] = (rng.below(2) == 0) ? 0 : 3;
        else
          mode[k] = (rng.below(2) == 0) ? MODE_QPSK : MODE_QAM;
      end

      // Multipath channel with a dominant first tap
      tap_delay[0] = 0;
      tap_delay[1] = rng.between(2, 5);
      tap_delay[2] = rng.between(6, 10);
      tap_delay[3] = rng.between(11, 16);
      for (int p = 0; p < 4; p++) begin
        real size;
        real angle;
        size = (p == 0) ? 1.0 : 0.35 / p;
        angle = 2.0 * PI * rng.uniform();
        tap_re[p] = size * $cos(angle);
        tap_im[p] = size * $sin(angle);
      end
      for (int k = 0; k < POINTS; k++) begin
        real h_re;
        real h_im;
        h_re = 0.0;
        h_im = 0.0;
        for (int p = 0; p < 4; p++) begin
          real angle;
          angle = -2.0 * PI * k * tap_delay[p] / POINTS;
          h_re += tap_re[p] * $cos(angle) - tap_im[p] * $sin(angle);
          h_im += tap_re[p] * $sin(angle) + tap_im[p] * $cos(angle);
        end
        channel_re[k] = int'(saturate(round_nearest(level * h_re), 12));
        channel_im[k] = int'(saturate(round_nearest(level * h_im), 12));
      end

      // Gain G = 2^g for about 300 LSB rms per sample component
      power_sum = 0.0;
      peak_energy = 0.0;
      mean_magnitude = 0.0;
      count = 0;
      for (int k = 0; k < POINTS; k++)
        if (active(k)) begin
          real size;
          size = real'(channel_re[k]) ** 2 + real'(channel_im[k]) ** 2;
          power_sum += size * ((mode[k] == MODE_QAM) ? 10.0 : 2.0);
          if (size > peak_energy)
            peak_energy = size;
          mean_magnitude += size;
          count++;
        end
      mean_magnitude /= count;
      gain_exponent = int'(round_nearest($ln(300.0 * POINTS / $sqrt(power_sum / 2.0)) / $ln(2.0)));
      gain = 2.0 ** gain_exponent;
      residual_shift = gain_exponent - 9;

      // E * 2^ENERGY_SHIFT = 2 * G * |H|^2, the 16-QAM decision threshold
      energy_shift = 0;
      while (2.0 * gain * peak_energy / (2.0 ** energy_shift) > 255.0)
        energy_shift++;
      for (int k = 0; k < POINTS; k++) begin
        real size;
        longint scaled;
        size = real'(channel_re[k]) ** 2 + real'(channel_im[k]) ** 2;
        scaled = round_nearest(2.0 * gain * size / (2.0 ** energy_shift));
        energy[k] = (scaled > 255) ? 255 : int'(scaled);
      end

      // Soft values: an outer 16-QAM point of the mean carrier near 96
      soft_shift = 0;
      while (3.0 * gain * mean_magnitude / (2.0 ** soft_shift) > 96.0)
        soft_shift++;
      alpha = 'h40;
    endfunction

    // Faint channel: H is 1, j, -1 or -j at a gain G of 2^7. The threshold
    // rule E * 2^ENERGY_SHIFT = 2 * G * |H|^2 = 256 then takes ENERGY_SHIFT 0
    // and E at its top of 255, and SOFT_SHIFT 2 puts an outer point at 96.
    // ALPHA 255 keeps every sample of a faint symbol below the impulse
    // threshold.
    function void build_faint(random_source rng);
      gain_exponent = 7;
      for (int k = 0; k < POINTS; k++) begin
        int phase;
        phase = rng.below(4);
        channel_re[k] = (phase == 0) ? 1 : (phase == 2) ? -1 : 0;
        channel_im[k] = (phase == 1) ? 1 : (phase == 3) ? -1 : 0;
        energy[k] = 255;
      end
      energy_shift = 0;
      soft_shift = 2;
      residual_shift = gain_exponent - 9;
      alpha = 'hFF;
    endfunction

    function void apply(canceller_model model);
      for (int k = 0; k < POINTS; k++) begin
        model.mode[k] = mode[k];
        model.channel_re[k] = channel_re[k];
        model.channel_im[k] = channel_im[k];
        model.energy[k] = energy[k];
      end
      model.alpha = alpha;
      model.energy_shift = energy_shift;
      model.soft_shift = soft_shift;
      model.residual_shift = residual_shift;
    endfunction
  endclass

  // ==========================================================================
  // One transmitted symbol and its prediction
  // ==========================================================================

  class symbol_record;
    int                id;
    int                value_re[POINTS];
    int                value_im[POINTS];
    int                sample_re[SYMBOL_LENGTH];
    int                sample_im[SYMBOL_LENGTH];
    int                impulse_position[$];
    canceller_setup    setup;
    canceller_model    model;
    canceller_result   result;
    // Final-pass results with the words written during that pass
    canceller_result   alternative;
    bit                has_alternative;
    int                alternative_group[POINTS];
    int                carrier_of_word[$];
    longint            last_sample_cycle;
    longint            first_word_cycle;
    longint            last_word_cycle;
    int                latency;
    int unsigned       received_words[$];
    real               transform_error;

    function new(int symbol_id);
      id = symbol_id;
      has_alternative = 0;
      last_sample_cycle = -1;
      first_word_cycle = -1;
      last_word_cycle = -1;
      latency = -1;
      transform_error = 0.0;
      for (int k = 0; k < POINTS; k++) begin
        value_re[k] = 0;
        value_im[k] = 0;
        alternative_group[k] = k;
      end
      for (int n = 0; n < SYMBOL_LENGTH; n++) begin
        sample_re[n] = 0;
        sample_im[n] = 0;
      end
    endfunction

    // y = IDFT(G * H * S) with noise and impulses, quantized to 12 bits
    function void transmit(canceller_setup symbol_setup, random_source rng, int impulses,
                           real noise_sigma);
      real cos_real[POINTS];
      real sin_real[POINTS];
      real product_re[POINTS];
      real product_im[POINTS];
      real scale;
      setup = symbol_setup.copy();
      for (int t = 0; t < POINTS; t++) begin
        cos_real[t] = $cos(2.0 * PI * t / POINTS);
        sin_real[t] = $sin(2.0 * PI * t / POINTS);
      end
      scale = (2.0 ** setup.gain_exponent) / POINTS;
      for (int k = 0; k < POINTS; k++) begin
        int level;
        level = (setup.mode[k] == MODE_QAM) ? 2 : 1;
        if (setup.active(k)) begin
          value_re[k] = (rng.below(2) == 0 ? 1 : -1) * ((level == 2 && rng.below(2) == 0) ? 3 : 1);
          value_im[k] = (rng.below(2) == 0 ? 1 : -1) * ((level == 2 && rng.below(2) == 0) ? 3 : 1);
        end else begin
          value_re[k] = 0;
          value_im[k] = 0;
        end
        product_re[k] = real'(setup.channel_re[k] * value_re[k] - setup.channel_im[k] * value_im[k]);
        product_im[k] = real'(setup.channel_re[k] * value_im[k] + setup.channel_im[k] * value_re[k]);
      end
      for (int n = 0; n < POINTS; n++) begin
        real sum_re;
        real sum_im;
        sum_re = 0.0;
        sum_im = 0.0;
        for (int k = 0; k < POINTS; k++)
          if (setup.active(k)) begin
            int t;
            t = (k * n) % POINTS;
            sum_re += product_re[k] * cos_real[t] - product_im[k] * sin_real[t];
            sum_im += product_re[k] * sin_real[t] + product_im[k] * cos_real[t];
          end
        sample_re[n] = int'(saturate(round_nearest(scale * sum_re + noise_sigma * rng.gaussian()), 12));
        sample_im[n] = int'(saturate(round_nearest(scale * sum_im + noise_sigma * rng.gaussian()), 12));
      end

      // Impulses: large values at a few distinct samples
      while (impulse_position.size() < impulses) begin
        int position;
        bit taken;
        position = rng.below(POINTS);
        taken = 0;
        foreach (impulse_position[i])
          if (impulse_position[i] == position)
            taken = 1;
        if (!taken) begin
          real size;
          real angle;
          size = 1200.0 + 848.0 * rng.uniform();
          angle = 2.0 * PI * rng.uniform();
          impulse_position.push_back(position);
          sample_re[position] = int'(saturate(sample_re[position] + round_nearest(size * $cos(angle)), 12));
          sample_im[position] = int'(saturate(sample_im[position] + round_nearest(size * $sin(angle)), 12));
        end
      end

      // Guard: low-level noise, dropped by the block
      for (int n = POINTS; n < SYMBOL_LENGTH; n++) begin
        sample_re[n] = int'(saturate(round_nearest(noise_sigma * rng.gaussian()), 12));
        sample_im[n] = int'(saturate(round_nearest(noise_sigma * rng.gaussian()), 12));
      end
    endfunction

    // Samples that are their own residuals, as with RESIDUAL_SHIFT -32. The
    // magnitudes |y_re| + |y_im| sum to exactly 512 * mean. 'above' samples
    // lie at threshold + 1 and 'at_threshold' samples at the threshold, with
    // the four sign pairs in turn, and the rest share what is left.
    function void edge_samples(canceller_setup symbol_setup, random_source rng, int mean,
                               int threshold, int above, int at_threshold);
      int target[POINTS];
      int order[POINTS];
      int rest;
      int rest_sum;
      setup = symbol_setup.copy();
      for (int n = 0; n < POINTS; n++)
        order[n] = n;
      for (int n = POINTS - 1; n > 0; n--) begin
        int other;
        int swap;
        other = rng.below(n + 1);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
      rest = POINTS - above - at_threshold;
      rest_sum = POINTS * mean - above * (threshold + 1) - at_threshold * threshold;
      if (rest <= 0 || rest_sum < 0)
        $fatal(1, "edge symbol: %0d above and %0d at %0d leave no share of %0d", above,
               at_threshold, threshold, POINTS * mean);
      for (int i = 0; i < POINTS; i++) begin
        int n;
        n = order[i];
        if (i < above)
          target[n] = threshold + 1;
        else if (i < above + at_threshold)
          target[n] = threshold;
        else
          target[n] = rest_sum / rest + ((i - above - at_threshold < rest_sum % rest) ? 1 : 0);
        if (target[n] > 4094)
          $fatal(1, "edge symbol: magnitude %0d exceeds two 12-bit components", target[n]);
      end

      for (int i = 0; i < POINTS; i++) begin
        int n;
        int part_re;
        int part_im;
        int pair;
        n = order[i];
        if (i < above)
          impulse_position.push_back(n);
        // Both parts nonzero on the edge, so that each sign pair occurs
        if (i >= above && i < above + at_threshold && target[n] >= 2) begin
          part_re = rng.between((target[n] > 2048) ? target[n] - 2047 : 1,
                                (target[n] > 2048) ? 2047 : target[n] - 1);
          pair = (i - above) % 4;
        end else begin
          part_re = rng.between((target[n] > 2047) ? target[n] - 2047 : 0,
                                (target[n] > 2047) ? 2047 : target[n]);
          pair = rng.below(4);
        end
        part_im = target[n] - part_re;
        sample_re[n] = pair[0] ? -part_re : part_re;
        sample_im[n] = pair[1] ? -part_im : part_im;
      end
      for (int n = POINTS; n < SYMBOL_LENGTH; n++) begin
        sample_re[n] = rng.between(-8, 8);
        sample_im[n] = rng.between(-8, 8);
      end
      for (int k = 0; k < POINTS; k++) begin
        value_re[k] = 0;
        value_im[k] = 0;
      end
    endfunction

    function void predict(int width);
      model = new(width);
      setup.apply(model);
      for (int n = 0; n < POINTS; n++) begin
        model.sample_re[n] = sample_re[n];
        model.sample_im[n] = sample_im[n];
      end
      result = model.run_symbol();
      carrier_of_word.delete();
      for (int k = 0; k < POINTS; k++)
        if (setup.active(k))
          carrier_of_word.push_back(k);
    endfunction

    // Words written during the last decision pass: each carrier's soft word
    // and decision byte come from either the old or the new word
    function void add_channel_alternative(int k, int unsigned value);
      if (alternative_group[k] != k)
        $fatal(1, "carrier %0d written twice during one pass", k);
      model.set_channel_word(k, value);
      alternative_group[k] = 2000 + k;
      has_alternative = 1;
      rerun_alternative();
    endfunction

    function void add_tone_alternative(int j, int unsigned value);
      model.set_tone_word(j, value);
      for (int i = 0; i < 8; i++) begin
        if (alternative_group[8 * j + i] != 8 * j + i)
          $fatal(1, "carrier %0d written twice during one pass", 8 * j + i);
        alternative_group[8 * j + i] = 1000 + j;
      end
      has_alternative = 1;
      rerun_alternative();
    endfunction

    function void rerun_alternative();
      alternative = new();
      model.decision_pass(2, 1, alternative);
    endfunction

    // Carriers whose output took the new word, and those that differ at all
    function void variant_counts(output int changed, output int taken_new);
      changed = 0;
      taken_new = 0;
      if (!has_alternative)
        return;
      foreach (received_words[i])
        if (result.soft_words[i] != alternative.soft_words[i]) begin
          changed++;
          if (received_words[i] == alternative.soft_words[i])
            taken_new++;
        end
    endfunction

    function int word_count();
      return result.soft_words.size();
    endfunction

    // Decision byte of carrier k is one of those allowed after the symbol
    function bit final_byte_allowed(int k, int value);
      if (value == result.decision_byte[2][k])
        return 1;
      return has_alternative && value == alternative.decision_byte[2][k];
    endfunction

    function bit any_pass_byte(int k, int value);
      for (int pass = 0; pass < 3; pass++)
        if (value == result.decision_byte[pass][k])
          return 1;
      return has_alternative && value == alternative.decision_byte[2][k];
    endfunction

    // A group of received soft words matches this symbol
    function bit matches_words(const ref int unsigned words[$], output int first_difference);
      int choice[int];
      first_difference = -1;
      if (words.size() != result.soft_words.size()) begin
        first_difference = 0;
        return 0;
      end
      foreach (words[i]) begin
        bit old_match;
        bit new_match;
        int group;
        old_match = words[i] == result.soft_words[i];
        new_match = has_alternative && words[i] == alternative.soft_words[i];
        group = alternative_group[carrier_of_word[i]];
        if (!old_match && !new_match) begin
          first_difference = i;
          return 0;
        end
        if (old_match != new_match) begin
          if (choice.exists(group) && choice[group] != int'(new_match)) begin
            first_difference = i;
            return 0;
          end
          choice[group] = int'(new_match);
        end
      end
      return 1;
    endfunction

    // Hard decisions of a pass that equal the transmitted symbol
    function int correct_decisions(int pass);
      int count;
      count = 0;
      for (int k = 0; k < POINTS; k++)
        if (setup.active(k)) begin
          int expected;
          int outer_i;
          int outer_q;
          outer_i = (value_re[k] == 3 || value_re[k] == -3) ? 1 : 0;
          outer_q = (value_im[k] == 3 || value_im[k] == -3) ? 1 : 0;
          expected = (outer_q << 3) | ((value_im[k] < 0 ? 1 : 0) << 2)
                   | (outer_i << 1) | (value_re[k] < 0 ? 1 : 0);
          if (result.hard_decision[pass][k] == expected)
            count++;
        end
      return count;
    endfunction
  endclass

endpackage
