// ============================================================================
// scan_flops.v  Yosys map from plain to scan flip-flops
// ============================================================================

// The scan pins are tied inactive here and taken over by the chain
// stitching after global placement.
module sg13g2_dfrbpq_2 (
  input  D,
  input  CLK,
  input  RESET_B,
  output Q
);
  sg13g2_sdfrbpq_2 _TECHMAP_REPLACE_ (
    .D       (D),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .CLK     (CLK),
    .RESET_B (RESET_B),
    .Q       (Q)
  );
endmodule
