# ============================================================================
# check_clock_tree.tcl  Clock tree layout, skew, SRAM advance, hold area
# ============================================================================

# One corner a session, as sign-off times it: CHECK_CORNER is slow or fast.
# The test modes are measured in sessions of their own.
source flow/load.tcl
set script [info script]

# Clock nets that may cross the middle macro row, as a kind and an
# instance pattern: the feed from the root gate down to the B1 band root,
# and the SRAM branch below its root buffer
set row_crossings_allowed {
    feed    clock_band_B1*
    branch  sram_clock_root
}

# Shift-mode offset of the hclk and fe_clk register means from clk's, ns
set shift_mean_limit 0.1

# Register mean of clk at slow (insertion), ns: release 1.3's figure
set insertion_limit(slow) 4.03

if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set corner $::env(CHECK_CORNER)
# CHECK_MODE=shift or capture marks one of the sessions that the script
# starts for the test modes, below.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures {}
set gate_cell sg13g2_lgcp_1

proc fail {item message} {
    lappend ::failures $item
    puts "FAIL  $item $message"
}

read_db $::env(CHECK_DATABASE)
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
# A routed database comes with the flow's extraction for the corner.
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} {
        error "no parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

# Midway between the early and the late rising arrival
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getName] ne $::gate_cell}]
}

