// ============================================================================
// twiddle_product_sum.sv  Rounded sum of two Booth products, three stages
// ============================================================================

module twiddle_product_sum #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] first,
  input  logic [20:0]      first_digits,
  input  logic [WIDTH-1:0] second,
  input  logic [20:0]      second_digits,
  output logic [WIDTH-1:0] sum
);

  localparam int Digits   = 7;
  localparam int Fraction = 12;
  localparam int Full     = WIDTH + Fraction;
  localparam int Rows     = 2 * Digits + 2;

  logic [Rows-1:0][Full-1:0] rows;
  logic [10:0][Full-1:0]     level1;
  logic [7:0][Full-1:0]      level2;
  logic [5:0][Full-1:0]      level3;
  logic [3:0][Full-1:0]      level4;
  logic [2:0][Full-1:0]      level5;
  logic [1:0][Full-1:0]      level6;
  logic [1:0][Full-1:0]      partial;
  logic [Fraction:0]         fraction_sum;
  logic [WIDTH-1:0]          high_sum;
  logic [WIDTH-1:0]          high_carry;
  logic                      round_carry;

  // Each row carries its sign bit inverted, and one constant makes up for
  // the sign extension of all rows
  function automatic logic [Full-1:0] sign_correction();
    logic [Full-1:0] total;
    total = '0;
    for (int row = 0; row < Digits; row++) begin
      total = total + (Full'(2) << (WIDTH + 2 * row));
    end
    return -total;
  endfunction

  // Digit {negative, two, one} selects 0, +-value or +-2*value. A negative
  // row is the inverted multiple, and its +1 goes into a carry row.
  function automatic logic [Full-1:0] booth_row(
    input logic [WIDTH-1:0] value,
    input logic [2:0]       digit,
    input int               weight
  );
    logic [WIDTH:0] multiple;
    if (digit[0]) begin
      multiple = {value[WIDTH-1], value};
    end else if (digit[1]) begin
      multiple = {value, 1'b0};
    end else begin
      multiple = '0;
    end
    multiple = multiple ^ {(WIDTH + 1){digit[2]}};
    return Full'({~multiple[WIDTH], multiple[WIDTH-1:0]}) << (2 * weight);
  endfunction

  // Partial products, highest weight first, so that each 3:2 group of the
  // first levels joins rows of similar span. The rounding half and the sign
  // correction share the first carry row.
  always_comb begin
    rows[2*Digits]   = sign_correction() | (Full'(1) << (Fraction - 1));
    rows[2*Digits+1] = '0;
    for (int digit = 0; digit < Digits; digit++) begin
      rows[2*(Digits-1-digit)]   = booth_row(first, first_digits[3*digit+:3], digit);
      rows[2*(Digits-1-digit)+1] = booth_row(second, second_digits[3*digit+:3], digit);
      rows[2*Digits][2*digit]    = first_digits[3*digit+2];
      rows[2*Digits+1][2*digit]  = second_digits[3*digit+2];
    end
  end

  // Stage 1: sixteen rows to two
  carry_save_level #(.WIDTH(Full), .INPUTS(16)) u_level1 (.rows(rows),   .reduced(level1));
  carry_save_level #(.WIDTH(Full), .INPUTS(11)) u_level2 (.rows(level1), .reduced(level2));
  carry_save_level #(.WIDTH(Full), .INPUTS(8))  u_level3 (.rows(level2), .reduced(level3));
  carry_save_level #(.WIDTH(Full), .INPUTS(6))  u_level4 (.rows(level3), .reduced(level4));
  carry_save_level #(.WIDTH(Full), .INPUTS(4))  u_level5 (.rows(level4), .reduced(level5));
  carry_save_level #(.WIDTH(Full), .INPUTS(3))  u_level6 (.rows(level5), .reduced(level6));

  always_ff @(posedge clk) begin
    partial <= level6;
  end

  // Stage 2: carry out of the fraction
  assign fraction_sum = {1'b0, partial[0][Fraction-1:0]} + {1'b0, partial[1][Fraction-1:0]};

  always_ff @(posedge clk) begin
    high_sum    <= partial[0][Full-1:Fraction];
    high_carry  <= partial[1][Full-1:Fraction];
    round_carry <= fraction_sum[Fraction];
  end

  // Stage 3: final add
  always_ff @(posedge clk) begin
    sum <= high_sum + high_carry + WIDTH'(round_carry);
  end

endmodule
