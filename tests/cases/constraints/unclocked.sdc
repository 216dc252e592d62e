# ============================================================================
# unclocked.sdc  The functional constraints with the hclk mux cut
# ============================================================================

source constraints/func.sdc
set_disable_timing [get_cells u_hclk_mux.u_cell]