# Nets below the root nets through buffers, multiplexers and clock gates,
# and the register clock pins they reach; the instances in stops end it.
proc clock_cone {roots {stops {}}} {
    set queue $roots
    set nets [dict create]
    set registers {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $stops || [[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                lappend registers $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list [dict keys $nets] $registers]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clock port $name"
    }
    return [$port getNet]
}

proc output_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "$name drives no net"
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]"
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The test multiplexers put the hclk and fe_clk trees behind clk; each
# tree's registers are taken below its multiplexer, and the clk registers
# below the port, short of the multiplexers.
if {$mode ne "func"} {
    set roots [list clk [port_net clk]]
    foreach name $test_clock_muxes clock {hclk fe_clk} {
        lappend roots $clock [output_net $name]
    }
    foreach {clock net} $roots {
        lassign [clock_cone [list $net] $test_clock_muxes] nets registers
        set times {}
        foreach iterm $registers {
            set time [arrival [sta_pin $iterm]]
            if {$time eq ""} {
                fail $mode/$clock "register [[$iterm getInst] getName] has no arrival in $mode mode"
                continue
            }
            lappend times $time
            lappend all_times $time
        }
        if {![llength $times]} {
            fail $mode/$clock "reaches no register in $mode mode"
            continue
        }
        set shift_mean($clock) [mean $times]
        if {$clock eq "clk"} {
            puts [format "%-6s %-5s %-7s %5d registers  mean %.3f ns" $clock $corner $mode [llength $times] $shift_mean(clk)]
            if {[info exists insertion_limit($corner)] && $shift_mean(clk) > $insertion_limit($corner)} {
                fail insertion/clk/$mode [format "mean %.3f ns over %.3f ns in %s mode" $shift_mean(clk) \
                    $insertion_limit($corner) $mode]
            }
            continue
        }
        set offset [expr {$shift_mean($clock) - $shift_mean(clk)}]
        puts [format "%-6s %-5s %-7s %5d registers  mean %.3f ns, %+.3f ns from clk" \
            $clock $corner $mode [llength $times] $shift_mean($clock) $offset]
        if {abs($offset) > $shift_mean_limit} {
            fail $mode/$clock [format "mean %+.3f ns from the clk registers' in %s mode, over %.2f ns" \
                $offset $mode $shift_mean_limit]
        }
    }
    # The test clock reaches every register, so its skew spans all three
    # trees, as sign-off's skew figure takes it in every mode.
    if {[info exists all_times]} {
        set least [tcl::mathfunc::min {*}$all_times]
        set most [tcl::mathfunc::max {*}$all_times]
        puts [format "%-6s %-5s %-7s %5d registers  min %.3f  max %.3f  skew %.3f ns" clk $corner $mode \
            [llength $all_times] $least $most [expr {$most - $least}]]
        if {$most - $least > $clock_skew_limit} {
            fail skew/clk/$mode [format "%.3f ns over %.3f ns in %s mode" [expr {$most - $least}] $clock_skew_limit $mode]
        }
    }
    exit [expr {[llength $failures] ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

foreach clock {clk hclk fe_clk} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail clock/$clock "is not propagated: no clock tree"
        continue
    }
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $cell] || $cell eq "sg13g2_lgcp_1"} continue
        # all_registers follows the test inputs of the clock multiplexers
        # too; only registers that the clock reaches under case analysis count.
        set reaching {}
        foreach found [get_property $pin clocks] {
            lappend reaching [get_name $found]
        }
        if {$clock ni $reaching} continue
        set time [arrival $pin]
        if {$time eq ""} {
            fail clock/$clock "register pin [get_full_name $pin] has no arrival"
            continue
        }
        lappend times $time
    }
    if {![llength $times]} {
        fail clock/$clock "reaches no register"
        continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set register_mean($clock) [mean $times]
    puts [format "%-6s %-5s %5d registers  mean %.3f  min %.3f  max %.3f  skew %.3f ns" \
        $clock $corner [llength $times] $register_mean($clock) $least $most [expr {$most - $least}]]
    if {$most - $least > $clock_skew_limit} {
        fail skew/$clock [format "%.3f ns over %.3f ns" [expr {$most - $least}] $clock_skew_limit]
    }
    if {$clock eq "clk" && [info exists insertion_limit($corner)] && $register_mean(clk) > $insertion_limit($corner)} {
        fail insertion/clk [format "mean %.3f ns over %.3f ns" $register_mean(clk) $insertion_limit($corner)]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------

set sram_pins {}
foreach cell [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach name $sram_clock_pins {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} {
            lappend sram_pins $pin
        }
    }
}
if {[llength $sram_pins] != $sram_clock_count} {
    fail sram_advance/count "[llength $sram_pins] SRAM clock pins, expected $sram_clock_count"
}
if {[info exists register_mean(clk)]} {
    foreach pin $sram_pins {
        set time [arrival $pin]
        if {$time eq ""} {
            fail sram_advance/[get_full_name $pin] "has no clock arrival"
            continue
        }
        set advance [expr {$register_mean(clk) - $time}]
        puts [format "%-44s %-5s arrival %.3f  advance %.3f ns" [get_full_name $pin] $corner $time $advance]
        # The window holds at the slow corner; at the fast one the pins
        # must still lead the registers.
        if {$corner eq "slow" && ($advance < $sram_advance_min || $advance > $sram_advance_max)} {
            fail sram_advance/[get_full_name $pin] [format "%.3f ns outside %.2f to %.2f ns" \
                $advance $sram_advance_min $sram_advance_max]
        } elseif {$corner ne "slow" && $advance <= 0} {
            fail sram_advance/[get_full_name $pin] [format "%.3f ns, not ahead of the registers" $advance]
        }
    }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold buffers are the instances that a hold step marked (flow/load.tcl),
# the ECO's included. A buffer named as the resizer or the ECO names hold
# buffers must carry the mark, so that a step that inserts them without it
# fails here instead of leaving them out.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_by_step {}
set unmarked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_by_step [inserted_by $inst]
    } elseif {[regexp {^hold\d+$|^eco_hold_} $name]} {
        lappend unmarked $name
    }
}
if {[llength $unmarked]} {
    fail hold_mark [format "%d instances named as hold buffers carry no mark of the step that inserted them (%s)" \
        [llength $unmarked] [join [lrange $unmarked 0 4] ", "]]
}
set steps [join [lmap {step count} $hold_by_step {format "%s %d" $step $count}] ", "]
if {$steps eq ""} {
    set steps "none"
}
puts [format "hold buffers %d (%s), %.1f um2, %.2f %% of %.0f um2 of cells" $hold_count $steps \
    $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $hold_area_limit * $cell_area} {
    fail hold_area [format "%.2f %% over %.1f %%" [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_area_limit}]]
}

# ----------------------------------------------------------------------------
# Middle macro row
# ----------------------------------------------------------------------------

set row_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [wrapper_of [$inst getName]] ni $middle_row_macros} continue
    set box [$inst getBBox]
    lappend row_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $row_boxes] != [llength $middle_row_macros]} {
    error "found [llength $row_boxes] macros of the middle row $middle_row_macros"
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 2}]]
set row_top [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 4}]]
set row_centre [expr {($row_bottom + $row_top) / 2}]

# ----------------------------------------------------------------------------
# Clock gate clusters
# ----------------------------------------------------------------------------

