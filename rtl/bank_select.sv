// ============================================================================
// bank_select.sv  Working-memory bank of a frame position
// ============================================================================

module bank_select (
  input  logic [8:0] position,
  output logic [1:0] bank
);

  assign bank = {1'b0, position[8]} + position[7:6] + position[5:4] + position[3:2] + position[1:0];

endmodule
