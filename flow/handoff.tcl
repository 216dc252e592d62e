# ============================================================================
# handoff.tcl  Hand-off views of one corner and constraint set
# ============================================================================

# One corner a session: with several loaded, a timing model mixes their
# clock-to-output delays. One constraint set a session too, since OpenSTA
# can drop neither a driving cell nor a delay with a reference pin once
# read. The model session reads what the func session of its corner wrote.
source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
if {$view ni {func shift model}} {
    error "HANDOFF_VIEW is $view, not func, shift or model"
}
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final.odb
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

# A port delay against a reference pin becomes a plain delay against the
# ideal clock edge. As OpenSTA times it, a -max delay takes the late arrival
# at the pin and a -min delay the early one. Inputs add the arrival, outputs
# subtract it.
proc resolved_delay {command value side pin_name clock_name} {
    set pin [get_pins $pin_name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {[lsort -unique $clocks] ne [list $clock_name]} {
        error "reference pin $pin_name is clocked by {$clocks}, not $clock_name"
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {$command eq "set_output_delay"} {
        set arrival [expr {-$arrival}]
    }
    return [format %.4f [expr {$value + $arrival}]]
}

proc write_resolved_sdc {path source} {
    set raw [file rootname $path].raw
    write_sdc -no_timestamp $raw
    set handle [open $raw]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $raw

    set target [open $path w]
    set rule "# [string repeat = 76]"
    puts $target $rule
    puts $target "# [file tail $path]  [file tail $source] resolved at the $::corner corner"
    puts $target $rule
    puts $target "# Written by flow/handoff.tcl from the routed database and the flow's"
    puts $target "# extraction. Port delays count from the ideal clock edge at the block's"
    puts $target "# clock port and include this corner's clock arrival at the registers."
    set count 0
    foreach line $lines {
        if {[string first -reference_pin $line] >= 0} {
            set pattern {^(set_(?:in|out)put_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\])(?: -(min|max))? (-add_delay) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
            if {![regexp $pattern $line -> command value clock clock_name side add pin_name ports]} {
                error "unexpected reference pin in: $line"
            }
            # A delay for both sides splits into one line a side.
            set sides [expr {$side eq "" ? {max min} : $side}]
            set resolved {}
            foreach side $sides {
                set delay [resolved_delay $command $value $side $pin_name $clock_name]
                lappend resolved "$command $delay $clock -$side $add $ports"
            }
            set line [join $resolved "\n"]
            incr count
        }
        puts $target $line
    }
    close $target
    puts "handoff: $count port delays resolved into [file tail $path]"
}

# Setup and hold of an input port, clock-to-output of an output port, in ns
# from the ideal clock edge at the clock port, one line each
proc port_figures {port} {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set figures {max setup min hold}
    } else {
        set figures {max clock_to_output_max min clock_to_output_min}
    }
    set lines {}
    foreach {side figure} $figures {
        if {[get_property $port direction] eq "input"} {
            set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
        } else {
            set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
        }
        # A port that reaches no register, such as an unused bus bit,
        # has no figure.
        if {$end eq "" || [$end is_unconstrained]} {
            lappend lines [format "%-14s %-7s %-20s %8s" $name - $figure none]
            continue
        }
        if {[$end is_path_delay]} {
            error "$name is bounded by a path delay, not timed against a clock"
        }
        set path [$end path]
        set through [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        switch $figure {
            setup   { set value [expr {[$end margin] - $clock_delay + $through}] }
            hold    { set value [expr {[$end margin] + $clock_delay - $through}] }
            default { set value [$path arrival] }
        }
        lappend lines [format "%-14s %-7s %-20s %8.3f" $name \
            [get_name [$end target_clk]] $figure [sta::time_sta_ui $value]]
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Constraint views
# ----------------------------------------------------------------------------

# The flow's extraction of the final database for the corner, read ahead of
# the constraints as sign-off does
if {$view in {func shift}} {
    read_spef $build_dir/final_$corner.spef
    set source [expr {$view eq "func" ? $func_sdc : "constraints/shift.sdc"}]
    set ::clock_tree_built 1
    read_constraints $source
    write_resolved_sdc $handoff_dir/${design}_${view}_$corner.sdc $source
}

# Flat figures of the ports with a budget, which handoff_check.tcl sets
# beside the model's
if {$view eq "func"} {
    set handle [open $report_dir/port_timing_flat_$corner.txt w]
    foreach port [get_ports {
        fe_valid fe_first fe_data_i* fe_data_q* fe_ready soft_*
        hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq
    }] {
        foreach line [port_figures $port] {
            puts $handle $line
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Timing model and parasitics
# ----------------------------------------------------------------------------

if {$view eq "model"} {
    file copy -force $build_dir/final_$corner.spef $handoff_dir/${design}_$corner.spef
    read_spef $handoff_dir/${design}_$corner.spef

    # The model is written without the ports' driving cell, which would
    # otherwise count into every arc. OpenSTA leaves the derates out of it
    # whatever the constraints say, and the integration notes give the
    # margins that follow.
    set model_dir $build_dir/handoff_model
    file mkdir $model_dir
    set source [open $handoff_dir/${design}_func_$corner.sdc]
    set target [open $model_dir/${design}_func_$corner.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
    read_constraints $model_dir/${design}_func_$corner.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

    if {$corner eq [lindex $corners 0]} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
        write_verilog $handoff_dir/$design.v
    }
}
