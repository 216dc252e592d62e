# ============================================================================
# compare_parasitics.tcl  Clock arrivals and wire delays for one parasitic view
# ============================================================================

# COMPARE_MODE is spef (COMPARE_SPEF read at the slow corner), groute (the
# flow's global-route estimate) or placement. The table goes to COMPARE_OUT:
# each register and SRAM clock pin's arrival, and the wire delay to every
# load of one net in forty.
source flow/load.tcl
set mode $::env(COMPARE_MODE)
read_db $::env(CHECK_DATABASE)
define_corners slow
foreach lib [corner_libs slow] {
    read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
switch $mode {
    spef {
        read_spef $::env(COMPARE_SPEF)
    }
    groute {
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        error "unknown COMPARE_MODE $mode"
    }
}
report_worst_slack -max

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($time) < 1e6}} finite] || !$finite} {
        return ""
    }
    return $time
}

set handle [open $::env(COMPARE_OUT) w]
set clock_pins 0
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] {
    set time [arrival $pin]
    if {$time eq ""} continue
    puts $handle "clock [get_full_name $pin] $time"
    incr clock_pins
}

set block [ord::get_db_block]
set index 0
set wire_pins 0
foreach net [$block getNets] {
    if {[incr index] % 40 || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set start [arrival $source]
    if {$start eq ""} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set end [arrival $load]
        if {$end eq ""} continue
        puts $handle "wire [get_full_name $load] [expr {$end - $start}]"
        incr wire_pins
    }
}
close $handle
if {!$clock_pins || !$wire_pins} {
    error "no arrivals: $clock_pins clock pins, $wire_pins loads"
}
puts "compare_parasitics: $mode, $clock_pins clock pins, $wire_pins loads"
