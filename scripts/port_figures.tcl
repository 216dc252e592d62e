# ============================================================================
# port_figures.tcl  Setup, hold and clock-to-output of block ports
# ============================================================================

# Figures in ns from the ideal clock edge at the clock port, one list
# {figure edge clock value} for each figure and edge of the port. Inputs
# give setup and hold for a rising and a falling data edge, outputs the
# longest and shortest clock-to-output for each output edge. A port that
# reaches no register has the value none, and one that its constraints only
# bound by a path delay has the value bounded.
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
                lappend records [list $figure $edge - bounded]
                continue
            }
            set path [$end path]
            set through [expr {[$path arrival] - [[$path start_path] arrival]}]
            set clock_delay [$end target_clk_delay]
            switch $figure {
                setup   { set value [expr {[$end margin] - $clock_delay + $through}] }
                hold    { set value [expr {[$end margin] + $clock_delay - $through}] }
                default { set value [$path arrival] }
            }
            set clock [lindex [get_property [$end target_clk] sources] 0]
            lappend records [list $figure $edge [get_full_name $clock] \
                [format %.4f [sta::time_sta_ui $value]]]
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
