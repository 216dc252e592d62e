# ============================================================================
# repair.tcl  Timing repair of the patched database, one mode a session
# ============================================================================

# The patched and routed database is timed on its own extraction, read
# ahead of the constraints and again after them as in the base's ECO. A
# mode with no violation passes the database through unchanged. Otherwise
# each repair runs only for the kind of violation found, and every start
# cell is locked through legalization, so that none of release 1.2 moves.
# Fanout is left to the patch, which keeps every net it touches within the
# Liberty limit: the timer counts antenna diodes as loads, which sign-off
# does not, and so reports one violation on the base already.
#
# ECO_MODE=func times both corners; capture and shift repair hold alone and
# load the fast corner alone, as sign-off times them.

source flow/load.tcl
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
switch $eco_mode {
    func    { }
    shift   { set func_sdc constraints/shift.sdc }
    capture { set func_sdc constraints/capture.sdc }
    default { error "ECO_MODE $eco_mode is none of func, shift and capture" }
}
if {$eco_mode ne "func"} {
    set corners {fast}
}

read_db $build_dir/$eco_in.odb
read_timing_views
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
restrict_cells
foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
read_constraints $func_sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
set block [ord::get_db_block]

report_stage ${eco_out}_${eco_mode}_before
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set summary [format "%s: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
                 $eco_mode $setup $hold $electrical]

if {$setup >= 0 && $hold >= 0 && !$electrical} {
    puts "eco_repair: $summary, nothing to repair; the database passes through"
    save_stage $eco_out
    exit
}
if {$eco_mode ne "func" && $hold >= 0} {
    puts "eco_repair: $summary; this mode repairs hold alone, so the database passes through"
    save_stage $eco_out
    exit
}
puts "eco_repair: $summary, repairing"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set start_cells [$block getInsts]
set start_names {}
foreach inst $start_cells {
    dict set start_names [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$eco_mode eq "func" && $electrical} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
if {$eco_mode eq "func" && $setup < 0} {
    repair_timing -setup -skip_last_gasp -setup_margin 0
}
if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
set resized 0
foreach inst $start_cells {
    if {[[$inst getMaster] getName] ne [dict get $start_names [$inst getName]]} {
        incr resized
    }
}

foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# New buffers' nets are routed anew.
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1

for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    if {!$violations} break
    foreach inst $start_cells {
        $inst setPlacementStatus LOCKED
    }
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    foreach inst $start_cells {
        $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement
puts "eco_repair: $eco_mode, $added cells added, $resized start cells resized"
save_stage $eco_out
