# ============================================================================
# handoff_flat.tcl  Hand-off set timed flat at the chip
# ============================================================================

# One mode and corner a session (HANDOFF_MODE, HANDOFF_CORNER). The routed
# netlist, the SPEF and the resolved constraints of the hand-off set are
# read with the kit's Liberty, as a chip times the block flat. HANDOFF_SDC
# and HANDOFF_SPEF may name other files, for the bad-input cases.
source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
set netlist $handoff_dir/$design.v
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$handoff_dir/${design}_$corner.spef"}]
set sdc  [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/${design}_${mode}_$corner.sdc"}]
foreach path [list $netlist $spef $sdc] {
    if {![file exists $path]} {
        puts "handoff_flat: FAIL, no $path"
        exit 1
    }
}

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_physical_views
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

# Every net with a load must carry the SPEF's parasitics. Unread inputs
# and unused SRAM outputs drive nothing and have none.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
    puts "handoff_flat: FAIL, no annotation counts in: $annotation"
    exit 1
}
set unannotated $partial
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[string first / $name] >= 0} {
        set driver [sta::find_pin $name]
        set net [expr {$driver in {"" NULL} ? "" : [get_nets -quiet -of_objects $driver]}]
    } else {
        set driver [get_ports -quiet [string map {[ \[ ] \]} $name]]
        set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
    }
    if {$driver eq "" || $driver eq "NULL"} {
        puts "handoff_flat: FAIL, unannotated driver $name not found"
        exit 1
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "handoff_flat: unannotated net with loads, driven by $name"
        incr unannotated
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -digits 3 > $handoff_dir/flat_${mode}_$corner.rpt
report_checks -path_delay min -digits 3 >> $handoff_dir/flat_${mode}_$corner.rpt
puts [format "handoff_flat: %-7s %-4s setup %+.3f ns, hold %+.3f ns, %d loaded nets unannotated" \
    $mode $corner $setup $hold $unannotated]
if {$setup < 0 || $hold < 0 || $unannotated} {
    puts "handoff_flat: FAIL $mode $corner"
    exit 1
}
