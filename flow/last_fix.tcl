# ============================================================================
# last_fix.tcl  Last slew and load fixes, new wires on the ECO database
# ============================================================================

# The ECO stage's resizer models the nets that it changes without wires, so
# a few long nets keep a slew over the Liberty limit once routed (run R5:
# nine pins at the slow corner, on nets that cross u_fft_bank1 or run to an
# SRAM input), and an SRAM output can drive a long net over its capacitance
# limit (run R7). On the extraction of the ECO database, the driver of each
# net with a pin over its slew or capacitance limit becomes sg13g2_buf_8 where it is a weaker
# buffer, and gets an sg13g2_buf_8 beside it otherwise. The nets that the
# ECO's last detailed route left in a marker are routed anew as well. New
# and changed cells alone are legalized, their nets lose their wires, and
# detailed routing and the antenna check follow.
source flow/load.tcl
set ::clock_tree_built 1
# The extraction is read ahead of the constraints and again after them,
# as in the ECO.
read_db $build_dir/7_eco.odb
read_timing_views
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
restrict_cells
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco_$corner.spef
}
read_constraints $func_sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of_name {name} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set master [$lib findMaster $name]] ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

# ----------------------------------------------------------------------------
# Slew violations by rule
# ----------------------------------------------------------------------------

# Pins over their slew or capacitance limit, read from the checker's own
# report
proc violators {check} {
    utl::teeStringBegin
    report_check_types $check -violators -digits 3
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

set strong_buffer sg13g2_buf_8
set strong_master [master_of_name $strong_buffer]
set violators [violators -max_slew]
puts "last_fix: [llength $violators] pins over their slew limit: $violators"
# OpenSTA's violator list leaves out a load over its limit by less than its
# own tolerance of 1 fF, which sign-off counts (run R14: 300.1 fF against
# 300 fF; run R31: an SRAM output at 64.01 fF against 64 fF). Every output
# over cap_limit_share of its Liberty limit at the slow corner, a standard
# cell's or an SRAM's, is taken as well. The candidates are listed under a
# design-wide limit a tenth below the lowest Liberty limit (the SRAM
# outputs' 64 fF), so that the tolerance hides none of them. An SRAM states
# its limit once for each bus.
proc liberty_cap_limits {paths} {
    set limits {}
    foreach path $paths {
        set handle [open $path]
        set cell ""
        set pin ""
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
            if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
            if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne ""} {
                dict set limits $cell/$pin $value
            }
        }
        close $handle
    }
    return $limits
}
set cap_limits [liberty_cap_limits [corner_libs slow]]
set lowest_limit [tcl::mathfunc::min {*}[dict values $cap_limits]]

proc cap_violators {} {
    set pins [violators -max_capacitance]
    set_max_capacitance [expr {0.9 * $::cap_limit_share * $::lowest_limit}] [current_design]
    utl::teeStringBegin
    report_check_types -max_capacitance -violators -digits 4
    set text [utl::teeStringEnd]
    set_max_capacitance 1000.0 [current_design]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name load]} continue
        set cell [get_property [[sta::find_pin $name] instance] ref_name]
        # A bus member (A_DOUT[1]) takes its bus's limit.
        regsub {\[\d+\]$} [lindex [split $name /] end] {} port
        set key $cell/$port
        if {[dict exists $::cap_limits $key] && $load > $::cap_limit_share * [dict get $::cap_limits $key]
                && $name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}
set cap_violators [cap_violators]
puts "last_fix: [llength $cap_violators] pins over their capacitance limit or within its last [format %.0f [expr {100 * (1 - $cap_limit_share)}]]%: $cap_violators"
lappend violators {*}$cap_violators

# ----------------------------------------------------------------------------
# Nets that the ECO's last detailed route left in a marker
# ----------------------------------------------------------------------------

set report $report_dir/7_eco_drc.rpt
if {![file exists $report]} {
    error "no detailed-route report $report"
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set marker_nets {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $report not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend marker_nets $net
    }
}
puts "last_fix: $markers markers in $report, [llength $marker_nets] signal nets"
if {$markers && ![llength $marker_nets]} {
    error "$markers markers in $report name no signal net"
}

# ----------------------------------------------------------------------------
# Weak drivers on paths under the setup margin
# ----------------------------------------------------------------------------

# The ECO repairs the nets that it changes on estimates, and routed, a
# drive-1 buffer on a long net can take a path from its margin below zero
# (R23: buf_1 fanout buffers of 0.18 pF on a butterfly-to-multiplier path
# ended at -0.021 ns). On the extraction, each weak buffer or inverter on a
# path under last_fix_setup_margin takes drive 4, in rounds, as in the ECO.
# Its nets are routed anew after it, which cost R23's copy 0.040 ns at a
# margin of 0.15 ns (+0.024 ns) and 0.102 ns at 0.3 ns (+0.014 ns).
#
# R24 looked at one path an endpoint: it resized the butterfly path into
# u_multiplier2's partial[16], and the twiddle path into the same register,
# which it never saw, kept a buf_1 fanout buffer of 0.21 pF (1.02 ns) and
# ended at +0.024 ns. Every path under the margin is read now, up to
# last_fix_paths an endpoint. A two-input gate whose output slew is over
# last_fix_weak_slew takes drive 2; the XOR and XNOR, which the approved
# list has at drive 1 only, get a drive-4 buffer at their output pin
# instead (R24: an xnor2_1 and an xor2_1 on 62 and 64 fF, 0.69 and 1.04 ns,
# the register 300 um from its cone).
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
set stronger_when_slow {sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nand2b_1 sg13g2_nand2b_2
    sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_and2_1 sg13g2_and2_2 sg13g2_or2_1 sg13g2_or2_2}
