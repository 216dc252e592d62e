# ============================================================================
# func.sdc  Functional-mode constraints
# ============================================================================

# Clocks
create_clock -name clk    -period 8.695 [get_ports clk]
create_clock -name hclk   -period 20.0  [get_ports hclk]
create_clock -name fe_clk -period 40.0  [get_ports fe_clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.6   [get_clocks hclk]
set_clock_uncertainty -setup 1.2   [get_clocks fe_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

# Test inputs
# Functional operation keeps scan off and the clock multiplexers on their
# functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Every clock gate then follows its functional enable alone.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source /opt/signoff/sdc.tcl

# Sample input
set fe_inputs [get_ports {fe_valid fe_first fe_data_i* fe_data_q*}]
set_input_delay  {*}[at_mean_arrival fe_clk] -max 16.0 $fe_inputs
set_input_delay  {*}[at_mean_arrival fe_clk] -min 0.0  $fe_inputs
set_output_delay {*}[at_mean_arrival fe_clk] -max 16.0 [get_ports fe_ready]
set_output_delay {*}[at_mean_arrival fe_clk] -min 0.0  [get_ports fe_ready]

# Soft output
set soft_outputs [get_ports {soft_valid soft_data*}]
set_input_delay  {*}[at_mean_arrival clk] -max 3.9 [get_ports soft_ready]
set_input_delay  {*}[at_mean_arrival clk] -min 0.0 [get_ports soft_ready]
set_output_delay {*}[at_mean_arrival clk] -max 3.9 $soft_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $soft_outputs

# AHB-Lite
set bus_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay  {*}[at_mean_arrival hclk] -max 10.0 $bus_inputs
set_input_delay  {*}[at_mean_arrival hclk] -min 0.0  $bus_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 9.0  $bus_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0  $bus_outputs

# Scan ports
# The scan ports carry no data in functional operation, so their paths into
# and out of the chains are only bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
# Nor do they hold a value against any clock.
set_false_path -hold -from [get_ports scan_in*]
# The chain ends are bounded to the scan outputs alike.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
# No hold relation exists at an output that carries no data.
set_false_path -hold -to [get_ports scan_out*]

# Clock crossings
# Every crossing between clk and hclk passes a synchronizer or a handshake
# with held data, so its data delay is bounded rather than timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The reverse direction of the same handshakes.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The FIFO pointers and flags between clk and fe_clk are Gray-coded or
# synchronized.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
# The FIFO data and write pointer from fe_clk into clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
