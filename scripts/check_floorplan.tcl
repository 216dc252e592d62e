# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

# The specification's targets
set spec_die           {2046.72 1364.58}
set spec_die_area      2793000.0
set spec_utilization   {0.50 0.58}
set spec_margin        30.0
set spec_macros        9
set spec_chains        8
set spec_bottom_layer  Metal1
set spec_top_layer     TopMetal1
set spec_chip_layers   {TopVia2 TopMetal2}
set spec_orientations  {R0 MX MY R180}
set spec_north_gap     {u_rx_buffer0 u_residual_buffer}

# Tolerances of the checks
set margin_tolerance       0.5

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set synth_stat [expr {[info exists ::env(CHECK_SYNTH_STAT)] ? $::env(CHECK_SYNTH_STAT) : "$report_dir/synth_stat.txt"}]

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
    puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
    lassign $outer ax0 ay0 ax1 ay1
    lassign $inner bx0 by0 bx1 by1
    return [expr {$bx0 >= $ax0 && $by0 >= $ay0 && $bx1 <= $ax1 && $by1 <= $ay1}]
}

proc grow {box distance} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

check settings/outline    [expr {[list $die_width $die_height] eq $spec_die}] "die $die_width x $die_height um"
check settings/margin      [expr {$core_margin == $spec_margin}]            "core_margin $core_margin"
check settings/chains      [expr {$scan_chains == $spec_chains}]            "scan_chains $scan_chains"
check settings/layers      [expr {$min_routing_layer eq $spec_bottom_layer && $max_routing_layer eq $spec_top_layer}] \
    "routing layers $min_routing_layer to $max_routing_layer"

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die  dx0 dy0 dx1 dy1
lassign $core cx0 cy0 cx1 cy1

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}

set synth_area ""
if {[file exists $synth_stat]} {
    set handle [open $synth_stat]
    regexp {Chip area for module '[^']*': ([0-9.]+)} [read $handle] -> synth_area
    close $handle
}
if {$synth_area eq ""} {
    check utilization 0 "no synthesized area in $synth_stat"
} else {
    set core_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]]}]
    set utilization [expr {($synth_area + $macro_area) / $core_area}]
    lassign $spec_utilization least most
    check utilization [expr {$utilization >= $least && $utilization <= $most}] \
        [format "%.4f at the start from %.0f um2 of cells and %.0f um2 of macros" $utilization $synth_area $macro_area]
}

set die_size [list [format %.2f [microns [expr {$dx1 - $dx0}]]] [format %.2f [microns [expr {$dy1 - $dy0}]]]]
set die_area [expr {[microns [expr {$dx1 - $dx0}]] * [microns [expr {$dy1 - $dy0}]]}]
check die/outline [expr {$die_size eq $spec_die && $die_area <= $spec_die_area}] \
    [format "%s x %s um, %.0f um2" {*}$die_size $die_area]

set margins [list [microns [expr {$cx0 - $dx0}]] [microns [expr {$cy0 - $dy0}]] \
                  [microns [expr {$dx1 - $cx1}]] [microns [expr {$dy1 - $cy1}]]]
set margin_ok 1
foreach margin $margins {
    if {$margin < $spec_margin || $margin > $spec_margin + $margin_tolerance} {
        set margin_ok 0
    }
}
check die/margin $margin_ok "west south east north $margins um"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

check macros/count [expr {[llength $macros] == $spec_macros}] "[llength $macros] macros"

foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    check macros/placed [expr {$status in {FIRM LOCKED COVER}}] "$name $status"
    check macros/orientation [expr {$orientation in $spec_orientations}] "$name $orientation"
    check macros/inside [contains $core $box] "$name in the core"
    set on_grid [expr {($x - $cx0) % $site_width == 0 && ($y - $cy0) % $row_height == 0 && $x % $grid == 0 && $y % $grid == 0}]
    check macros/grid $on_grid "$name at [microns $x] [microns $y]"

    set clear 1
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
            set clear 0
            set name "$name and [$other getName]"
        }
    }
    check macros/overlap $clear $name

    # The pins lie on the master's bottom edge, which R0 and MY keep south.
    lassign $box x0 y0 x1 y1
    set depth [expr {round($macro_halo * $::dbu)}]
    if {$orientation in {R0 MY}} {
        set front [list $x0 [expr {$y0 - $depth}] $x1 $y0]
        set side south
    } else {
        set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
        set side north
    }
    set facing [contains $core $front]
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} {
            set facing 0
        }
    }
    check macros/pins_face_band $facing "[$inst getName] pins $side"
}

# ----------------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set rows {}
foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_list [$blockage getBBox]]
    }
}

