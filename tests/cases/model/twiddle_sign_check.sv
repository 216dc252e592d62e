// ============================================================================
// twiddle_sign_check.sv  Model with the sine sign flipped fails its check
// ============================================================================

module twiddle_sign_check;

  import canceller_model_pkg::*;

  class flipped_model extends canceller_model;
    function new();
      super.new(12);
      for (int t = 0; t < POINTS; t++)
        sin_table[t] = -sin_table[t];
    endfunction
  endclass

  initial begin
    flipped_model model;
    real worst;
    model = new();
    worst = forward_check(model, 2, 7);
    if (worst > forward_error_limit(12))
      $display("MODEL FAIL forward transform error %0.4f, limit %0.4f", worst, forward_error_limit(12));
    else
      $display("MODEL PASS");
    $finish;
  end

endmodule
