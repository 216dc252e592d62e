# ============================================================================
# list_exceptions.tcl  Timing exceptions and the endpoints each one covers
# ============================================================================

source flow/load.tcl
set sdc $::env(CHECK_SDC)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc stop {message} {
    puts "list_exceptions: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Exception commands and their options
# ----------------------------------------------------------------------------

set path_commands   {set_false_path set_multicycle_path set_max_delay set_min_delay}
set other_commands  {set_clock_groups set_case_analysis set_disable_timing}
set path_keys       {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
set path_flags      {-setup -hold -rise -fall}
set ignored_keys    {-comment}
set ignored_flags   {-ignore_clock_latency -start -end -reset_path}

# Commands that change which paths are timed but that this script cannot
# take away and put back. An SDC holding one of them fails.
set refused_commands {
    set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
    set_disable_inferred_clock_gating
}

# Words that take a path exception away, the points that select its paths
# and the side it acts on
proc path_words {command words} {
    set points {}
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $::path_keys} {
            lappend points $word [lindex $words [incr index]]
        } elseif {$word in $::path_flags} {
            lappend flags $word
        } elseif {$word in $::ignored_keys} {
            incr index
        } elseif {$word in $::ignored_flags} {
            continue
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "unknown option $word"
        } else {
            lappend values $word
        }
    }
    if {$index > [llength $words]} {
        error "an option lacks its value"
    }
    set wanted [expr {$command eq "set_false_path" ? 0 : 1}]
    if {[llength $values] != $wanted || ($wanted && ![string is double -strict [lindex $values 0]])} {
        error "[llength $values] values where $wanted number was expected"
    }
    if {![llength $points]} {
        error "no -from, -through or -to"
    }

    # A max or min delay is taken away with its side, since
    # unset_path_exceptions without one also drops a hold cut or a setup
    # bound on the same points.
    switch $command {
        set_max_delay { lappend flags -setup }
        set_min_delay { lappend flags -hold }
    }

    # A setup multicycle moves the hold check with it.
    set side min_max
    if {"-hold" in $flags && "-setup" ni $flags} {
        set side min
    } elseif {"-setup" in $flags && "-hold" ni $flags && $command ne "set_multicycle_path"} {
        set side max
    }
    return [dict create reset [concat $points $flags] points $points side $side]
}

proc clock_group_words {words} {
    set kind ""
    set name ""
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -asynchronous - -logically_exclusive - -physically_exclusive { set kind $word }
            -allow_paths { }
            -name { set name [lindex $words [incr index]] }
            -group - -comment { incr index }
            default { error "unknown option $word" }
        }
    }
    if {$kind eq "" || $name eq ""} {
        error "set_clock_groups needs its kind and -name to be taken away"
    }
    return [list $kind -name $name]
}

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# The SDC line of the command that called the wrapper. read_sdc evaluates
# the top file command by command, so there the line comes from its
# counter, which points at the last line of the command.
proc call_site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
        if {[dict get $frame type] eq "eval" && [dict exists $frame proc] \
                && [dict get $frame proc] eq "::sta::include_file"} {
            set lines [regexp -all \n [string trimright [dict get $frame cmd]]]
            return [list [file normalize [info script]] [expr {$::sta::include_line - $lines}]]
        }
    }
    return [list "" 0]
}

set records {}

proc record {command words} {
    lassign [call_site] file line
    set entry [dict create command $command words $words file $file line $line]
    if {[catch {
        switch $command {
            set_clock_groups  { dict set entry reset [clock_group_words $words] }
            set_case_analysis { dict set entry reset [lrange $words 1 end] }
            set_disable_timing { dict set entry reset $words }
            default { set entry [dict merge $entry [path_words $command $words]] }
        }
    } message]} {
        dict set entry error $message
    }
    lappend ::records $entry
}

foreach command [concat $path_commands $other_commands] {
    rename ::$command ::list_exceptions_$command
    proc ::$command {args} [format {
        record %1$s $args
        tailcall ::list_exceptions_%1$s {*}$args
    } $command]
}
foreach command $refused_commands {
    if {[info commands ::$command] ne ""} {
        rename ::$command ::list_exceptions_$command
        proc ::$command {args} [format {
            lassign [call_site] file line
            lappend ::records [dict create command %1$s words $args file $file line $line \
                error "not an exception this script can take away"]
            tailcall ::list_exceptions_%1$s {*}$args
        } $command]
    }
}

