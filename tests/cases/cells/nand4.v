// ============================================================================
// nand4.v  Netlist with a cell outside the approved list
// ============================================================================
module bad_cells (input a, b, c, d, output y);
  sg13g2_nand4_1 u_gate (.A(a), .B(b), .C(c), .D(d), .Y(y));
endmodule
