# ============================================================================
# clock_branches.tcl  Clock network instances by branch and role
# ============================================================================

source flow/settings.tcl
set failures {}

proc fail {item message} {
    lappend ::failures $item
    puts "FAIL  $item $message"
}

foreach name {CHECK_DATABASE CHECK_BRANCHES} {
    if {![info exists ::env($name)]} {
        puts "clock_branches: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DATABASE)]} {
    puts "clock_branches: FAIL, no database $::env(CHECK_DATABASE)"
    exit 1
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc unit_of {inst} {
    return [lindex [split [plain [$inst getName]] .] 0]
}

proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin in $::sram_clock_pins ? "macro" : "other"}]
    }
    set cell [$master getName]
    switch -regexp -- $cell {
        {^sg13g2_(buf|inv)_} { return [expr {$pin eq "A" ? "buffer" : "other"}] }
        {^sg13g2_lgcp_}      { return [expr {$pin eq "CLK" ? "gate" : "other"}] }
        {^sg13g2_s?dfr}      { return [expr {$pin eq "CLK" ? "register" : "other"}] }
        {^sg13g2_antenna}    { return [expr {$pin eq "A" ? "antenna" : "other"}] }
        {^sg13g2_mux2_} {
            if {[$inst getName] ni $::test_clock_muxes} {
                return other
            }
            return [dict get {A0 mux A1 test_input S other X other} $pin]
        }
    }
    return other
}

proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1} {
        fail [plain [$inst getName]] "drives [llength $nets] nets, expected 1"
        return NULL
    }
    return [lindex $nets 0]
}

proc merge {summary other} {
    dict set summary root [expr {[dict get $summary root] || [dict get $other root]}]
    dict set summary units [lsort -unique [concat [dict get $summary units] [dict get $other units]]]
    return $summary
}

proc note {inst role clock region summary} {
    set name [plain [$inst getName]]
    set entry [list [[$inst getMaster] getName] $role $clock $region $summary]
    if {[info exists ::found($name)] && $::found($name) ne $entry} {
        fail $name "is reached twice, as [lindex $::found($name) 1] on [lindex $::found($name) 2] and $role on $clock"
        return
    }
    set ::found($name) $entry
}

# Summary of what a net feeds: whether the root gate lies below, and the
# units of the sinks, with the pseudo units sram and test for SRAM clock
# pins and test inputs of the clock multiplexers
proc visit {net clock region} {
    set ::clock_net([$net getId]) 1
    set summary {root 0 units {}}
    set drivers 0
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            continue
        }
        set inst [$iterm getInst]
        set kind [kind_of $iterm]
        switch $kind {
            buffer {
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                set below [visit $next $clock $region]
                note $inst buffer $clock $region $below
                set summary [merge $summary $below]
            }
            gate {
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                set gate [plain [$inst getName]]
                if {[$inst getName] eq $::root_gate} {
                    visit $next $clock core
                    set own {root 1 units {}}
                } else {
                    visit $next $clock gate:$gate
                    set own [list root 0 units [list [unit_of $inst]]]
                }
                note $inst gate $clock $region $own
                set summary [merge $summary $own]
            }
            mux {
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                set below [visit $next $clock $region]
                note $inst mux $clock $region $below
                set summary [merge $summary $below]
            }
            test_input {
                set summary [merge $summary {root 0 units test}]
            }
            register {
                set own [list root 0 units [list [unit_of $inst]]]
                note $inst register $clock $region $own
                set summary [merge $summary $own]
            }
            macro {
                note $inst macro $clock $region {root 0 units sram}
                set summary [merge $summary {root 0 units sram}]
            }
            antenna {
                lappend diodes $inst
            }
            default {
                fail [plain [$inst getName]] "pin [[$iterm getMTerm] getName] of [[$inst getMaster] getName] on clock net [plain [$net getName]] is unclassified"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            fail [plain [$net getName]] "reaches port [$bterm getName]"
        }
    }
    if {$drivers != 1} {
        fail [plain [$net getName]] "has $drivers drivers, expected 1"
    }
    foreach inst $diodes {
        note $inst antenna $clock $region $summary
    }
    return $summary
}

foreach clock {clk hclk fe_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail $clock "has no port or no net"
        continue
    }
    visit [$port getNet] $clock port
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

proc branch_of {name role clock region summary} {
    set units [dict get $summary units]
    if {$role eq "gate"} {
        return [expr {[dict get $summary root] ? "root_gate" : "gated:$name"}]
    }
    if {[string match gate:* $region]} {
        return gated:[string range $region 5 end]
    }
    if {$region eq "core"} {
        if {[string match register_clock_delay_* $name]} {
            return register_delay
        }
        if {$units eq "sram"} {
            return sram_branch
        }
        if {[llength $units]} {
            return gated_upper
        }
        return ""
    }
    if {$clock ne "clk"} {
        return $clock
    }
    if {[dict get $summary root]} {
        return port_to_root_gate
    }
    if {$units eq "test"} {
        return test_clock
    }
    if {[llength $units] == 1 && $units ne "sram"} {
        return ungated:$units
    }
    if {[llength $units]} {
        return ungated
    }
    return ""
}

proc role_of {name kind} {
    switch $kind {
        buffer {
            if {[regexp {^(clock_latency|register_clock_delay|sram_clock_delay|ungated_clock_delay|eco_sram_trim)_} $name]} {
                return latency_chain
            }
            return clock_buffer
        }
        gate     { return clock_gate }
        mux      { return clock_mux }
        default  { return $kind }
    }
}

set rows {}
foreach name [lsort [array names found]] {
    lassign $found($name) master kind clock region summary
    set branch [branch_of $name $kind $clock $region $summary]
    if {$branch eq ""} {
        fail $name "$master on $clock feeds no clock sink"
        continue
    }
    lappend rows [list $name $master $clock $branch [role_of $name $kind]]
}

# Nets that the tree builder marked as clock but no port reaches
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![info exists clock_net([$net getId])]} {
        fail [plain [$net getName]] "is a clock net that no clock port reaches"
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set count_of {}
foreach row $rows {
    lassign $row name master clock branch role
    dict incr count_of [list $clock $branch $role]
}
puts [format "%-8s %-58s %-14s %6s" clock branch role count]
foreach key [lsort [dict keys $count_of]] {
    lassign $key clock branch role
    puts [format "%-8s %-58s %-14s %6d" $clock $branch $role [dict get $count_of $key]]
}

# A failed walk leaves no table behind, so that no later step reads a partial one.
if {[llength $failures]} {
    file delete $::env(CHECK_BRANCHES)
    puts "clock_branches: FAIL, [llength $failures] items"
    exit 1
}

set handle [open $::env(CHECK_BRANCHES) w]
puts $handle [join {instance master clock branch role} \t]
foreach row [lsort -index 2 [lsort -index 3 $rows]] {
    puts $handle [join $row \t]
}
close $handle
puts "clock_branches: PASS, [llength $rows] instances on [llength [lsort -unique [lmap row $rows {lindex $row 3}]]] branches"
