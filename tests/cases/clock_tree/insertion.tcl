# ============================================================================
# insertion.tcl  Register mean over a lowered insertion limit
# ============================================================================

# expect: insertion/clk

set case_settings "set insertion_limit(slow) 3.0"
