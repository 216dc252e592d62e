# ============================================================================
# capture.sdc  Scan-capture constraints
# ============================================================================

# Clock
# The test clock multiplexers put the hclk and fe_clk trees on clk, so the
# test clock reaches all three trees and every path between them is timed
# as a path within one clock.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Test inputs
# Capture keeps the scan clock at every clock multiplexer and the reset
# synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every flip-flop takes its functional input and every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Resets
# The tester holds all three resets inactive through shift and capture
# (interface specification, test section), and the scan-shift simulation
# asserts it.
set_case_analysis 1 [get_ports {rst_n fe_rst_n hresetn}]

source [file join [file dirname [info script]] boundary.sdc]
source /opt/signoff/sdc.tcl

# Functional ports
# The tester applies inputs and strobes outputs against the test clock,
# with the scan ports' budget.
set capture_inputs [get_ports {
    fe_valid fe_first fe_data_i* fe_data_q* soft_ready
    hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*
}]
set capture_outputs [get_ports {fe_ready soft_valid soft_data* hreadyout hresp hrdata* irq scan_out*}]
set_input_delay  {*}[at_mean_arrival clk] -max 20.0 $capture_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0.0  $capture_inputs
set_output_delay {*}[at_mean_arrival clk] -max 20.0 $capture_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0  $capture_outputs
