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

# Port budgets count from the register nearest the clock mean, which
# at_mean_arrival picks on the arrivals that the timer has when the
# constraints are read. The extraction is therefore read ahead of them, as
# sign-off reads it, and again after them, since the timer keeps the
# reduced nets that their arrivals asked for. Read after the constraints,
# capture hold at fast was 0.042 ns better than sign-off's (run R14). With
# both corners loaded that register is picked for both at once, so the test
# modes, which repair hold alone, load the fast corner alone as sign-off
# times it.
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
puts "parasitics from $build_dir/${eco_in}_<corner>.spef"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Slack of a pin on either side, or a large number for an untimed one
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    return [expr {$slack eq "" || [string is alpha $slack] ? 1e9 : $slack}]
}

proc leaf_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] eq "sg13g2_lgcp_1"} {
            return {}
        }
        lappend registers [$iterm getInst]
    }
    return $registers
}

proc leaf_can_wait {registers step} {
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"
                || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set pin [get_pins [pin_name $iterm]]
            # Hold repair makes up a small shortfall at the inputs.
            if {[$iterm isInputSignal] && [pin_slack $pin min] < $step + $::eco_hold_margin - 0.15} {
                return 0
            }
            if {[$iterm isOutputSignal] && [pin_slack $pin max] < $step + $::eco_setup_margin} {
                return 0
            }
        }
    }
    return 1
}

set skew_count 0

# Register skew. Routed, the clock wires move the register arrivals apart
# from the tree stage's estimates. Leaves whose registers arrive more than
# the skew limit, less a margin, before the latest register get a buffer,
# where their registers can wait.
proc delay_early_leaves {} {
    set step [expr {1.2 * $::latency_step}]
    for {set round 0} {$round < 2} {incr round} {
        lassign [::clock_arrival::measure clk] name pins means
        set times {}
        dict for {pin arrivals} $pins {
            dict set times $pin [sta::time_sta_ui [dict get $arrivals slow]]
        }
        set latest [tcl::mathfunc::max {*}[dict values $times]]
        set target [expr {$latest - $::clock_skew_limit + $::eco_skew_margin}]
        set leaves {}
        dict for {pin time} $times {
            if {$time >= $target} continue
            set iterm [sta::sta_to_db_pin $pin]
            dict set leaves [[$iterm getNet] getName] [$iterm getNet]
        }
        if {![dict size $leaves]} {
            return
        }
        dict for {name leaf} $leaves {
            set registers [leaf_registers $leaf]
            if {![llength $registers] || ![leaf_can_wait $registers $step]} {
                puts "eco: early leaf $name cannot wait"
                continue
            }
            insert_leaf_buffer $leaf $registers
            puts [format "eco: early leaf %s of %d registers delayed (latest register %.3f ns)" $name \
                [llength $registers] $latest]
        }
    }
}

proc insert_leaf_buffer {leaf registers} {
    # get_pins matches nothing in a list of names with escaped brackets
    set loads {}
    foreach inst $registers {
        lappend loads [sta::find_pin [pin_name [$inst findITerm CLK]]]
    }
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$leaf getName]] -load_pins $loads \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name eco_skew_$::skew_count
    incr ::skew_count
}

# In test mode the hclk and fe_clk trees hang on the test inputs of their
# multiplexers, whose chains the tree stage sized on estimates. A lag of
# those registers behind the clk mean is made up by buffers on the test
# input, as at the tree stage.
proc trim_test_inputs {} {
    set clk_mean [mean_clock_arrival clk slow]
    foreach name $::test_clock_muxes clock {hclk fe_clk} {
        set mux [$::block findInst $name]
        set functional [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
            [lindex [[get_pins $name/A0] vertices] 0] rise] $clock slow]]
        set test [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
            [lindex [[get_pins $name/A1] vertices] 0] rise] clk slow]]
        set test_mean [expr {[mean_clock_arrival $clock slow] - $functional + $test}]
        set count [expr {round(($clk_mean - $test_mean) / $::latency_step)}]
        lassign [$mux getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::balance_buffer -net [get_nets [[[$mux findITerm A1] getNet] getName]] \
                -load_pins [get_pins $name/A1] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                -buffer_name eco_test_trim_$::test_trim_count
            incr ::test_trim_count
        }
        puts [format "eco: %s registers %+.3f ns from the clk mean in test mode, %d buffers on %s/A1" \
            $clock [expr {$test_mean - $clk_mean}] [expr {max(0, $count)}] $name]
    }
}
set test_trim_count 0

# The new nets of a repair carry no extracted parasitics until they are
# routed, so repair_timing reads them optimistic, and R9 came out 0.11 ns
# short of its estimate. A drive change keeps every net and its
# extraction, so its estimate holds: weak buffers and inverters on the
# data paths still under the margin take drive 4.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
proc size_up_weak_drivers {} {
    set count 0
    for {set round 0} {$round < 5} {incr round} {
        set resized 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                              -slack_max $::eco_setup_margin] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                # The data path ends at the launching register's clock pin.
                if {[string match */CLK $name]} break
                if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
                set inst [[sta::sta_to_db_pin $pin] getInst]
                set master [[$inst getMaster] getName]
                if {![dict exists $::stronger $master]} continue
                replace_cell [get_cells [$inst getName]] [dict get $::stronger $master]
                incr resized
            }
        }
        incr count $resized
        if {!$resized} break
    }
    puts [format "eco: %d weak drivers on paths under %.2f ns resized, setup %.3f ns" $count \
        $::eco_setup_margin [sta::time_sta_ui [sta::worst_slack_cmd max]]]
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
    delay_early_leaves
    trim_test_inputs
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
    size_up_weak_drivers
}
# Hold buffers leave the setup margin in place where setup is timed.
if {$eco_mode eq "func"} {
    repair_hold $eco_out -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
} else {
    repair_hold $eco_out -hold_margin $eco_hold_margin
}

# Hold repair can stop with endpoints under the margin (RSZ-0064; R23's
# capture session left u_ahb_slave.held_wdata at -0.009 ns after input
# ports). Each endpoint still under it gets a weak buffer in front of its
# pin, round by round.
set mended 0
set unmarked [instance_names]
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $eco_hold_margin]
    if {![llength $ends]} break
    foreach path_end $ends {
        set pin [$path_end pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || $db_pin eq ""} continue
        if {$eco_mode eq "func" && [pin_slack $pin max] < $eco_setup_margin + 0.1} continue
        lassign [$db_pin getAvgXY] found x y
        insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_${eco_out}_$mended
        incr mended
    }
}
mark_hold_buffers $unmarked ${eco_out}_endpoints
puts [format "eco: %d hold buffers in front of endpoints left under %.2f ns, hold %.3f ns" $mended \
    $eco_hold_margin [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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
antenna_rounds "eco: $eco_out" $report_dir/${eco_out}_drc.rpt

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/${eco_out}_antenna.rpt
save_stage $eco_out
