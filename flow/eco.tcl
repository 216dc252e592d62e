# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
open_stage $build_dir/6_route.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction is used where a sign-off run has left it, and
# the kit's extraction rules otherwise.
set spef_dir $eco_spef_dir
set spef_found 1
foreach corner $corners {
    if {![file exists $spef_dir/$corner.spef]} {
        set spef_found 0
    }
}
if {$spef_found} {
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    puts "parasitics from $spef_dir"
} else {
    # One extraction a corner, each with the kit's rules for it
    define_process_corner -ext_model_index 0 extraction
    foreach corner $corners {
        extract_parasitics -ext_model_file $extraction_rules($corner)
        write_spef $build_dir/eco_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build_dir/eco_$corner.spef
    }
    puts "parasitics from the kit's extraction rules"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup >= 0 && $hold >= 0} {
    puts [format "eco: nothing to fix (setup %.3f ns, hold %.3f ns); the routed database passes through" $setup $hold]
    save_stage 7_eco
    return
}

# One round: fill out, incremental global route around the changes,
# repair, legalize the new cells only, reroute, fill in again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires and are routed anew.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
detailed_route -output_drc $report_dir/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/eco_antenna.rpt
save_stage 7_eco
