# ============================================================================
# check_clock_tree.tcl  SRAM clock advance, skew and hold-buffer area
# ============================================================================

# One corner a session, as sign-off times it: CHECK_CORNER is slow or fast.
source flow/load.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set corner $::env(CHECK_CORNER)
set failures {}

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
read_constraints $func_sdc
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers %.1f um2, %.2f %% of %.0f um2 of cells" $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $hold_area_limit * $cell_area} {
    fail hold_area [format "%.2f %% over %.1f %%" [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_area_limit}]]
}

if {[llength $failures]} {
    puts "check_clock_tree: FAIL, [llength $failures] items at $corner"
    exit 1
}
puts "check_clock_tree: PASS at $corner"
