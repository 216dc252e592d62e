// ============================================================================
// twiddle_rom.sv  Pipelined twiddle lookup with Booth-coded output
// ============================================================================

module twiddle_rom (
  input  logic        clk,
  input  logic        inverse,
  input  logic [8:0]  index,
  output logic [20:0] re_digits,
  output logic [20:0] im_digits
);

  logic [6:0]  fold_index;
  logic        fold_exchange;
  logic        fold_re_negative;
  logic        fold_im_negative;
  logic [12:0] cosine;
  logic [12:0] sine;
  logic [12:0] re_magnitude;
  logic [12:0] im_magnitude;
  logic        re_negative;
  logic        im_negative;

  // Recodes a magnitude of 0 to 4096 into seven radix-4 digits
  function automatic logic [20:0] booth_digits(
    input logic [12:0] magnitude,
    input logic        negative
  );
    logic [14:0] bits;
    logic [2:0]  triple;
    logic [20:0] digits;
    bits = {1'b0, magnitude, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      triple             = bits[2*digit+:3];
      digits[3*digit]    = triple[1] ^ triple[0];
      digits[3*digit+1]  = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      digits[3*digit+2]  = triple[2] ^ negative;
    end
    return digits;
  endfunction

  // Stage 1: fold the index into the first octant
  always_ff @(posedge clk) begin
    fold_index       <= index[6] ? 7'(8'd128 - 8'(index[6:0])) : index[6:0];
    fold_exchange    <= index[6] ^ index[7];
    fold_re_negative <= index[8] ^ index[7];
    fold_im_negative <= index[8] ^ ~inverse;
  end

  // Stage 2: table lookup
  twiddle_table u_table (
    .index  (fold_index),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    re_magnitude <= fold_exchange ? sine : cosine;
    im_magnitude <= fold_exchange ? cosine : sine;
    re_negative  <= fold_re_negative;
    im_negative  <= fold_im_negative;
  end

  // Stage 3: Booth recoding, sign applied to the digits
  always_ff @(posedge clk) begin
    re_digits <= booth_digits(re_magnitude, re_negative);
    im_digits <= booth_digits(im_magnitude, im_negative);
  end

endmodule
