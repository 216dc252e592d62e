# ============================================================================
# handoff.tcl  Hand-off views of one corner and constraint set
# ============================================================================

# One corner a session: with several loaded, a timing model mixes their
# clock-to-output delays. One constraint set a session too, since OpenSTA
# can drop neither a driving cell nor a delay with a reference pin once
# read. A constraint view is named after its file in constraints/. The
# model session of a mode in HANDOFF_MODEL_MODES (HANDOFF_MODE) reads what
# the session of that mode and corner wrote. The func model keeps the
# plain names, the others carry their mode.
source flow/load.tcl
source scripts/port_figures.tcl
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set model_modes $::env(HANDOFF_MODEL_MODES)
if {$view ne "model" && ![file exists constraints/$view.sdc]} {
    error "HANDOFF_VIEW is $view: neither model nor a mode with constraints/$view.sdc"
}
set mode [expr {$view eq "model" ? $::env(HANDOFF_MODE) : $view}]
if {$view eq "model" && $mode ni $model_modes} {
    error "HANDOFF_MODE is $mode, not one of the model modes $model_modes"
}
set tag [expr {$mode eq "func" ? "" : "_$mode"}]
set handoff_dir $build_dir/handoff
set model_dir   $build_dir/handoff_model
file mkdir $handoff_dir $model_dir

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

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Rectangles that cover outer less every keep-out, cut into vertical slabs
# and merged again across slabs of the same extent. Coordinates in database
# units, {x1 y1 x2 y2} each.
proc uncovered_rects {outer keepouts} {
    lassign $outer left bottom right top
    set xs [list $left $right]
    foreach box $keepouts {
        foreach x [list [lindex $box 0] [lindex $box 2]] {
            if {$x > $left && $x < $right} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer -unique $xs]

    set rects {}
    set open {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set spans {}
        foreach box $keepouts {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2 && $by2 > $bottom && $by1 < $top} {
                lappend spans [list [expr {max($by1, $bottom)}] [expr {min($by2, $top)}]]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $y} {
                lappend free [list $y $y1]
            }
            set y [expr {max($y, $y2)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }

        # A span that continues from the slab before widens its rectangle.
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $x1
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
    }
    return $rects
}

# write_abstract_lef -bloat_occupied_layers covers each layer that the block
# uses with one rectangle, the bounding box of all its shapes, pins
# included. That box also covers every pin on its own layer. Each pin is
# cut out of its layer's obstruction with the layer's spacing around it, so
# that the chip can land a wire on a signal pin from outside the block and
# a via on a supply strap from the layer above.
proc write_abstract {path} {
    set raw [file rootname $path].raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set handle [open $raw]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $raw

    # Pin shapes as the abstract gives them, each grown by its layer's spacing
    set tech [ord::get_db_tech]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set keepouts {}
    set in_pin 0
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line]} {
            set in_pin 1
        } elseif {$in_pin && [regexp {^\s*END \S+\s*$} $line]} {
            set in_pin 0
        } elseif {$in_pin && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set space [[$tech findLayer $layer] getSpacing]
        } elseif {$in_pin && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            dict lappend keepouts $layer [list \
                [expr {round($x1 * $units) - $space}] [expr {round($y1 * $units) - $space}] \
                [expr {round($x2 * $units) + $space}] [expr {round($y2 * $units) + $space}]]
        }
    }

    set target [open $path w]
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set rect_count 0
        } elseif {$in_obstruction} {
            if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
                error "unexpected obstruction line in $raw: $line"
            }
            if {[incr rect_count] > 1} {
                error "$raw: more than one obstruction rectangle on $layer"
            }
            set outer {}
            foreach value [list $x1 $y1 $x2 $y2] {
                lappend outer [expr {round($value * $units)}]
            }
            set cut [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
            foreach rect [uncovered_rects $outer $cut] {
                set microns {}
                foreach value $rect {
                    lappend microns [format %.3f [expr {double($value) / $units}]]
                }
                puts $target "      RECT  [join $microns] ;"
            }
            continue
        }
        puts $target $line
    }
    close $target
}

# ----------------------------------------------------------------------------
# Constraint views
# ----------------------------------------------------------------------------

# The flow's extraction of the final database for the corner, read ahead of
# the constraints as sign-off does
if {$view ne "model"} {
    read_spef $build_dir/final_$corner.spef
    set source constraints/$view.sdc
    set ::clock_tree_built 1
    read_constraints $source
    write_resolved_sdc $handoff_dir/${design}_${view}_$corner.sdc $source

    # Port slacks under the block's own constraints, which
    # scripts/handoff_flat.tcl sets beside those of the resolved file
    set handle [open $report_dir/port_slack_${view}_$corner.txt w]
    puts $handle "# port setup hold, worst slack in ns under $source at the $corner corner"
    foreach record [port_slacks] {
        puts $handle [format "%-14s %10s %10s" {*}$record]
    }
    close $handle
}

# Flat figures of every data port, which handoff_check.tcl sets beside the
# model's
if {$view ne "model" && $view in $model_modes} {
    set handle [open $report_dir/port_timing_flat${tag}_$corner.txt w]
    foreach record [environment_figures] {
        puts $handle [format "%-12s %-14s %-20s %-4s %-7s %s" {*}$record]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Timing model, parasitics and abstract
# ----------------------------------------------------------------------------

# The model is written without the ports' driving cell, which OpenSTA
# would count into every arc. OpenSTA also leaves the derates out of it
# whatever the constraints say: scripts/model_margin.py adds them and the
# margins that the read-back finds, to the raw model written here.
if {$view eq "model"} {
    file copy -force $build_dir/final_$corner.spef $handoff_dir/${design}_$corner.spef
    read_spef $handoff_dir/${design}_$corner.spef

    set source [open $handoff_dir/${design}_${mode}_$corner.sdc]
    set target [open $model_dir/${design}_${mode}_$corner.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
    read_constraints $model_dir/${design}_${mode}_$corner.sdc
    write_timing_model -library_name ${design}${tag}_$corner -cell_name $design \
        $model_dir/${design}${tag}_${corner}_raw.lib

    if {$mode eq "func" && $corner eq [lindex $corners 0]} {
        write_abstract $handoff_dir/$design.lef
        write_verilog $handoff_dir/$design.v
    }
}