foreach inst $macros {
    set kept [$inst getHalo]
    set has_halo [expr {$kept ne "NULL" && [$kept xMin] >= $halo && [$kept yMin] >= $halo && [$kept xMax] >= $halo && [$kept yMax] >= $halo}]
    check halo/set $has_halo "[$inst getName] halo of $macro_halo um"
    set keepout [grow [box_list [$inst getBBox]] $halo]
    set clear 1
    foreach row $rows {
        if {[overlaps $row $keepout]} {
            set clear 0
        }
    }
    check halo/rows $clear "[$inst getName] has no row within its halo"
}

# A channel narrower than narrow_channel between two facing macros holds
# rows only under a soft blockage.
set limit [expr {round($narrow_channel * $dbu)}]
set channels 0
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        lassign [box_list [$first getBBox]]  ax0 ay0 ax1 ay1
        lassign [box_list [$second getBBox]] bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 < $limit} {
            set channel [list $x1 $y0 $x0 $y1]
        } elseif {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 < $limit} {
            set channel [list $x0 $y1 $x1 $y0]
        } else {
            continue
        }
        incr channels
        set covered 1
        foreach row $rows {
            if {![overlaps $row $channel]} continue
            set under 0
            foreach blockage $soft {
                if {[overlaps $blockage $row] && [overlaps $blockage $channel]} {
                    set under 1
                }
            }
            if {!$under} {
                set covered 0
            }
        }
        check channel/soft $covered "[$first getName] to [$second getName], [microns [expr {max($x0 - $x1, $y0 - $y1)}]] um"
    }
}
check channel/found [expr {$channels > 0}] "$channels narrow channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc macro_of {wrapper} {
    foreach inst $::macros {
        if {[wrapper_of [$inst getName]] eq $wrapper} {
            return $inst
        }
    }
    return ""
}

set gap_west [macro_of [lindex $spec_north_gap 0]]
set gap_east [macro_of [lindex $spec_north_gap 1]]
if {$gap_west eq "" || $gap_east eq ""} {
    check pins/north_gap 0 "no macros $spec_north_gap"
    set gap {0 0}
} else {
    set gap [list [[$gap_west getBBox] xMax] [[$gap_east getBBox] xMin]]
}

set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set lowest  [lsearch $layer_order $spec_bottom_layer]
set highest [lsearch $layer_order $spec_top_layer]

set sides {}
foreach {side patterns} [list west $pins_west east $pins_east north $pins_north] {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                dict lappend sides [$bterm getName] $side
            }
        }
    }
}

set supplies {}
set faults [dict create assigned {} placed {} side {} layer {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    if {![dict exists $sides $name] || [llength [dict get $sides $name]] != 1} {
        dict lappend faults assigned "$name on [expr {[dict exists $sides $name] ? [dict get $sides $name] : "no side"}]"
        continue
    }
    set side [dict get $sides $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        dict lappend faults placed $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            lassign [box_list $box] x0 y0 x1 y1
            set level [lsearch $layer_order [[$box getTechLayer] getName]]
            switch $side {
                west  { set ok [expr {$x0 == $dx0}] }
                east  { set ok [expr {$x1 == $dx1}] }
                north { set ok [expr {$y1 == $dy1 && $x0 >= [lindex $gap 0] && $x1 <= [lindex $gap 1]}] }
            }
            if {!$ok} {
                dict lappend faults side "$name not on the $side edge at [microns $x0] [microns $y0]"
            }
            if {$level < $lowest || $level > $highest} {
                dict lappend faults layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
dict for {kind found} $faults {
    check pins/$kind [expr {[llength $found] == 0}] \
        "[llength $found] ports[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"
}
check pins/supply [expr {[llength $supplies] >= 2}] "[llength $supplies] supply ports"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

proc chip_layer {layer} {
    return [expr {$layer ne "NULL" && [$layer getName] in $::spec_chip_layers}]
}

set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {[chip_layer $layer]} {
                        lappend shapes "[$net getName] via [$via getName]"
                    }
                }
            } elseif {[chip_layer [$sbox getTechLayer]]} {
                lappend shapes "[$net getName] wire"
            }
        }
    }
    # Routed signal wires, on a routed database: every path, via and patch
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                if {[chip_layer $layer]} {
                    lappend shapes "[$net getName] via [$via getName]"
                }
            }
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
                              $::odb::dbWireDecoder_RECT]} {
            if {[chip_layer [$decoder getLayer]]} {
                lappend shapes "[$net getName] wire"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[chip_layer [$box getTechLayer]]} {
                lappend shapes "pin [$bterm getName]"
            }
        }
    }
}
foreach name $spec_chip_layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer ne "NULL" && [$block findTrackGrid $layer] ne "NULL"} {
        lappend shapes "routing tracks on $name"
    }
}
foreach obstruction [$block getObstructions] {
    if {[chip_layer [[$obstruction getBBox] getTechLayer]]} {
        lappend shapes "obstruction"
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[chip_layer [$box getTechLayer]]} {
                    lappend shapes "$name pin [$mterm getName]"
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[chip_layer [$box getTechLayer]]} {
            lappend shapes "$name obstruction"
        }
    }
}
check layers/chip_layers [expr {[llength $shapes] == 0}] \
    "[llength $shapes] shapes on $spec_chip_layers[expr {[llength $shapes] ? ", first: [lindex $shapes 0]" : ""}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    check supply/$net [expr {!$failed}] [expr {$failed ? $message : "every instance reaches the grid"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net, through the buffers that repair inserts
