# ============================================================================
# route.tcl  Global route, antenna repair, fill and detailed route
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set master [$lib findMaster $name]] ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------

# The routed wires decide which layer first joins a diode to a net, so
# every SRAM input, and every gate input that an SRAM output drives, gets a
# diode beside it ahead of global routing. The antenna repair below judges
# an SRAM input together with the macro's own wire, through the gate areas
# of the run-time SRAM views (flow/sram_views.py).
set diode [master_of $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode sram_diode_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "placed $diode_count SRAM pin diodes"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree's non-default rules upset the incremental global route during
# repair (edge usage underflows, GRT-0228); the clock nets route on the
# default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Over an SRAM, Metal4 is the macro's supply pins and obstructions with
# narrow gaps between them; signals that the router lays in those gaps end
# in shorts and spacing errors against VDD and VSS. Metal4 is obstructed
# over every macro, so that signals cross the macros on Metal5 and
# TopMetal1 and drop to the cells outside them.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer $macro_blocked_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------

# The long reset and enable trees that placement buffered with small cells
# miss their slew limits on routed lengths; each repair is legalized and
# its nets rerouted incrementally.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_hold route -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_stage global_route
save_stage 6_1_global_route

# SRAM clock advance on global-route estimates, for the record only: the
# long clock wires read too slow here, so the branch is trimmed in the ECO
# stage on extracted parasitics.
set block_insts [$block getInsts]
foreach corner $corners {
    set register_mean [mean_clock_arrival clk $corner]
    set advances {}
    foreach inst $block_insts {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $sram_clock_pins {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {$pin eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
            lappend advances [expr {$register_mean - [sta::time_sta_ui $arrival]}]
        }
    }
    puts [format "global_route: SRAM clock advance at %s %.3f to %.3f ns over %d pins" $corner \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances]]
}

# Setup that global route leaves far off is not chased with routing.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$wns < $route_setup_limit} {
    error [format "setup WNS %.3f ns at global route, beyond %.2f ns" $wns $route_setup_limit]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing; decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement

# The router's passes are bounded; what it leaves is reported, not chased.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $report_dir/antenna.rpt
save_stage 6_route
