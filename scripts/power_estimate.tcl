# ============================================================================
# power_estimate.tcl  Sustained power of an unrouted stage
# ============================================================================

# The sign-off power check extracts the routed layout, so a placed or
# clock-tree database is judged here instead: the typical corner, the
# placement estimate of every wire, and the pin activity that the sign-off
# run simulated on this database's own netlist. The instance table has the
# sign-off check's columns, so that scripts/power_analysis.py reads either.
# As in that check, no clock is defined, so every pin, clock pins too, has
# its simulated activity.
source flow/settings.tcl
set_thread_count $thread_count

foreach name {ESTIMATE_DATABASE ESTIMATE_ACTIVITY ESTIMATE_INSTANCES} {
    if {![info exists ::env($name)]} {
        puts "power_estimate: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(ESTIMATE_DATABASE) $::env(ESTIMATE_ACTIVITY)] {
    if {![file exists $path]} {
        puts "power_estimate: FAIL, no $path"
        exit 1
    }
}

read_liberty $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(ESTIMATE_DATABASE)
source flow/load.tcl
set_parasitics
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

# Every pin of a Liberty cell must take its activity from the simulation.
# OpenSTA takes none on a bit of a macro's bus port, so the SRAM outputs and
# the pins that they drive directly or through buffers are left out, and
# counted apart.
# Whether a net carries an SRAM output, directly or through buffers
proc on_macro_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
            return 1
        }
        if {[get_property $pin direction] eq "output" && [string match sg13g2_buf_* $cell]} {
            return [on_macro_net [[get_pins [get_full_name [$pin instance]]/A] net]]
        }
    }
    return 0
}

set pins 0
set unannotated 0
set macro_bits 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} continue
        set on_macro [on_macro_net [$pin net]]
        if {$on_macro} {
            incr macro_bits
            continue
        }
        if {[incr unannotated] <= 5} {
            puts "no activity: [get_full_name $pin] [get_property $pin activity]"
        }
    }
}
if {$unannotated > 0} {
    puts "power_estimate: FAIL, $unannotated of $pins pins have no simulated activity"
    exit 1
}

if {[info exists ::env(ESTIMATE_NETLIST)]} {
    write_verilog $::env(ESTIMATE_NETLIST)
}

set total 0.0
set handle [open $::env(ESTIMATE_INSTANCES) w]
puts $handle [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $handle [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $handle
puts [format "power_estimate: %.3f mW on %d pins, %d SRAM output pins without activity, %s" \
    [expr {$total * 1e3}] $pins $macro_bits $::env(ESTIMATE_DATABASE)]
