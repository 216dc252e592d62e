# ============================================================================
# spare_trial.tcl  Metal-only trial: a spare buffer into a routed net
# ============================================================================

# A scratch copy of the final database gets one spare buffer in front of
# a register's data input, as a metal-only change would wire it: the spare
# leaves its tie net, the net and the spare's output are routed anew, and
# nothing is placed, sized or removed. The result is written beside the
# final database as spare_trial.
source flow/load.tcl
set ::clock_tree_built 1
set spare_name [expr {[info exists ::env(TRIAL_SPARE)] ? $::env(TRIAL_SPARE) : "spare_c22_buf_0"}]

read_db $build_dir/final.odb
read_timing_views
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $func_sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
    error "no spare $spare_name"
}
lassign [$spare getLocation] spare_x spare_y

# Target: the nearest register data input whose net has one load and
# enough setup and hold slack to take a buffer
set best ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match $spare_prefix* [$inst getName]]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set pin [get_pins "[$inst getName]/D"]
    if {[get_property $pin slack_max] < 2.0 || [get_property $pin slack_min] < 0.3} continue
    set best [list $distance $iterm]
}
if {$best eq ""} {
    error "no register input near $spare_name takes a buffer"
}
lassign $best distance load
set net [$load getNet]
puts [format "spare_trial: %s into %s before %s/D, %.1f um away" $spare_name [$net getName] \
    [[$load getInst] getName] [expr {$distance / double($dbu)}]]

# Edit. The spare is dont_touch, which forbids the edit itself, so that
# mark is lifted for it and put back once it is wired.
set input [$spare findITerm A]
set tie_net [$input getNet]
global_route -start_incremental
$spare setDoNotTouch 0
$input disconnect
$load disconnect
set new_net [odb::dbNet_create $block spare_trial_net]
$input connect $net
[$spare findITerm X] connect $new_net
$load connect $new_net
$spare setDoNotTouch 1
foreach changed [list $net $tie_net] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/spare_trial_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antenna rules are reported, not repaired: a diode would be a base-layer
# change.
check_antennas -report_file $report_dir/spare_trial_antenna.rpt
puts "spare_trial: [ant::antenna_violation_count] antenna nets; [$net getName], [$tie_net getName] and spare_trial_net rerouted"

write_db      $build_dir/spare_trial.odb
write_def     $build_dir/spare_trial.def
write_verilog $build_dir/spare_trial.v
