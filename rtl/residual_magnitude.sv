// ============================================================================
// residual_magnitude.sv  Magnitude |re| + |im| of a residual
// ============================================================================

module residual_magnitude (
  input  logic [31:0] residual,
  output logic [16:0] magnitude
);

  logic        negative_real;
  logic        negative_imag;
  logic [16:0] real_part;
  logic [16:0] imag_part;
  logic [16:0] corrections;
  logic [16:0] sum;
  logic [16:0] carry;

  // Two one's complements and their two +1 corrections, summed in carry-save form
  assign negative_real = residual[15];
  assign negative_imag = residual[31];
  assign real_part     = {1'b0, residual[15:0] ^ {16{negative_real}}};
  assign imag_part     = {1'b0, residual[31:16] ^ {16{negative_imag}}};
  assign corrections   = {15'd0, negative_real & negative_imag, negative_real ^ negative_imag};

  assign sum       = real_part ^ imag_part ^ corrections;
  assign carry     = ((real_part & imag_part) | (real_part & corrections) | (imag_part & corrections)) << 1;
  assign magnitude = sum + carry;

endmodule
