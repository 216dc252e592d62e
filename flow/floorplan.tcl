# ============================================================================
# floorplan.tcl  Core size, macro rows, pins and tracks
# ============================================================================

source flow/load.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $design
set_parasitics
restrict_cells
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# The scan pins are left open until the chains are stitched after global
# placement; tied now, they would give every flop its own tie cell.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    foreach pin {SCD SCE} {
        [$inst findITerm $pin] disconnect
    }
}

remove_buffers

# ----------------------------------------------------------------------------
# Core and die size
# ----------------------------------------------------------------------------

# The synthesized area is the one that Yosys reports from the Liberty; the
# macros count by their LEF outline.
set handle [open $report_dir/synth_stat.txt]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} [read $handle] -> cell_area]} {
    error "no chip area in $report_dir/synth_stat.txt"
}
close $handle

set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend macros $inst
    } else {
        incr cell_count
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width  [microns [$site_object getWidth]]
set row_height  [microns [$site_object getHeight]]

# The outline is fixed since RTL freeze. The core's corner sits on the site
# grid of the die, and the tracks start on that grid too, where the cells'
# pins lie.
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size um is not a whole number of $step um steps"
    }
}

# Starting utilization of the synthesized netlist in the fixed core
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
    [expr {100 * $start_utilization}] $cell_area $macro_area $core_width $core_height]
