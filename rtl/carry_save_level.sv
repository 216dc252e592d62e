// ============================================================================
// carry_save_level.sv  One level of 3:2 row compression
// ============================================================================

module carry_save_level #(
  parameter  int WIDTH   = 24,
  parameter  int INPUTS  = 16,
  localparam int OUTPUTS = INPUTS - INPUTS / 3
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  localparam int Groups = INPUTS / 3;

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      reduced[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      reduced[2*group+1] = ((rows[3*group] & rows[3*group+1])
                          | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int row = 3 * Groups; row < INPUTS; row++) begin
      reduced[row-Groups] = rows[row];
    end
  end

endmodule
