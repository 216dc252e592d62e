// ============================================================================
// complex_multiplier.sv  Twiddle multiplier, W-bit data by Q1.12
// ============================================================================

module complex_multiplier #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_re,
  input  logic [WIDTH-1:0] data_im,
  input  logic [20:0]      twiddle_re_digits,
  input  logic [20:0]      twiddle_im_digits,
  output logic [WIDTH-1:0] product_re,
  output logic [WIDTH-1:0] product_im
);

  logic [20:0] negated_im_digits;

  // Negating every Booth digit negates the twiddle
  always_comb begin
    negated_im_digits = twiddle_im_digits;
    for (int digit = 0; digit < 7; digit++) begin
      negated_im_digits[3*digit+2] = ~twiddle_im_digits[3*digit+2];
    end
  end

  twiddle_product_sum #(.WIDTH(WIDTH)) u_real (
    .clk           (clk),
    .first         (data_re),
    .first_digits  (twiddle_re_digits),
    .second        (data_im),
    .second_digits (negated_im_digits),
    .sum           (product_re)
  );

  twiddle_product_sum #(.WIDTH(WIDTH)) u_imag (
    .clk           (clk),
    .first         (data_re),
    .first_digits  (twiddle_im_digits),
    .second        (data_im),
    .second_digits (twiddle_re_digits),
    .sum           (product_im)
  );

endmodule
