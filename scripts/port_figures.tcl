# ============================================================================
# port_figures.tcl  Setup, hold and clock-to-output of block ports
# ============================================================================

# Figures in ns from the ideal clock edge at the clock port, one list
# {figure edge clock value} for each figure, edge and clock of the port.
# Inputs give setup and hold for a rising and a falling data edge, outputs
# the longest and shortest clock-to-output for each output edge. A port
# that reaches no register has the value none, and one that its
# constraints only bound by a path delay with no register check behind it
# has the value bounded.
proc port_figures {port} {
    if {[get_property $port direction] eq "input"} {
        set figures {setup max hold min}
        set end_option from
    } else {
        set figures {clock_to_output_max max clock_to_output_min min}
        set end_option to
    }
    set records {}
    foreach {figure side} $figures {
        foreach edge {rise fall} {
            set end [lindex [find_timing_paths -${edge}_$end_option $port -path_delay $side] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                lappend records [list $figure $edge - none]
                continue
            }
            if {[$end is_path_delay]} {
                set bounded {}
                if {$end_option eq "from"} {
                    set bounded [clock_checks $port $figure $side $edge]
                }
                if {![llength $bounded]} {
                    set bounded [list [list $figure $edge - bounded]]
                }
                lappend records {*}$bounded
                continue
            }
            set clock [lindex [get_property [$end target_clk] sources] 0]
            lappend records [list $figure $edge [get_full_name $clock] \
                [format %.4f [sta::time_sta_ui [check_figure $figure $end]]]]
        }
    }
    return $records
}

# Setup or hold of an input path end, or the arrival of an output one
proc check_figure {figure end} {
    set path [$end path]
    set through [expr {[$path arrival] - [[$path start_path] arrival]}]
    set clock_delay [$end target_clk_delay]
    switch $figure {
        setup   { return [expr {[$end margin] - $clock_delay + $through}] }
        hold    { return [expr {[$end margin] + $clock_delay - $through}] }
        default { return [$path arrival] }
    }
}

# An input that a path delay bounds into register checks (a reset into
# its synchronizers, for one) is given by every check it reaches, one
# record a clock. As write_timing_model does, each clock takes the largest
# figure over its registers. Every register is visited, because under a
# path delay that ignores clock latency the worst slack need not be the
# largest figure.
proc clock_checks {port figure side edge} {
    set records {}
    foreach clock [all_clocks] {
        set largest ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end target_clk] in {"" NULL}} {
                continue
            }
            set value [check_figure $figure $end]
            if {$largest eq "" || $value > $largest} {
                set largest $value
            }
        }
        if {$largest ne ""} {
            set source [lindex [get_property $clock sources] 0]
            lappend records [list $figure $edge [get_full_name $source] \
                [format %.4f [sta::time_sta_ui $largest]]]
        }
    }
    return $records
}

# Every data port of the current design, clock ports left out
proc data_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    return $ports
}

# Driver of the data inputs and load of the outputs (pF) for each
# environment in which the figures are found, the constraints' own first.
# Inputs depend on the driver alone and outputs on the load alone, since
# no path runs from an input to an output, so one pass serves both.
set port_environments {
    sg13g2_buf_4  0.020
    sg13g2_buf_16 0.005
    sg13g2_buf_2  0.100
    sg13g2_buf_1  0.300
}

# {environment port figure edge clock value} for every data port in every
# environment
proc environment_figures {} {
    set inputs {}
    set outputs {}
    foreach port [data_ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set records {}
    foreach {driver load} $::port_environments {
        set_driving_cell -lib_cell $driver -pin X $inputs
        set_load $load $outputs
        set environment [string map {sg13g2_ {}} $driver]/$load
        foreach port [concat $inputs $outputs] {
            foreach record [port_figures $port] {
                lappend records [list $environment [get_full_name $port] {*}$record]
            }
        }
    }
    return $records
}

# Worst setup and hold slack of every data port, {port setup hold} in ns,
# or none where no constrained path starts or ends at the port
proc port_slacks {} {
    set records {}
    foreach port [data_ports] {
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set record [list [get_full_name $port]]
        foreach side {max min} {
            set worst none
            foreach end [find_timing_paths $option $port -path_delay $side] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne "none"} {
                set worst [format %.5f $worst]
            }
            lappend record $worst
        }
        lappend records $record
    }
    return $records
}
