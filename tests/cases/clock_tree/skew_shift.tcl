# ============================================================================
# skew_shift.tcl  fe_clk test input ahead of the shared chain
# ============================================================================

# expect: skew/clk/shift

set mux [$block findInst u_fe_clk_mux.u_cell]
set pin [$mux findITerm A1]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
