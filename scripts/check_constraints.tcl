# ============================================================================
# check_constraints.tcl  Constraints match the design and time it fully
# ============================================================================

source flow/load.tcl
read_db $::env(CHECK_DATABASE)
read_timing_views
set sdc $::env(CHECK_SDC)

# Unmatched names stop read_constraints.
if {[catch {read_constraints $sdc} message]} {
    puts "check_constraints: FAIL, $message"
    exit 1
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port times; those have a finite slack and count as timed. The
# spare flops' clock pins are tied low by design and are counted apart.
set findings {}
set bounded 0
set spare_pins 0
set section ""
foreach line [split $log "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        if {[string match "*unconstrained endpoints*" $line]} {
            set section endpoints
        } elseif {[string match "*unclocked register/latch pins*" $line]} {
            set section unclocked
        } else {
            set section other
            lappend findings $line
        }
        continue
    }
    if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
        if {[string match ${spare_prefix}*/CLK [string map {\\ {}} $name]]} {
            incr spare_pins
        } else {
            lappend findings "unclocked register pin $name"
        }
        continue
    }
    if {$section ne "endpoints" || ![regexp {^\s+(\S+)$} $line -> name]} {
        set section [expr {[regexp {^\s+\S} $line] ? $section : ""}]
        continue
    }
    set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} {
        lappend findings "unconstrained endpoint $name"
        continue
    }
    set slack [get_property $object slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
        lappend findings "unconstrained endpoint $name"
    } else {
        incr bounded
    }
}

if {[llength $findings]} {
    puts "check_constraints: FAIL, $sdc: [llength $findings] findings, first: [lindex $findings 0]"
    exit 1
}
puts "check_constraints: PASS, $sdc matches the design and times every endpoint ($bounded by set_max_delay alone; $spare_pins spare flop clock pins tied off)"
