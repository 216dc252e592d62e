# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

set design        impulse_canceller
set kit           $::env(PDK_ROOT)/ihp-sg13g2
set stdcell_dir   $kit/libs.ref/sg13g2_stdcell
set sram_dir      $kit/libs.ref/sg13g2_sram
set build_dir     $::env(BUILD_DIR)
set report_dir    $build_dir/reports
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set func_sdc      constraints/func.sdc

# ----------------------------------------------------------------------------
# Kit views and corners
# ----------------------------------------------------------------------------

set tech_lef      $stdcell_dir/lef/sg13g2_tech.lef
set stdcell_lef   $stdcell_dir/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corners               {slow fast}
set slow_supply           1.08
set stdcell_corner(slow)  slow_1p08V_125C
set stdcell_corner(fast)  fast_1p32V_m40C
set sram_corner(slow)     slow_1p08V_125C
set sram_corner(fast)     fast_1p32V_m55C

proc corner_libs {corner} {
    set libs [list $::stdcell_dir/lib/sg13g2_stdcell_$::stdcell_corner($corner).lib]
    foreach master $::sram_masters {
        lappend libs $::sram_dir/lib/${master}_$::sram_corner($corner).lib
    }
    return $libs
}

# The SRAM wrapper that holds a flat macro instance
proc wrapper_of {instance} {
    return [lindex [split [string map {\\ {}} $instance] .] end-1]
}

# The flow reads run-time copies of the SRAM LEFs (flow/sram_views.py), in
# which each input's gate area allows for the macro's own wire in the
# antenna rules; they differ from the kit's in that value only.
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $build_dir/views/$master.lef
}

set approved_cells  $build_dir/cells/approved_cells.txt
set dont_use_cells  $build_dir/cells/dont_use_cells.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set transform_width     [expr {[info exists ::env(TRANSFORM_WIDTH)] ? $::env(TRANSFORM_WIDTH) : 12}]
set core_period_ps      8695
set abc_driver          sg13g2_buf_4
set abc_load_ff         20
set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}
set scan_flop           sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline of RTL freeze (54% starting utilization). A synthesized
# netlist outside the window no longer fits the fixed floorplan.
set die_width         2046.72
set die_height        1364.58
set core_margin       30.0
set start_utilization_window {0.50 0.58}
set site              CoreSite

# Macros keep macro_channel between them and a halo all round. Channels
# narrower than narrow_channel, the 124 um band crossing among them, take
# buffers only. Band B1 gets band_split of the height that the west stack
# of macros leaves free.
set macro_channel     40.0
set macro_halo        10.0
set narrow_channel    130.0
set band_split        0.52

# Pin sides; the north pins sit in the gap between u_rx_buffer0 and
# u_residual_buffer.
set pins_west {
    fe_clk fe_rst_n fe_valid fe_ready fe_first fe_data_i* fe_data_q*
    test_mode scan_en scan_in* scan_out*
}
set pins_east  {soft_valid soft_ready soft_data*}
set pins_north {
    hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready
    hreadyout hresp hrdata* irq clk rst_n
}
set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3
set min_routing_layer     Metal1
set max_routing_layer     TopMetal1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.44
set strap5_width          2.0
set strap5_rows           14
set top_strap_width       2.2
set top_strap_pitch       40.0
set macro_strap_width     2.0
set macro_strap_pitch     20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.62

# The transform engine is fenced into band B1 for global placement: its
# registers and the banks name the sinks whose own fan-in logic goes along.
# The fence runs from the first bank's west edge to the second's east edge,
# and from the first's top to the third's bottom, less the halo.
set engine_fence_cells    {u_fft_engine.* u_fft_bank*}
set engine_fence_banks    {u_fft_bank2 u_fft_bank3 u_fft_bank0}

set timing_driven         1
set place_repair_timing   1
set port_buffer           sg13g2_buf_2
set repair_slew_margin    20
set repair_cap_margin     20

# Tie cells are shared within bins of tie_share_bin um, up to the fanout
# limit of the Liberty.
set tie_share_bin         20.0
set max_fanout            8

# Eight chains, ordered along stripes of scan_stripe um
set scan_chains           8
set scan_stripe           40.0

