# ============================================================================
# eco.tcl  Timing ECO on the routed database, one mode a session
# ============================================================================

# The routed database is timed on its extracted parasitics (flow/extract.tcl,
# run by make ahead of each session), since routed clock and signal wires
# read far from their global-route estimates. A round: fill out, incremental
# global route, the repairs, legalization of the new and changed cells only,
# new wires for the nets they touch, detailed route, antenna rounds, fill in
# again.
#
# ECO_MODE=func: SRAM clock trim, then slew, capacitance, setup and hold
# repair under the functional constraints. It runs twice, the second time on
# the extraction of the first one's routing, since rerouted nets and antenna
# diodes move slews and slack.
# ECO_MODE=capture: hold repair under the scan-capture constraints, where
# the test clock drives all three trees and paths between them are timed.
# ECO_MODE=shift: hold repair of the scan paths under the shift constraints,
# which the functional ones hold still.
# ECO_IN and ECO_OUT name the databases (make: 6_route to 7_1_eco to 7_2_eco
# under func, 7_2_eco to 7_3_eco under capture, 7_3_eco to 7_eco under
# shift).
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
open_stage $build_dir/$eco_in.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
puts "parasitics from $build_dir/${eco_in}_<corner>.spef"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc sram_clock_iterms {} {
    set iterms {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $::sram_clock_pins {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend iterms $iterm
            }
        }
    }
    if {[llength $iterms] != $::sram_clock_count} {
        error "found [llength $iterms] SRAM clock pins, expected $::sram_clock_count"
    }
    return $iterms
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register mean less the pin's arrival, at a corner
proc sram_advance {iterm corner} {
    set pin [get_pins [pin_name $iterm]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    return [expr {[mean_clock_arrival clk $corner] - [sta::time_sta_ui $arrival]}]
}

proc report_sram_advance {stage} {
    foreach corner $::corners {
        set advances {}
        foreach iterm [sram_clock_iterms] {
            lappend advances [sram_advance $iterm $corner]
        }
        puts [format "%s: SRAM clock advance at %s %.3f to %.3f ns over %d pins" $stage $corner \
            [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances]]
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_stage ${eco_out}_before
if {$eco_mode eq "func"} {
    report_sram_advance ${eco_out}_before
}

if {[info exists ::env(ECO)] && !$::env(ECO)} {
    puts [format "eco: switched off by ECO=0 (%s: setup %.3f ns, hold %.3f ns); the routed database passes through" \
        $eco_mode $setup $hold]
    save_stage $eco_out
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# SRAM clock trim. A pin that leads the register mean by more than the
# window gets buffers in front of it, beside its own pin buffer; a pin that
# lags loses buffers of the latency chain ahead of it, one at a time, where
# such a buffer drives that pin alone.
set reroute_nets {}
proc bypass_pin_buffer {iterm} {
    set net [$iterm getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return 0
    }
    set buffer [$output getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        return 0
    }
    # The pin's antenna diode moves with it.
    set loads 0
    set diodes {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] getName] eq $::antenna_diode} {
            lappend diodes $load
        } else {
            incr loads
        }
    }
    set input [[$buffer findITerm A] getNet]
    if {$loads != 1 || $input eq "NULL"} {
        return 0
    }
    foreach load [concat [list $iterm] $diodes] {
        $load disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach load [concat [list $iterm] $diodes] {
        $load connect $input
    }
    lappend ::reroute_nets $input
    return 1
}

set trim_count 0
set bypass_count 0
if {$eco_mode eq "func"} {
    foreach iterm [sram_clock_iterms] {
        set advance [sram_advance $iterm slow]
        if {$advance > $sram_advance_max} {
            set count [expr {round(($advance - $sram_advance_target) / $latency_step)}]
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $eco_trim_buffer -net [get_nets [[$iterm getNet] getName]] \
                    -load_pins [get_pins [pin_name $iterm]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_sram_trim_$trim_count
                incr trim_count
            }
            puts [format "eco: %s leads by %.3f ns at slow, %d trim buffers" [pin_name $iterm] $advance $count]
        } elseif {$advance < $sram_advance_min} {
            set count [expr {round(($sram_advance_target - $advance) / $latency_step)}]
            set removed 0
            while {$removed < $count && [bypass_pin_buffer $iterm]} {
                incr removed
            }
            incr bypass_count $removed
            puts [format "eco: %s leads by only %.3f ns at slow, %d of %d buffers ahead of it removed" \
                [pin_name $iterm] $advance $removed $count]
        }
    }
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Only new, resized and moved cells move in legalization.
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name]
        && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}
foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Nets whose pins changed or moved lose their wires and are routed anew.
set changed 0
foreach net $reroute_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: $eco_out, $changed new or changed instances, $trim_count SRAM clock trim buffers added, $bypass_count removed"
global_route -end_incremental
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Routed wires can break the antenna rules where global-route estimates
# did not; each round puts diodes on them and routes again.
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "eco: $eco_out, antenna round $round, $violations nets"
    if {!$violations} break
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/${eco_out}_antenna.rpt
save_stage $eco_out
