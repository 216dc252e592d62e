# ============================================================================
# impulse_canceller.toml  Sign-off configuration of the canceller block
# ============================================================================

include = "signoff/impulse_canceller.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "final"                   # -D layout=4_place judges the placed database
power_run  = "test=workload"       # the idle power: -D power_run=test=idle
power_from = "load_start_ns"       #   -D power_from=idle_start_ns
power_to   = "load_end_ns"         #   -D power_to=idle_end_ns

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/impulse_canceller/synth.v"
odb   = "build/impulse_canceller/$layout.odb"
gds   = "build/impulse_canceller/$layout.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's own Liberty (standard cells 0.1.4 and its SRAM views),
# the revision that the flow, the ECO and the hand-off read
# ----------------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Capture: the specification gives the test clock but no port budget, so
# the tester's budget is that of the scan ports in shift.
[[timing.port]]
name = ["fe_valid", "fe_ready", "fe_first", "fe_data_*", "soft_*",
        "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
        "hreadyout", "hresp", "hrdata*", "irq", "scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
to     = ["u_core_reset.stage*", "u_fifo_read_reset.stage*", "u_fifo_write_reset.stage*"]
modes  = ["func"]
reason = "asynchronous resets, released through reset_sync in each domain; rst_n asserts at once, fe_rst_n at once on the FIFO write side and on clk edges on its read side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_input.u_fifo.write_gray", "u_sample_input.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_input.u_fifo.write_binary[3]", "u_sample_input.u_fifo.read_binary[3]"]
reason = "top bit of each Gray-coded FIFO pointer, equal to the binary count's top bit, which synthesis keeps as one register under the binary name"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_input.u_fifo.read_side_ready", "u_ahb_slave.core_ready"]
reason = "level flags: FIFO read side out of reset into fe_clk, core ready into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_ahb_slave.state"]
reason = "four-phase window handshake: the request into clk and the Gray-coded core state into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.u_register_file.irq_level"]
reason = "interrupt level into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_input.u_fifo.gen_entry[*].entry_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_write", "u_ahb_slave.held_wdata", "u_ahb_slave.held_addr"]
reason = "held request fields, stable from before the request rises until the core state returns to idle"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.u_register_file.response_data"]
reason = "read response, stable from before the core state reports done until the request falls"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ are served alike, so only htrans[1] is decoded"

# ----------------------------------------------------------------------------
# Margins of release 1.4 over the specification's timing limits
# ----------------------------------------------------------------------------
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.020