# Bands as the tree builder splits them, at the middle of the row
set gate_count 0
set largest {0 ""}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_cell || [$gate getName] eq $root_gate} continue
    incr gate_count
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lassign [clock_cone [list $output]] nets registers
    set south 0
    set north 0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {$y < $row_centre} {
            incr south
        } else {
            incr north
        }
    }
    if {[llength $registers] > [lindex $largest 0]} {
        set largest [list [llength $registers] [$gate getName]]
    }
    if {$south && $north} {
        fail gate_band/[$gate getName] "registers on both sides of the middle row, $south in B1 and $north in B2"
    }
    if {[llength $registers] > $gate_cluster_size} {
        fail gate_registers/[$gate getName] "[llength $registers] registers, over $gate_cluster_size"
    }
}
puts [format "clock gates  %d below the root gate, at most %d registers (%s)" $gate_count {*}$largest]

# ----------------------------------------------------------------------------
# Clock wire length
# ----------------------------------------------------------------------------

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [expr {$found ? [list $x $y] : [centre [[$iterm getInst] getBBox]]}]
}

# Driver point first, then every load point
proc net_points {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_point $iterm]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [iterm_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [centre [$bterm getBBox]]
        } else {
            lappend loads [centre [$bterm getBBox]]
        }
    }
    return [list $driver $loads]
}

# Routed wire segments, vias left out
proc net_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $segments
}

proc segment_length {xmin ymin xmax ymax} {
    set width [expr {$xmax - $xmin}]
    set height [expr {$ymax - $ymin}]
    return [expr {max($width, $height) - min($width, $height)}]
}

proc routed_length {segments} {
    set length 0
    foreach segment $segments {
        incr length [segment_length {*}$segment]
    }
    return $length
}

# Wire repair limits the wire from a driver to each of its loads, so each
# net is judged by its farthest load's distance from the driver, the half
# perimeter of the box around the two pins.
lassign [clock_cone [lmap name {clk hclk fe_clk} {port_net $name}]] clock_nets
set spans {}
foreach net $clock_nets {
    lassign [net_points $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    lassign $driver driver_x driver_y
    set span 0
    foreach point $loads {
        lassign $point x y
        set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set span [expr {double($span) / $dbu}]
    lappend spans [list $span [$net getName] $net]
    if {$span > $clock_wire_limit} {
        fail wire_length/[$net getName] [format "farthest load %.1f um from its driver, over %.0f um" \
            $span $clock_wire_limit]
    }
}
set spans [lsort -real -decreasing -index 0 $spans]
foreach entry [lrange $spans 0 4] {
    lassign $entry span name net
    set routed [expr {[$net getWire] eq "NULL" ? "unrouted" : [format "routed %.1f um" \
        [expr {double([routed_length [net_segments $net]]) / $dbu}]]}]
    puts [format "clock net %-60s farthest load %7.1f um, %s" $name $span $routed]
}
puts [format "clock nets  %d, farthest load %.1f um from its driver, limit %.0f um" \
    [llength $clock_nets] [lindex $spans 0 0] $clock_wire_limit]

# ----------------------------------------------------------------------------
# Middle row crossings
# ----------------------------------------------------------------------------

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A feed runs from the instance up through buffers to the first other
# driver; a branch is the whole clock network below the instance.
set allowed [dict create]
foreach {kind pattern} $row_crossings_allowed {
    set matched 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        incr matched
        if {$kind eq "branch"} {
            lassign [clock_cone [list [output_net [$inst getName]]]] nets
            foreach net $nets {
                dict set allowed $net "$kind $pattern"
            }
        } elseif {$kind eq "feed"} {
            set net [first_input $inst]
            while {$net ne "NULL"} {
                dict set allowed $net "$kind $pattern"
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
                set net [first_input [$driver getInst]]
            }
        } else {
            error "unknown kind $kind of allowed row crossing"
        }
    }
    if {!$matched} {
        error "no instance $pattern for an allowed row crossing"
    }
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return ""
    }
    return [list $x0 $y0 $x1 $y1]
}

