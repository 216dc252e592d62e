# ============================================================================
# clock_arrivals.tcl  Register clock arrivals with their tree path
# ============================================================================

# One corner a session. Each register of clk, hclk and fe_clk is written
# with its arrival, its leaf buffer, its nearest clock gate, the number of
# cells between it and the port, and its place, for the skew tables.
source flow/load.tcl

foreach name {CHECK_DATABASE CHECK_CORNER CHECK_OUT} {
    if {![info exists ::env($name)]} {
        puts "clock_arrivals: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set gate_cell sg13g2_lgcp_1

read_db $::env(CHECK_DATABASE)
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Upstream walk from a clock pin to the port: the cells passed, nearest first
proc tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend path $inst
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set name [[$input getMTerm] getName]
            if {$name in {A CLK A0 A1 S}} {
                if {[$input getNet] ne "NULL" && [$input getNet] ne $net} {
                    set next [$input getNet]
                    if {$name in {A CLK A0}} break
                }
            }
        }
        set net $next
        if {[llength $path] > 60} break
    }
    return [list $path $net]
}

set handle [open $::env(CHECK_OUT) w]
puts $handle [join {register clock arrival leaf gate depth x_um y_um} \t]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq $gate_cell} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    lassign [tree_path $clock_pin] path root
    set clock [expr {$root eq "NULL" ? "none" : [$root getName]}]
    set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : "-"}]
    set gate -
    foreach cell $path {
        if {[[$cell getMaster] getName] eq $gate_cell} {
            set gate [$cell getName]
            break
        }
    }
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] $clock [format %.4f $time] $leaf $gate [llength $path] \
        [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]]] \t]
    incr count
}
close $handle
puts "clock_arrivals: $count registers at $corner, $::env(CHECK_OUT)"
