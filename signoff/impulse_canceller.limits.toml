# Impulse-noise canceller: sign-off limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz core
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz AHB-Lite
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz sample clock
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0                   # 20 MHz scan capture, on the shift clock
uncertainty_ns = [0.05, 1.5]
optional = true

# Port budgets
[[timing.port]]
name = ["fe_valid", "fe_ready", "fe_first", "fe_data_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20

# Symbol latency, from the sustained run's FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 6600

# Outline at RTL freeze: die 2,046.72 x 1,364.58 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2793000

# Power recovery: sustained-load power at most 33.0 mW, 15% below the
# 38.70 mW of release 1.1, at the same clock, function and throughput
[[goal]]
figure = "power_mw"
max = 33.0
