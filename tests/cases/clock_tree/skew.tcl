# ============================================================================
# skew.tcl  Register skew over a tightened limit
# ============================================================================

# expect: skew/clk

set case_settings "set clock_skew_limit 0.01"
