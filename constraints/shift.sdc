# ============================================================================
# shift.sdc  Scan-shift constraints
# ============================================================================

# Clock
# The test clock multiplexers put the hclk and fe_clk trees on clk, so the
# scan clock is the only clock.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Test inputs
# Shift mode selects the scan clock at every clock multiplexer and bypasses
# the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds all three resets inactive through shift and capture
# (interface specification, test section), and the scan-shift simulation
# asserts it.
set_case_analysis 1 [get_ports {rst_n fe_rst_n hresetn}]

source [file join [file dirname [info script]] boundary.sdc]
source /opt/signoff/sdc.tcl

# Scan ports
set_input_delay  {*}[at_mean_arrival clk] -max 20.0 [get_ports scan_in*]
set_input_delay  {*}[at_mean_arrival clk] -min 0.0  [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 20.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0  [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {
    fe_valid fe_first fe_data_i* fe_data_q* soft_ready
    hsel haddr* htrans* hwrite hsize* hwdata* hready
}]
set functional_outputs [get_ports {fe_ready soft_valid soft_data* hreadyout hresp hrdata* irq}]
# While shifting, the functional inputs reach only flop inputs that the scan
# enable deselects, so their delay is only bounded.
set_max_delay 8.0 -ignore_clock_latency -from $functional_inputs
# They hold no value against the scan clock.
set_false_path -hold -from $functional_inputs
# The functional outputs show chain data while shifting; their delay is
# bounded alike.
set_max_delay 8.0 -ignore_clock_latency -to $functional_outputs
# No hold relation exists at an output that carries no data.
set_false_path -hold -to $functional_outputs
