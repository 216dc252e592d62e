// ============================================================================
// canceller_model_check.sv  Self-check of the reference model
// ============================================================================

module canceller_model_check;

  import canceller_model_pkg::*;

  int errors = 0;

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) begin
      $display("MODEL FAIL %s: expected %0d, got %0d", what, expected, got);
      errors++;
    end
  endfunction

  initial begin
    canceller_model model;

    // Number formats
    expect_value("rsh(5, 1)", rsh(5, 1), 3);
    expect_value("rsh(-5, 1)", rsh(-5, 1), -2);
    expect_value("rsh(-6, 2)", rsh(-6, 2), -1);
    expect_value("rsh(-7, 0)", rsh(-7, 0), -7);
    expect_value("shift(-7, -2)", shift(-7, -2), -2);
    expect_value("shift(-7, 3)", shift(-7, 3), -56);
    expect_value("sat8(200)", saturate(200, 8), 127);
    expect_value("sat8(-200)", saturate(-200, 8), -128);
    expect_value("bit length of 0", bit_length(0), 0);
    expect_value("bit length of 5", bit_length(5), 3);
    expect_value("P(1)", output_position(1), 256);
    expect_value("P(384)", output_position(384), 3);

    // Identifier of revision 2
    expect_value("ID at W 12", identifier(12), 'h4943_020C);

    // Twiddles from the eighth wave equal the direct rounding
    model = new(12);
    for (int t = 0; t < POINTS; t++) begin
      expect_value($sformatf("C(%0d)", t), model.cos_table[t],
                   round_nearest($cos(2.0 * 3.14159265358979323846 * t / POINTS) * 4096.0));
      expect_value($sformatf("S(%0d)", t), model.sin_table[t],
                   round_nearest($sin(2.0 * 3.14159265358979323846 * t / POINTS) * 4096.0));
    end

    // Forward transform against a float DFT at every width
    for (int width = 12; width <= 14; width++) begin
      real worst;
      model = new(width);
      worst = forward_check(model, 6, 11 * width);
      $display("W %0d: worst relative rms error %0.4f, limit %0.4f, range errors %0d",
               width, worst, forward_error_limit(width), model.range_errors);
      if (worst > forward_error_limit(width) || model.range_errors != 0) begin
        $display("MODEL FAIL forward transform at W %0d", width);
        errors++;
      end
    end

    if (errors == 0)
      $display("MODEL PASS");
    $finish;
  end

endmodule