set buffered_when_slow {sg13g2_xor2_1 sg13g2_xnor2_1}
set load_buffer sg13g2_buf_4
# Returns {resize {inst ...} buffer {output_pin ...}} for the paths under
# the margin.
proc weak_drivers {} {
    set resize {}
    set buffer {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $::last_fix_path_count \
                          -endpoint_path_count $::last_fix_paths -unique_paths_to_endpoint \
                          -slack_max $::last_fix_setup_margin] {
        foreach pin [[$path_end path] pins] {
            if {[string match */CLK [get_full_name $pin]]} break
            if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $::stronger $master]} {
                if {$name ni $resize} {
                    lappend resize $name
                }
                continue
            }
            if {![dict exists $::stronger_when_slow $master] && $master ni $::buffered_when_slow} continue
            if {[get_property $pin slew_max] <= $::last_fix_weak_slew} continue
            if {[dict exists $::stronger_when_slow $master]} {
                if {$name ni $resize} {
                    lappend resize $name
                }
            } else {
                set pin_name [get_full_name $pin]
                if {$pin_name ni $buffer} {
                    lappend buffer $pin_name
                }
            }
        }
    }
    return [list resize $resize buffer $buffer]
}
proc stronger_master {master} {
    if {[dict exists $::stronger $master]} {
        return [dict get $::stronger $master]
    }
    return [dict get $::stronger_when_slow $master]
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set weak [weak_drivers]
puts [format "last_fix: setup %.3f ns on the extraction, %d weak drivers and %d slow XOR or XNOR outputs on paths under %.2f ns" \
    $setup_before [llength [dict get $weak resize]] [llength [dict get $weak buffer]] $last_fix_setup_margin]

if {![llength $violators] && !$markers && ![llength [dict get $weak resize]] && ![llength [dict get $weak buffer]]} {
    puts "last_fix: nothing to fix; the ECO database passes through"
    save_stage 7_fix
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# The drivers are all found before any edit, so that a buffer put in by
# this stage is not taken for a driver in its turn.
set fix_count 0
set fixed_drivers {}
proc fix_drivers {violators} {
    set drivers {}
    set driver_pins {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew violator $name is not a pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "slew violator $name has no net"
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            error "net [get_full_name $net] of $name has no driving pin"
        }
        # The database's names keep the escapes of bit indices that the
        # timer's full names drop, so the objects are taken across directly.
        # A macro drives several nets, so each net is taken once.
        # A driver is fixed once: behind a buffer put in here, its pin
        # drives a new net that has no wire yet.
        set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        set net_name [[sta::sta_to_db_net $net] getName]
        set driver_name [get_full_name $driver]
        if {$driver_name in $::fixed_drivers} continue
        lappend ::fixed_drivers $driver_name
        if {![dict exists $drivers $net_name]} {
            dict set drivers $net_name $inst_name
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
            dict set driver_pins $net_name [list $pin_x $pin_y]
        }
    }

    dict for {net_name inst_name} $drivers {
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < 8} {
            $inst swapMaster $::strong_master
            puts "last_fix: $inst_name $master to $::strong_buffer"
        } else {
            # The buffer sits at the driving pin, so that a macro output drives
            # a short wire alone.
            lassign [dict get $driver_pins $net_name] x y
            set sta_net [sta::find_net $net_name]
            if {$sta_net eq "NULL" || $sta_net eq ""} {
                error "no net $net_name"
            }
            insert_buffer -buffer_cell $::strong_buffer -net $sta_net \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                -buffer_name last_fix_$::fix_count
            puts "last_fix: $::strong_buffer behind $inst_name ($master) on $net_name"
        }
        incr ::fix_count
    }
}
fix_drivers $violators

set resized 0
set load_buffers 0
for {set round 0} {$round < 5 && ([llength [dict get $weak resize]] || [llength [dict get $weak buffer]])} {incr round} {
    foreach name [dict get $weak resize] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        replace_cell [get_cells $name] [stronger_master $master]
        incr resized
    }
    # The buffer stands at the gate's output pin, so that the gate drives a
    # short wire and the buffer the long one.
    foreach pin_name [dict get $weak buffer] {
        set pin [get_pins $pin_name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell $load_buffer -net [get_nets -of_objects $pin] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name last_fix_load_$load_buffers
        incr load_buffers
    }
    set weak [weak_drivers]
}
puts [format "last_fix: %d weak drivers resized, %d load buffers, setup %.3f ns before new wires" \
    $resized $load_buffers [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# A stronger cell loads its input net more, so the loads are scanned again
# after the resizing and the drivers of those now near their limits are
# fixed in the same way.
set late_violators [cap_violators]
set late_count $fix_count
fix_drivers $late_violators
puts "last_fix: [llength $late_violators] pins near their capacitance limit after the resizing, [expr {$fix_count - $late_count}] drivers fixed"

# ----------------------------------------------------------------------------
# Legalization and new wires
# ----------------------------------------------------------------------------

proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name]
        && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}
foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set rewired 0
foreach net $marker_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
}
puts "last_fix: $fix_count slew fixes, $rewired nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $report_dir/7_fix_drc.rpt -droute_end_iter $route_iterations -verbose 1

antenna_rounds last_fix $report_dir/7_fix_drc.rpt

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/7_fix_antenna.rpt
save_stage 7_fix
