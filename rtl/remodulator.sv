// ============================================================================
// remodulator.sv  Remodulated value X = rsh(H * S, 15 - W)
// ============================================================================

module remodulator #(
  parameter int TRANSFORM_WIDTH = 12
) (
  input  logic [11:0]                channel_real,
  input  logic [11:0]                channel_imag,
  input  logic [13:0]                triple_real,
  input  logic [13:0]                triple_imag,
  input  logic                       negative_real,
  input  logic                       negative_imag,
  input  logic                       outer_real,
  input  logic                       outer_imag,
  output logic [TRANSFORM_WIDTH-1:0] symbol_real,
  output logic [TRANSFORM_WIDTH-1:0] symbol_imag
);

  localparam int          Shift    = 15 - TRANSFORM_WIDTH;
  localparam logic [15:0] Rounding = 16'd1 << (Shift - 1);

  // One's complement of +-H or +-3H; the +1 goes in as a carry
  function automatic logic [15:0] term(
    input logic [11:0] channel,
    input logic [13:0] triple,
    input logic        negative,
    input logic        outer
  );
    logic [15:0] magnitude;
    magnitude = outer ? {{2{triple[13]}}, triple} : {{4{channel[11]}}, channel};
    return magnitude ^ {16{negative}};
  endfunction

  function automatic logic [TRANSFORM_WIDTH-1:0] combine(
    input logic [15:0] first,
    input logic        first_negative,
    input logic [15:0] second,
    input logic        second_negative
  );
    logic [15:0] sum;
    logic [15:0] carry;
    logic [16:0] total;
    sum   = first ^ second ^ Rounding;
    carry = (((first & second) | (first & Rounding) | (second & Rounding)) << 1) | 16'(first_negative);
    total = {sum, 1'b1} + {carry, second_negative};
    return total[Shift+TRANSFORM_WIDTH:Shift+1];
  endfunction

  // Xr = Hr*Sr - Hi*Si, Xi = Hr*Si + Hi*Sr
  assign symbol_real = combine(term(channel_real, triple_real, negative_real, outer_real), negative_real,
                               term(channel_imag, triple_imag, ~negative_imag, outer_imag), ~negative_imag);
  assign symbol_imag = combine(term(channel_real, triple_real, negative_imag, outer_imag), negative_imag,
                               term(channel_imag, triple_imag, negative_real, outer_real), negative_real);

endmodule
