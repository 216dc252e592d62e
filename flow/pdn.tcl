# ============================================================================
# pdn.tcl  Power grid and supply connections
# ============================================================================

source flow/load.tcl
open_stage $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps directly, since the Metal5 straps
# run parallel to them. Each Metal5 strap is centred between two rails, clear
# of the rails' via stacks, so its pitch is an even number of rows.
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set strap5_pitch [expr {$strap5_rows * $row_height}]
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -offset [expr {$strap5_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross every Metal4 supply pin of the macro and rise to the
# TopMetal1 straps above it.
set masters [join $sram_masters " "]
define_pdn_grid -name sram -macro -cells $masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply connections of the macros; the cells are checked once placed.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt
}

save_stage 3_pdn
