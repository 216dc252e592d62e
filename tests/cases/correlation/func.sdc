# ============================================================================
# func.sdc  Constraints that the slack correlation cases name
# ============================================================================

create_clock -name clk -period 8.695 [get_ports clk]