# Pin shapes of the net on a macro of the row
proc macro_pin_boxes {net macro} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ne $macro} continue
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc touches {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# A routed net is judged by its wires over each macro of the row, leaving
# out the pieces that reach the net's own pins on it. An unrouted one
# crosses a macro where the bounding box of its pins on other instances
# spans the macro from edge to edge; a box that only clips a corner, as
# beside the taller u_channel_memory, says nothing of the route.
set crossing_count 0
foreach net $clock_nets {
    set segments [net_segments $net]
    if {[llength $segments]} {
        set length [expr {double([routed_length $segments]) / $dbu}]
        set basis routed
    } else {
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [list [[$iterm getInst] getName] {*}[iterm_point $iterm]]
        }
        foreach bterm [$net getBTerms] {
            lappend points [list "" {*}[centre [$bterm getBBox]]]
        }
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set basis "pin box"
    }
    set over {}
    foreach box $row_boxes {
        lassign $box macro
        set covered 0
        if {$basis eq "routed"} {
            set pins [macro_pin_boxes $net $macro]
            foreach segment $segments {
                set piece [overlap $segment [lrange $box 1 4]]
                if {$piece eq ""} continue
                set reaches_pin 0
                foreach pin $pins {
                    if {[touches $piece $pin]} {
                        set reaches_pin 1
                    }
                }
                if {!$reaches_pin} {
                    lassign $piece x0 y0 x1 y1
                    set covered [expr {$covered + max($x1 - $x0, $y1 - $y0)}]
                }
            }
        } else {
            set others [lsearch -all -inline -not -index 0 -exact $points $macro]
            if {[llength $others] < 2} continue
            set xs [lmap point $others {lindex $point 1}]
            set ys [lmap point $others {lindex $point 2}]
            set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            set piece [overlap $pin_box [lrange $box 1 4]]
            if {$piece eq ""} continue
            lassign $piece x0 y0 x1 y1
            lassign $box macro macro_x0 macro_y0 macro_x1 macro_y1
            if {$y0 == $macro_y0 && $y1 == $macro_y1} {
                set covered [expr {$y1 - $y0}]
            } elseif {$x0 == $macro_x0 && $x1 == $macro_x1} {
                set covered [expr {$x1 - $x0}]
            }
        }
        if {$covered} {
            lappend over [format "%.1f um over %s" [expr {double($covered) / $dbu}] $macro]
        }
    }
    if {![llength $over]} continue
    incr crossing_count
    set name [$net getName]
    set status [expr {[dict exists $allowed $net] ? "allowed, [dict get $allowed $net]" : "not allowed"}]
    puts [format "row crossing %-60s %s %.1f um, %s; %s" $name $basis $length [join $over ", "] $status]
    if {![dict exists $allowed $net]} {
        fail row_crossing/$name "crosses the middle macro row ([join $over ", "])"
    }
}
puts "row crossings  $crossing_count clock nets over the middle macro row"

# ----------------------------------------------------------------------------
# Shift-mode arrivals
# ----------------------------------------------------------------------------

# Each test mode's constraints are read in a session of their own, since
# the functional port budgets cannot be taken back in this one.
foreach test_mode {shift capture} {
    set ::env(CHECK_MODE) $test_mode
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $thread_count -exit $script 2>@1} output]
    unset ::env(CHECK_MODE)
    set measured {}
    set relayed 0
    foreach line [split $output \n] {
        if {[regexp "^(clk|hclk|fe_clk) +\\S+ +$test_mode +\\d+ registers +(mean|min)" $line -> clock kind]} {
            puts $line
            lappend measured $clock/$kind
        } elseif {[regexp {^FAIL  (\S+)} $line -> item]} {
            puts $line
            lappend failures $item
            incr relayed
        }
    }
    if {$status && !$relayed} {
        set errors [regexp -all -inline -line {^Error.*$} $output]
        fail $test_mode "the $test_mode-mode session failed: [expr {[llength $errors] ? [lindex $errors end] : [string trim $output]}]"
        continue
    }
    foreach clock {clk hclk fe_clk} {
        if {"$clock/mean" ni $measured && "$test_mode/$clock" ni $failures} {
            fail $test_mode/$clock "no $test_mode-mode mean"
        }
    }
    if {"clk/min" ni $measured && "skew/clk/$test_mode" ni $failures} {
        fail skew/clk/$test_mode "no $test_mode-mode skew"
    }
}

if {[llength $failures]} {
    puts "check_clock_tree: FAIL, [llength $failures] items at $corner"
    exit 1
}
puts "check_clock_tree: PASS at $corner"
