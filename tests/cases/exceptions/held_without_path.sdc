# ============================================================================
# held_without_path.sdc  A reset exception without a path once lifted
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints shift.sdc]

# rst_n is held by case analysis, and it reaches no output even without it.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports soft_valid]
