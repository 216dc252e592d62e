# ============================================================================
# route.tcl  Detailed routing of the patched nets
# ============================================================================

# The patch session left guides for its nets; the detailed router keeps
# every other wire. Antenna diodes are legalized with the start cells
# locked.

source flow/load.tcl

read_db $build_dir/eco_1_patch.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Start cells stay where they are through the antenna diodes' legalization.
set handle [open $build_dir/eco_patch_cells.txt]
set new_cells [split [string trim [read $handle]] \n]
close $handle
set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
        lappend start_cells $inst
    }
}
proc lock_start_cells {status} {
    foreach inst $::start_cells {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

detailed_route -output_drc $report_dir/eco_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antennas
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "eco_route: antenna round $round, $violations nets"
    if {!$violations} break
    lock_start_cells LOCKED
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    lock_start_cells PLACED
    check_placement
    detailed_route -output_drc $report_dir/eco_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco_2_route_antenna.rpt
puts "eco_route: [llength $new_cells] new cells, [ant::antenna_violation_count] antenna nets"
save_stage eco_2_route
