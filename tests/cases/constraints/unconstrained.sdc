# ============================================================================
# unconstrained.sdc  Clocks without port delays
# ============================================================================

create_clock -name clk    -period 8.695 [get_ports clk]
create_clock -name hclk   -period 20.0  [get_ports hclk]
create_clock -name fe_clk -period 40.0  [get_ports fe_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