# Spare cells for metal-only changes, a whole set in each cluster. There is
# no approved OR-AND invert: a NOR and the NAND with one inverted input
# make one.
set spare_prefix          spare_
set spare_kinds {
    flop     sg13g2_sdfrbpq_2   1
    inv      sg13g2_inv_1       2
    nand2    sg13g2_nand2_1     2
    nor2     sg13g2_nor2_1      2
    nand2b   sg13g2_nand2b_1    1
    aoi21    sg13g2_a21oi_2     1
    xor2     sg13g2_xor2_1      1
    xnor2    sg13g2_xnor2_1     1
    mux2     sg13g2_mux2_2      1
    buf      sg13g2_buf_2       1
    tiehi    sg13g2_tiehi       1
    tielo    sg13g2_tielo       1
}
set spare_tie                 sg13g2_tielo
# Cluster grid over the core, columns by rows. No register may lie
# further from a spare of each kind than the Manhattan limit, which is
# half a pitch each way plus room for points moved off the macros.
set spare_grid                {9 5}
set spare_distance_limit      250.0
set spare_unit_min_registers  50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters stay within the Liberty fanout limit of 8.
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
# Builder buffers take the weakest of these drives that keeps the slew at
# their loads within cts_slew_target ns at the slow corner.
set cts_drive_steps       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_slew_target       0.15
set cts_cluster_size      8
set cts_cluster_diameter  60
# Unit clock gates are cloned per cluster of at most gate_cluster_size
# loads, never across the middle macro row.
set gate_cluster_size     64
set gate_cluster_diameter 600
set middle_row_macros     {u_fft_bank0 u_fft_bank1 u_channel_memory}
set cts_buffer_distance   200
set split_buffer          sg13g2_buf_8
set clock_wire_limit      300
set clock_weak_buffers    {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_buf_4}
set test_clock_muxes      {u_hclk_mux.u_cell u_fe_clk_mux.u_cell}
# Test-mode lateness of the hclk and fe_clk registers that a chain on
# their test input cannot trim
set test_input_tolerance  0.1

# The SRAM clock pins form their own branch off the root gate, clocked
# sram_advance ns ahead of the register mean at the slow corner.
set root_gate             u_root_gate.u_cell
set sram_clock_pins       {A_CLK B_CLK}
set sram_clock_count      13
set sram_advance_min      0.9
set sram_advance_max      1.2
set sram_advance_target   1.05
set balance_buffer        sg13g2_buf_4
set balance_step          0.1
set latency_step          0.135

set hold_margin           0.03
set hold_area_limit       0.08
set clock_skew_limit      0.55

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global-route capacity kept free on each layer; the crowded lower
# layers lose the most.
set layer_adjustments {
    Metal1     0.65
    Metal2     0.65
    Metal3     0.5
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.15
}
set macro_blocked_layers  {Metal4}
set route_setup_limit     -0.3
set route_iterations      20
# Antenna repair, after global routing and in the rounds after each later
# detailed route, puts diodes on nets over the limit. antenna_margin scales
# only the cut layers' partial ratios; a metal layer's cumulative ratio is
# repaired only over the limit itself.
set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# ECO and hand-off views
# ----------------------------------------------------------------------------

# Extraction: the kit's pattern rules, which are nominal. Each corner
# scales the extracted capacitance by its factor, as sign-off's extraction
# does. The cut layers get the technology LEF's resistance per cut back
# before extraction: the placement estimates (set_layer_rc -via) have
# written a tenth of it into the database.
set extraction_rules      $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cap_factor {slow 1.12 fast 0.88}
set cut_resistance        {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ECO: SRAM clock trim on extracted parasitics, then slew, capacitance,
# setup and hold repair; antenna rounds after its detailed route.
set eco_trim_buffer       sg13g2_buf_4
# The SRAM inputs allow 0.595 ns of transition at the slow corner but only
# 0.476 ns at the typical one, which the flow does not load; a 20% margin
# on the slow limits covers it.
set eco_slew_margin       20
# Capacitance is repaired with a margin as well, and the last-fix stage
# takes every load within the last 1% of its limit (run R14: 300.1 fF
# against 300 fF passed the timer's own check and failed sign-off's).
set eco_cap_margin        5
# The last fix resizes weak drivers on paths under this setup margin,
# reading up to last_fix_paths paths an endpoint and last_fix_path_count
# in all; a two-input gate counts as weak when its output slew at the slow
# corner is over last_fix_weak_slew (the multiplier's slow XOR and XNOR
# outputs of R24 read 0.82 and 0.89 ns, its other gates 0.06 to 0.36 ns).
set last_fix_setup_margin 0.15
set last_fix_paths        10
set last_fix_path_count   2000
set last_fix_weak_slew    0.5
set cap_limit_share       0.99
set eco_antenna_rounds    3
# The ECO repairs setup to eco_setup_margin, since rerouting the repaired
# and resized cells' nets lost up to 0.071 ns (R22: 0.101 ns repaired,
# 0.030 ns extracted).
set eco_setup_margin      0.15
# Hold repair judges on global-route parasitics, which read the worst
# capture and shift endpoints of R20 0.023 and 0.014 ns better than the
# extraction did; the margin covers that and the 0.020 ns hold goal.
set eco_hold_margin       0.05
set eco_hold_buffer       sg13g2_buf_1
# Routed register skew of clk is brought to the limit less this margin.
set eco_skew_margin       0.05
