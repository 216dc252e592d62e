# ============================================================================
# correlate_timing.tcl  Worst endpoint slacks for one corner and mode
# ============================================================================

source flow/load.tcl
set corner  $::env(CORRELATE_CORNER)
set views   $::env(CORRELATE_VIEWS)
set mode    $::env(CORRELATE_MODE)
set spef    $::env(CORRELATE_SPEF)
set count   [expr {[info exists ::env(CORRELATE_COUNT)] ? $::env(CORRELATE_COUNT) : 2000}]
set sdc     [expr {[info exists ::env(CORRELATE_CONSTRAINTS)] ? $::env(CORRELATE_CONSTRAINTS) : "constraints"}]/$mode.sdc

foreach path [list $::env(CORRELATE_DATABASE) $spef $sdc] {
    if {![file exists $path]} {
        error "correlate_timing: no $path"
    }
}

# Liberty set
# The sign-off views are the files that the sign-off run's own timing
# session of this mode and corner read, taken from its script.
switch $views {
    kit {
        set libs [corner_libs $corner]
    }
    signoff {
        set session $::env(CORRELATE_SIGNOFF)/timing/$mode/$stdcell_corner($corner)
        set libs {}
        foreach script [lsort [glob -nocomplain $session/*.tcl]] {
            set handle [open $script]
            foreach line [split [read $handle] "\n"] {
                if {[regexp {^set ::so::libs (\[list .*\])$} $line -> list]} {
                    set libs [subst $list]
                    break
                }
            }
            close $handle
            if {[llength $libs]} break
        }
        if {![llength $libs]} {
            error "correlate_timing: no Liberty list in the sign-off session $session"
        }
    }
    default {
        error "correlate_timing: CORRELATE_VIEWS is kit or signoff, not $views"
    }
}

foreach lib $libs {
    if {![file exists $lib]} {
        error "correlate_timing: no $lib"
    }
    puts "correlate_timing: liberty $lib"
    read_liberty $lib
}

# Database, parasitics and constraints
read_db $::env(CORRELATE_DATABASE)
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc

# Sign-off's timing sessions add these after the constraints, and the
# recovery, removal and clock-gating checks can hold the worst slack.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst endpoints
# A pin can end paths of several groups, so only its worst slack is kept.
set handle [open $::env(CORRELATE_OUT) w]
puts $handle [join {mode corner library_corner views check endpoint slack_ns} \t]
foreach {side check} {max setup min hold} {
    set worst_by_pin {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst_by_pin $pin] || $slack < [dict get $worst_by_pin $pin]} {
            dict set worst_by_pin $pin $slack
        }
    }
    set ranked [lrange [lsort -real -stride 2 -index 1 $worst_by_pin] 0 [expr {2 * $count - 1}]]
    if {![llength $ranked]} {
        error "correlate_timing: no $check endpoints"
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs([lindex $ranked 1] - $worst) > 1e-6} {
        error "correlate_timing: $check list starts at [lindex $ranked 1] ns, the worst slack is $worst ns"
    }
    foreach {pin slack} $ranked {
        puts $handle [join [list $mode $corner $stdcell_corner($corner) $views $check $pin [format %.6f $slack]] \t]
    }
    puts [format "correlate_timing: %s %s %s %s, %d endpoints, worst %.4f ns" \
        $mode $corner $views $check [expr {[llength $ranked] / 2}] $worst]
}
close $handle
