# ============================================================================
# crossing_without_path.sdc  A crossing exception that selects no path
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# No register of hclk launches into fe_clk.
set_false_path -setup -from [get_clocks hclk] -to [get_clocks fe_clk]