proc sinks {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# The spare flops are held on tie nets and join no chain; the spare-cell
# check covers them.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdfrbp* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
check scan/all_flops [expr {[llength $plain_flops] == 0}] \
    "[dict size $scan_flops] scan flops and $spare_flops spare flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? ", first: [lindex $plain_flops 0]" : ""}]"

set enable_pins {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    lassign $sink kind term
    if {$kind eq "pin" && [[$term getMTerm] getName] eq "SCE"} {
        dict set enable_pins [[$term getInst] getName] 1
    }
}
set missing {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $enable_pins $name]} {
        lappend missing $name
    }
}
check scan/enable [expr {[llength $missing] == 0}] "[llength $missing] scan flops whose SCE is not scan_en"

# A synchronizer's first stage keeps its RTL name and drives its second
# stage directly. The database may escape the brackets of a bit index.
set first_stage {\.stage1((\\?\[\d+\\?\])?\$)}
proc synchronizer {name} {
    if {![regexp $::first_stage $name]} {
        return 0
    }
    regsub $::first_stage $name {.stage2\1} second_name
    set first [$::block findInst $name]
    set second [$::block findInst $second_name]
    return [expr {$second ne "NULL" && [[$first findITerm Q] getNet] eq [[$second findITerm D] getNet]}]
}

set lengths {}
set on_chain {}
set chain_faults {}
set sync_faults {}
set complete 0
for {set index 0} {$index < $spec_chains} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        lappend chain_faults "chain $index has no scan_in or scan_out port"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while {1} {
        set next {}
        set ends {}
        foreach sink [sinks $net] {
            lassign $sink kind term
            if {$kind eq "port"} {
                if {[string match scan_out* [$term getName]]} {
                    lappend ends [$term getName]
                }
            } elseif {[[$term getMTerm] getName] eq "SCD"} {
                lappend next [$term getInst]
            }
        }
        if {[llength $next] == 0 && [llength $ends] == 0} {
            lappend chain_faults "chain $index breaks after $length flops"
            break
        }
        if {[llength $next] == 0} {
            if {$ends eq [list [$output getName]]} {
                incr complete
            } else {
                lappend chain_faults "chain $index ends on $ends"
            }
            break
        }
        if {[llength $next] > 1 || [llength $ends]} {
            lappend chain_faults "chain $index forks after $length flops"
            break
        }
        set flop [lindex $next 0]
        set name [$flop getName]
        if {[dict exists $on_chain $name]} {
            lappend chain_faults "chain $index meets $name a second time"
            break
        }
        if {$last ne "" && [synchronizer $last]} {
            regsub $first_stage $last {.stage2\1} second
            if {$name ne $second} {
                lappend sync_faults "chain $index leaves synchronizer $last for $name"
            }
        }
        dict set on_chain $name $index
        set last $name
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    if {$last ne "" && [synchronizer $last]} {
        lappend sync_faults "chain $index ends on synchronizer first stage $last"
    }
    lappend lengths $length
}
set off_chain [expr {[dict size $scan_flops] - [dict size $on_chain]}]
check scan/structure [expr {[llength $chain_faults] == 0}] \
    "[llength $chain_faults] faults[expr {[llength $chain_faults] ? ", first: [lindex $chain_faults 0]" : ""}]"
check scan/synchronizer [expr {[llength $sync_faults] == 0}] \
    "[llength $sync_faults] faults[expr {[llength $sync_faults] ? ", first: [lindex $sync_faults 0]" : ""}]"
check scan/count [expr {$complete == $spec_chains}] "$complete chains from scan_in to scan_out"
check scan/coverage [expr {$off_chain == 0}] "$off_chain scan flops on no chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check scan/balance [expr {$spread <= 1}] "lengths $lengths"
}

puts "check_floorplan: [expr {$failures ? "FAIL, $failures checks" : "PASS"}]"
if {$failures} {
    exit 1
}
