# ============================================================================
# handoff_flat.tcl  Hand-off set timed flat at the chip
# ============================================================================

# One mode and corner a session (HANDOFF_MODE, HANDOFF_CORNER). The routed
# netlist, the SPEF and the resolved constraints of the hand-off set are
# read with the kit's Liberty, as a chip times the block flat. Every port's
# worst slack must also match, within 0.1 ps, the slack that flow/handoff.tcl
# found under the block's own constraints of the mode. HANDOFF_SDC and
# HANDOFF_SPEF may name other files, for the bad-input cases.
source flow/load.tcl
source scripts/port_figures.tcl
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
set netlist $handoff_dir/$design.v
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$handoff_dir/${design}_$corner.spef"}]
set sdc  [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/${design}_${mode}_$corner.sdc"}]
set own_slacks $report_dir/port_slack_${mode}_$corner.txt
foreach path [list $netlist $spef $sdc $own_slacks] {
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

# ----------------------------------------------------------------------------
# Port slacks against the block's own constraints
# ----------------------------------------------------------------------------

set tolerance 0.0001
set own {}
set handle [open $own_slacks]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[string match #* $line]} {
        continue
    }
    if {[llength $line] != 3} {
        puts "handoff_flat: FAIL, $own_slacks: unexpected line: $line"
        exit 1
    }
    dict set own [lindex $line 0] [lrange $line 1 2]
}
close $handle

set mismatches 0
set compared 0
set largest 0.0
set largest_at -
foreach record [port_slacks] {
    set slacks [lassign $record name]
    if {![dict exists $own $name]} {
        puts "handoff_flat: FAIL $name: not in [file tail $own_slacks]"
        incr mismatches
        continue
    }
    foreach side {setup hold} resolved $slacks expected [dict get $own $name] {
        if {"none" in [list $resolved $expected]} {
            if {$resolved ne $expected} {
                puts "handoff_flat: FAIL $name $side: slack $resolved, own constraints $expected"
                incr mismatches
            }
            continue
        }
        incr compared
        set difference [expr {abs($resolved - $expected)}]
        if {$difference > $largest} {
            set largest $difference
            set largest_at "$name $side"
        }
        if {$difference > $tolerance} {
            puts [format "handoff_flat: FAIL %s %s: slack %s, own constraints %s, %.2f ps apart" \
                $name $side $resolved $expected [expr {$difference * 1000}]]
            incr mismatches
        }
    }
    dict unset own $name
}
foreach name [dict keys $own] {
    puts "handoff_flat: FAIL $name: in [file tail $own_slacks] but not a port of the set"
    incr mismatches
}
if {!$compared} {
    puts "handoff_flat: FAIL, no port slack compared"
    incr mismatches
}
puts [format "handoff_flat: %-7s %-4s %d port slacks against constraints/%s.sdc, largest difference %.2f ps (%s)" \
    $mode $corner $compared $mode [expr {$largest * 1000}] $largest_at]

if {$setup < 0 || $hold < 0 || $unannotated || $mismatches} {
    puts "handoff_flat: FAIL $mode $corner"
    exit 1
}