if {$start_utilization < [lindex $start_utilization_window 0] || $start_utilization > [lindex $start_utilization_window 1]} {
    error [format "starting utilization %.1f %% is outside %s" [expr {100 * $start_utilization}] $start_utilization_window]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
# TopMetal1 tracks at the technology LEF's pitch of 3.28 um (1.64 um wide,
# 1.64 um apart); a finer grid lets global routing count crossings over the
# macros that detailed routing cannot place.
make_tracks TopMetal1 -x_pitch 3.28 -y_pitch 3.28 -x_offset 1.64 -y_offset 1.64

# Each tie cell serves one pin, so it is placed next to its load.
repair_tie_fanout -separation 1.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 1.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

proc find_macro {wrapper} {
    set found {}
    foreach inst $::macros {
        if {[wrapper_of [$inst getName]] eq $wrapper} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "wrapper $wrapper holds [llength $found] macros, expected 1"
    }
    return [lindex $found 0]
}

proc width_of {wrapper} {
    return [microns [[[find_macro $wrapper] getMaster] getWidth]]
}

proc height_of {wrapper} {
    return [microns [[[find_macro $wrapper] getMaster] getHeight]]
}

# Macro origins on the site and row grid of the core
proc snap_x {value direction} {
    return [expr {[::tcl::mathfunc::$direction [expr {$value / $::site_width}]] * $::site_width}]
}

proc snap_y {value direction} {
    return [expr {[::tcl::mathfunc::$direction [expr {$value / $::row_height}]] * $::row_height}]
}

# Core coordinates from the core's south-west corner
set macro_places {}
proc put_macro {wrapper x y orientation} {
    lappend ::macro_places [list $wrapper $x $y $orientation]
}

# Vertical budget along the west stack: a bank, band B1, a bank, a channel,
# a receive buffer, band B2 and a receive buffer.
set bank_height   [height_of u_fft_bank0]
set buffer_height [height_of u_rx_buffer0]
set free_height   [expr {$core_height - 2 * $bank_height - $macro_channel - 2 * $buffer_height}]
set band1_height  [expr {$band_split * $free_height}]

# Row 1 on the south edge, pins up into band B1
set bank_step [snap_x [expr {[width_of u_fft_bank2] + $macro_channel}] ceil]
put_macro u_fft_bank2   0          0 MX
put_macro u_fft_bank3   $bank_step 0 MX
put_macro u_tone_memory [snap_x [expr {$core_width - [width_of u_tone_memory]}] floor] 0 MX

# Row 2 above band B1, pins down into it
set row2_y [snap_y [expr {$bank_height + $band1_height}] round]
put_macro u_fft_bank0      0          $row2_y R0
put_macro u_fft_bank1      $bank_step $row2_y R0
put_macro u_channel_memory [snap_x [expr {$core_width - [width_of u_channel_memory]}] floor] $row2_y R0

# Row 3 one channel above the banks, pins up into band B2
set row3_y [snap_y [expr {$row2_y + $bank_height + $macro_channel}] ceil]
put_macro u_rx_buffer1 0 $row3_y MX

# Row 4 on the north edge, pins down into band B2
set row4_y [snap_y [expr {$core_height - $buffer_height}] floor]
put_macro u_rx_buffer0      0 $row4_y R0
put_macro u_residual_buffer [snap_x [expr {$core_width - [width_of u_residual_buffer]}] floor] $row4_y R0

foreach place $macro_places {
    lassign $place wrapper x y orientation
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rows end half a channel from a macro's side, so that no row is left in a
# channel between side-by-side macros, where no supply strap passes; so do
# row pieces shorter than two halos.
cut_rows -halo_width_x [expr {$macro_channel / 2}] -halo_width_y $macro_halo -row_min_width [expr {2 * $macro_halo}]

# Channels narrower than narrow_channel take buffers only.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set limit [expr {round($narrow_channel * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        lassign [box_of $first]  ax0 ay0 ax1 ay1
        lassign [box_of $second] bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 < $limit} {
            set channel [odb::dbBlockage_create $block $x1 $y0 $x0 $y1]
        } elseif {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 < $limit} {
            set channel [odb::dbBlockage_create $block $x0 $y1 $x1 $y0]
        } else {
            continue
        }
        $channel setSoft
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc die_x {wrapper edge} {
    set box [[find_macro $wrapper] getBBox]
    return [microns [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]]
}

proc die_y {wrapper edge} {
    set box [[find_macro $wrapper] getBBox]
    return [microns [expr {$edge eq "south" ? [$box yMin] : [$box yMax]}]]
}

# West pins face band B2, east pins band B1 beside the tone memory, and
# north pins the gap between the two north receive buffers, each range
# kept a halo clear of the macros.
set h $macro_halo
set west_range  "[expr {[die_y u_rx_buffer1 north] + $h}]-[expr {[die_y u_rx_buffer0 south] - $h}]"
set east_range  "[expr {[die_y u_tone_memory north] + $h}]-[expr {[die_y u_channel_memory south] - $h}]"
set north_range "[expr {[die_x u_rx_buffer0 east] + $h}]-[expr {[die_x u_residual_buffer west] - $h}]"
set_io_pin_constraint -pin_names [port_names $pins_west]  -region left:$west_range
set_io_pin_constraint -pin_names [port_names $pins_east]  -region right:$east_range
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$north_range
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set core_area  [expr {$core_width * $core_height}]
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "%-26s %12d"        "synthesized cells"       $cell_count]
puts $handle [format "%-26s %12.0f um2"  "synthesized area"        $cell_area]
puts $handle [format "%-26s %12d"        "macros"                  [llength $macros]]
puts $handle [format "%-26s %12.0f um2"  "macro area"              $macro_area]
puts $handle [format "%-26s %12.2f x %.2f um" "core"               $core_width $core_height]
puts $handle [format "%-26s %12.2f x %.2f um" "die"                $die_width $die_height]
puts $handle [format "%-26s %12.4f"      "die aspect"              [expr {$die_width / $die_height}]]
puts $handle [format "%-26s %12.2f %%"   "utilization"             [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle ""
foreach place $macro_places {
    lassign $place wrapper x y orientation
    puts $handle [format "%-20s %-34s %9.2f %9.2f %s" $wrapper [[[find_macro $wrapper] getMaster] getName] $x $y $orientation]
}
close $handle

save_stage 2_floorplan