# ----------------------------------------------------------------------------
# Design, one corner, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} {
        stop "no parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1

# OpenSTA keeps the endpoint list of its first query through later case
# analysis changes. A check pin that the SDC holds constant would then be
# missing while its case analysis is taken away, so the endpoints are also
# listed before the constraints are read.
set open_endpoints [sta::endpoints]
if {[catch {read_constraints $sdc} message]} {
    stop $message
}

# ----------------------------------------------------------------------------
# Every exception line of the text was recorded, and each parsed
# ----------------------------------------------------------------------------

set watched [concat $path_commands $other_commands $refused_commands]
set files [lsort -unique [concat [list [file normalize $sdc]] \
    [lmap entry $records { dict get $entry file }]]]
set written {}
foreach file $files {
    if {$file eq ""} {
        continue
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    for {set number 1} {$number <= [llength $lines]} {incr number} {
        set text [lindex $lines $number-1]
        if {![regexp {^\s*(\w+)} $text -> word] || $word ni $watched} {
            continue
        }
        set next $number
        while {[string index $text end] eq "\\" && $next < [llength $lines]} {
            set text "[string range $text 0 end-1] [lindex $lines $next]"
            incr next
        }
        dict set written $file:$number [regsub -all {\s+} [string trim $text] " "]
    }
}

set recorded {}
foreach entry $records {
    set site [dict get $entry file]:[dict get $entry line]
    dict set recorded $site 1
    if {![dict exists $written $site]} {
        fail "[dict get $entry command] from an unknown line ($site)"
    }
    if {[dict exists $entry error]} {
        fail "$site: [dict get $entry command] cannot be parsed: [dict get $entry error]"
    }
}
dict for {site text} $written {
    if {![dict exists $recorded $site]} {
        fail "$site: line was never applied: $text"
    }
}
if {![llength $records]} {
    fail "$sdc holds no exception"
}
if {[llength $failures]} {
    stop "[llength $failures] exception lines cannot be parsed or were never applied"
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

set endpoints [lsort -unique [concat $open_endpoints [sta::endpoints]]]
set names [dict create]
foreach pin $endpoints {
    dict set names $pin [get_full_name $pin]
}

# Slack in ns, or "untimed"
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || abs($value) > 1e20} {
        return untimed
    }
    return $value
}

proc slacks {} {
    set found {}
    foreach pin $::endpoints {
        dict set found $pin [list [slack $pin max] [slack $pin min]]
    }
    return $found
}

proc same {a b} {
    if {$a eq "untimed" || $b eq "untimed"} {
        return [expr {$a eq $b}]
    }
    return [expr {abs($a - $b) < 1e-6}]
}

proc worst {values} {
    set timed [lsearch -all -inline -not -exact $values untimed]
    if {![llength $timed]} {
        return untimed
    }
    return [format %+.3f [tcl::mathfunc::min {*}$timed]]
}

# Untimed paths count too, since a cut or a bound on an unclocked port
# leaves nothing else to time there.
proc covered {entry} {
    set found {}
    set ends [sta::find_timing_paths {*}[dict get $entry points] -path_delay [dict get $entry side] \
        -unconstrained -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[dict exists $::names $pin]} {
            dict set found $pin 1
        }
    }
    return $found
}

# Case analysis on any of the exception's own -from, -through or -to objects
proc holders {entry} {
    set objects [concat {*}[dict values [dict get $entry points]]]
    set found {}
    foreach other $::records {
        if {[dict get $other command] ne "set_case_analysis"} {
            continue
        }
        foreach object [concat {*}[lrange [dict get $other words] 1 end]] {
            if {$object in $objects} {
                lappend found $other
                break
            }
        }
    }
    return $found
}

# OpenSTA reads the calling command's text as a list to find the SDC line,
# which fails on {*}, so each call is built as a list first.
proc remove {entry} {
    set reset [dict get $entry reset]
    switch [dict get $entry command] {
        set_clock_groups   { set call [linsert $reset 0 unset_clock_groups] }
        set_case_analysis  { set call [linsert $reset 0 unset_case_analysis] }
        set_disable_timing { set call [linsert $reset 0 unset_disable_timing] }
        default            { set call [linsert $reset 0 unset_path_exceptions] }
    }
    uplevel #0 $call
}

proc restore {entry} {
    set call [linsert [dict get $entry words] 0 ::list_exceptions_[dict get $entry command]]
    uplevel #0 $call
}

