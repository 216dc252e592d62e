# ============================================================================
# boundary.sdc  Port environment, derates and asynchronous resets
# ============================================================================

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Asynchronous resets
# rst_n and fe_rst_n are asserted at any time and released through reset
# synchronizers, so only their delay into the design is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
# No hold relation exists to a clock that these inputs do not share.
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]
