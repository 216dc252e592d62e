// ============================================================================
// alignment_shifter.sv  Rounding shift with overflow detection
// ============================================================================

module alignment_shifter #(
  parameter int WIDTH    = 25,
  parameter int FRACTION = 8
) (
  input  logic [WIDTH-1:0]  value,
  input  logic [5:0]        amount,
  input  logic [WIDTH-2:0]  mask,
  output logic [FRACTION:0] shifted,
  output logic              overflow
);

  logic [WIDTH+FRACTION-1:0] extended;
  logic [WIDTH+FRACTION-1:0] aligned;
  logic [WIDTH-2:0]          significant;

  // value * 2^(FRACTION - amount), floored: bits FRACTION:1 hold the
  // shifted value and bit 0 the last bit shifted out, for rounding
  assign extended = {value, FRACTION'(0)};
  assign aligned  = $signed(extended) >>> amount;
  assign shifted  = aligned[FRACTION:0];

  // The shifted value needs more than FRACTION bits when a significant bit
  // of value lies under the mask (bits at and above amount)
  assign significant = value[WIDTH-2:0] ^ {(WIDTH-1){value[WIDTH-1]}};
  assign overflow    = |(significant & mask);

endmodule