# ----------------------------------------------------------------------------
# One exception at a time
# ----------------------------------------------------------------------------

set detail ""
if {[info exists ::env(CHECK_ENDPOINTS)]} {
    set detail [open $::env(CHECK_ENDPOINTS) w]
    puts $detail [join {site command endpoint covered setup_with hold_with setup_without hold_without} \t]
}

set before [slacks]
set timed 0
dict for {pin values} $before {
    if {$values ne {untimed untimed}} {
        incr timed
    }
}

set database [file tail $::env(CHECK_DATABASE)]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? [file tail $::env(CHECK_SPEF)] : "placement estimate"}]
puts "list_exceptions: $sdc on $database, corner $corner, $parasitics, [llength $endpoints] endpoints, $timed timed"
puts "list_exceptions: covered, endpoints reached by the worst path that the exception's -from, -through"
puts "list_exceptions: and -to select at each endpoint, found with the exception taken away, untimed paths included"
puts "list_exceptions: changed, endpoints whose worst setup or hold slack changes when the exception alone is"
puts "list_exceptions: taken away; for case analysis, disabled arcs and clock groups, covered is changed"
puts "list_exceptions: held, a path exception that covers nothing because case analysis holds one of its"
puts "list_exceptions: points constant, counted once that case analysis is lifted as well"
puts [format "%-28s %7s %7s  %s" site covered changed "setup and hold effect | exception"]

set total 0
set held_count 0
set root [file normalize [pwd]]/
foreach entry $records {
    set site [string map [list $root ""] [dict get $entry file]]:[dict get $entry line]
    set text [dict get $written [dict get $entry file]:[dict get $entry line]]
    remove $entry
    set covered {}
    if {[dict exists $entry points]} {
        set covered [covered $entry]
    }
    set after [slacks]

    # An exception that the mode's case analysis leaves without a path still
    # has to select endpoints once that case analysis is lifted.
    set held {}
    set lifted 0
    if {[dict exists $entry points] && ![dict size $covered]} {
        set held [holders $entry]
        foreach holder $held {
            remove $holder
        }
        if {[llength $held]} {
            set lifted [dict size [covered $entry]]
        }
        foreach holder $held {
            restore $holder
        }
    }
    restore $entry

    set changed {}
    set effects {}
    foreach label {setup hold} position {0 1} {
        set with {}
        set without {}
        foreach pin $endpoints {
            set old [lindex [dict get $before $pin] $position]
            set new [lindex [dict get $after $pin] $position]
            if {![same $old $new]} {
                dict set changed $pin 1
                lappend with $old
                lappend without $new
            }
        }
        if {[llength $with]} {
            lappend effects "$label [llength $with]: [worst $with] with, [worst $without] without"
        } else {
            lappend effects "$label unchanged"
        }
    }
    if {![dict exists $entry points]} {
        set covered $changed
    }

    if {$detail ne ""} {
        foreach pin [dict keys [dict merge $covered $changed]] {
            puts $detail [join [concat [list $site [dict get $entry command] [dict get $names $pin] \
                [dict exists $covered $pin]] [dict get $before $pin] [dict get $after $pin]] \t]
        }
    }
    set count [dict size $covered]
    incr total $count
    if {[llength $held]} {
        set holder_sites [lmap holder $held {
            string map [list $root ""] [dict get $holder file]:[dict get $holder line]
        }]
        lappend effects "held constant by [join $holder_sites {, }], $lifted covered once lifted"
    }
    puts [format "%-28s %7d %7d  %s | %s" $site $count [dict size $changed] [join $effects "; "] $text]
    if {!$count && !$lifted} {
        fail "$site matches no endpoint: $text"
    } elseif {!$count} {
        incr held_count
    }
}

if {$detail ne ""} {
    close $detail
}

# Every exception is back in place, so the slacks must be the first ones.
set final [slacks]
set moved 0
foreach pin $endpoints {
    foreach position {0 1} {
        if {![same [lindex [dict get $before $pin] $position] [lindex [dict get $final $pin] $position]]} {
            incr moved
        }
    }
}
if {$moved} {
    fail "$moved endpoint slacks differ after every exception was put back"
}

if {[llength $failures]} {
    stop "$sdc: [llength $failures] findings, first: [lindex $failures 0]"
}
puts "list_exceptions: PASS, $sdc: [llength $records] exceptions, $total endpoints covered, counted once per exception,\
    $held_count held without a path by case analysis"
