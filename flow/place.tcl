# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/load.tcl
open_stage $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Transform engine fence
# ----------------------------------------------------------------------------

# Left free, global placement split the engine's datapath across the middle
# macro row. Its registers, and the logic whose outputs reach only them and
# the banks, are fenced into band B1 between the four banks. The fence holds
# for global placement alone and is removed before repair, so that new
# buffers legalize where they are inserted.
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc matches_any {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Marks every combinational cell in the fan-in of the given sinks' inputs
proc mark_fanin {sinks mark} {
    upvar #0 $mark cone
    set queue {}
    foreach inst $sinks {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_sequential $inst] || [info exists cone([$inst getName])]} continue
        set cone([$inst getName]) 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}

set engine_sinks {}
set other_sinks {}
foreach inst [$block getInsts] {
    if {![is_sequential $inst]} continue
    if {[matches_any [$inst getName] $engine_fence_cells]} {
        lappend engine_sinks $inst
    } else {
        lappend other_sinks $inst
    }
}
array unset engine_cone
array unset other_cone
mark_fanin $engine_sinks engine_cone
mark_fanin $other_sinks other_cone
# Output ports count as other sinks.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_sequential [$driver getInst]]} {
        mark_fanin [list [$driver getInst]] other_cone
        set other_cone([[$driver getInst] getName]) 1
    }
}

proc bank_box {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [wrapper_of [$inst getName]] eq $name} {
            return [$inst getBBox]
        }
    }
    error "no bank $name"
}
set halo [expr {round($macro_halo * $dbu)}]
set fence_x0 [[bank_box [lindex $engine_fence_banks 0]] xMin]
set fence_x1 [[bank_box [lindex $engine_fence_banks 1]] xMax]
set fence_y0 [expr {[[bank_box [lindex $engine_fence_banks 0]] yMax] + $halo}]
set fence_y1 [expr {[[bank_box [lindex $engine_fence_banks 2]] yMin] - $halo}]

set region [odb::dbRegion_create $block engine_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region engine_fence]
set fenced 0
set fenced_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[matches_any $name $engine_fence_cells] && [is_sequential $inst]
        || [info exists engine_cone($name)] && ![info exists other_cone($name)]} {
        $group addInst $inst
        incr fenced
        set master [$inst getMaster]
        set fenced_area [expr {$fenced_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "engine fence: %d cells, %.0f um2 in %.1f x %.1f um (%.1f %%)" $fenced $fenced_area \
    [expr {($fence_x1 - $fence_x0) / double($dbu)}] [expr {($fence_y1 - $fence_y0) / double($dbu)}] \
    [expr {100 * $fenced_area * $dbu * $dbu / double($fence_x1 - $fence_x0) / ($fence_y1 - $fence_y0)}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement only weights nets; its trial buffering is
# dropped, since repair follows once the scan chains are in.
set placement_args [list -density $place_density]
if {$timing_driven} {
    lappend placement_args -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_args

foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# The reset pin of every flop without a reset comes with a tie cell of its
# own. Once placed, neighbours in one bin share a tie cell up to the
# fanout limit, which saves about 3,000 cells.
proc share_tie_cells {master pin bin_um limit} {
    set block [ord::get_db_block]
    set bin [expr {round($bin_um * [$block getDbUnitsPerMicron])}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
    }

    set removed 0
    dict for {key insts} $bins {
        set keeper_net ""
        set loads 0
        foreach inst $insts {
            set net [[$inst findITerm $pin] getNet]
            set count [expr {[llength [$net getITerms]] - 1}]
            if {$keeper_net eq "" || $loads + $count > $limit} {
                set keeper_net $net
                set loads $count
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $keeper_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr loads $count
            incr removed
        }
    }
    return $removed
}

foreach tie [list $tie_high $tie_low] {
    set removed [share_tie_cells {*}$tie $tie_share_bin $max_fanout]
    puts "tie cells [lindex $tie 0]: $removed removed by sharing"
}
save_stage 4_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output reaches no other flop and no scan output. The
# pair is known by its names and by the first stage driving the second.
# The database may escape the brackets of a bit index.
set first_stage {\.stage1((\\?\[\d+\\?\])?\$)}
set flops {}
set partner {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    lappend flops $inst
}
foreach inst $flops {
    set name [$inst getName]
    if {![regexp $first_stage $name]} continue
    regsub $first_stage $name {.stage2\1} second_name
    set second [$block findInst $second_name]
    if {$second eq "NULL" || [[$inst findITerm Q] getNet] ne [[$second findITerm D] getNet]} continue
    dict set partner $second_name $inst
    dict set partner $name $second
}

# Units in serpentine order over horizontal stripes
set stripe [expr {round($scan_stripe * $dbu)}]
set units {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $partner $name] && ![regexp $first_stage $name]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $partner $name]} {
        lappend members [dict get $partner $name]
    }
    lappend units [list $band $key $members]
}
set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]

# Chains of equal length within one flop; a pair that would overrun a
# chain waits for the next single flop.
set total [llength $flops]
set chains {}
set pending {}
set chain {}
set index 0
set target [expr {$total / $scan_chains + ($index < $total % $scan_chains)}]
foreach unit $units {
    lappend pending [lindex $unit 2]
    while {[llength $pending]} {
        set placed 0
        foreach members $pending {
            if {[llength $chain] + [llength $members] <= $target} {
                lappend chain {*}$members
                set pending [lsearch -all -inline -not -exact $pending $members]
                set placed 1
                break
            }
        }
        if {[llength $chain] == $target} {
            lappend chains $chain
            set chain {}
            incr index
            set target [expr {$total / $scan_chains + ($index < $total % $scan_chains)}]
        } elseif {!$placed} {
            break
        }
    }
}
if {[llength $pending] || [llength $chain] || [llength $chains] != $scan_chains} {
    error "scan stitching left [llength $pending] units and [llength $chain] flops outside $scan_chains chains"
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

set enable [net_of [$block findBTerm scan_en] scan_en]
set index 0
foreach chain $chains {
    set previous [net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_Q"]
    }

    # The RTL ties the scan output low; its tie cell goes.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }
    incr index
}

set handle [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    puts $handle [format "chain %d  %6d flops  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
        $index [llength $chain] $index [[lindex $chain 0] getName] [[lindex $chain end] getName] $index]
    incr index
}
close $handle

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters go on a grid over the core, and a unit whose registers hold no
# grid point gets one at their centre. A point over a macro or its halo
# moves to the nearest side of it. The spares come in after the chains,
# so they join none, and before repair, so they legalize with the rest.
set core [$block getCoreArea]
set spare_keepout [expr {round(($macro_halo + 15.0) * $dbu)}]
set spare_edge [expr {round(15.0 * $dbu)}]
set core_x0 [expr {[$core xMin] + $spare_edge}]
set core_y0 [expr {[$core yMin] + $spare_edge}]
set core_x1 [expr {[$core xMax] - $spare_edge}]
set core_y1 [expr {[$core yMax] - $spare_edge}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $spare_keepout}] [expr {[$box yMin] - $spare_keepout}] \
        [expr {[$box xMax] + $spare_keepout}] [expr {[$box yMax] + $spare_keepout}]]
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

proc is_free {x y} {
    if {$x < $::core_x0 || $x > $::core_x1 || $y < $::core_y0 || $y > $::core_y1} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Nearest free point on rings of growing radius, 5 um apart
proc free_point {x y} {
    set x [clamp $x $::core_x0 $::core_x1]
    set y [clamp $y $::core_y0 $::core_y1]
    set step [expr {5.0 * $::dbu}]
    for {set ring 0} {$ring <= 100} {incr ring} {
        set radius [expr {$ring * $step}]
        set count [expr {max(1, 8 * $ring)}]
        for {set index 0} {$index < $count} {incr index} {
            set angle [expr {6.283185307 * $index / $count}]
            set px [expr {round($x + $radius * cos($angle))}]
            set py [expr {round($y + $radius * sin($angle))}]
            if {[is_free $px $py]} {
                return [list $px $py]
            }
        }
    }
    error "spare cells: no free point near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

lassign $spare_grid columns rows
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns)}]
        set y [expr {round($core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows)}]
        lappend points [free_point $x $y]
    }
}

# Units by register: the top's instances, and the register file apart
# from the rest of the AHB slave
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string match u_ahb_slave.u_register_file.* $name]} {
        return u_ahb_slave.u_register_file
    }
    return [lindex [split $name .] 0]
}
set unit_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq "sg13g2_lgcp_1"} continue
    dict lappend unit_registers [unit_of [$inst getName]] [$inst getLocation]
}
set spare_margin [expr {round(20.0 * $dbu)}]
dict for {unit locations} $unit_registers {
    if {[llength $locations] < $spare_unit_min_registers} continue
    set xs [lsort -integer [lmap location $locations {lindex $location 0}]]
    set ys [lsort -integer [lmap location $locations {lindex $location 1}]]
    set x0 [expr {[lindex $xs 0] + $spare_margin}]
    set x1 [expr {[lindex $xs end] - $spare_margin}]
    set y0 [expr {[lindex $ys 0] + $spare_margin}]
    set y1 [expr {[lindex $ys end] - $spare_margin}]
    set inside 0
    foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr inside
        }
    }
    if {!$inside} {
        set point [free_point [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
        lappend points $point
        puts [format "spare cells: cluster %d added for %s at %.1f %.1f" [llength $points] $unit \
            [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
}

# Each cluster's inputs are tied low through tie cells of its own, at most
# max_fanout inputs each; outputs stay open. The spares are then fixed in
# place and the gates made dont_touch, so that no repair, tree or ECO step
# moves, sizes or removes them. The flop is left without dont_touch, which
# stops the tree builder.
proc spare_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

set spare_tie_master [[ord::get_db] findMaster $spare_tie]
set spare_tie_pin [lindex $tie_low 1]
set spare_cells {}
set row_width [expr {round(30.0 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster 0
foreach point $points {
    lassign $point centre_x centre_y
    set tag [format "%sc%02d" $spare_prefix $cluster]
    set members {}
    foreach {kind master_name count} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
            lappend members $inst
            lappend spare_cells [list $inst $cluster $kind]
        }
    }
    set inputs {}
    foreach inst $members {
        lappend inputs {*}[spare_inputs $inst]
    }
    set tie_count [expr {([llength $inputs] + $max_fanout - 1) / $max_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [odb::dbInst_create $block $spare_tie_master ${tag}_tie_$index]
        set net [odb::dbNet_create $block ${tag}_low_$index]
        [$tie findITerm $spare_tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$index * $max_fanout}] [expr {($index + 1) * $max_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        lappend spare_cells [list $tie $cluster tie]
    }
    set x [expr {$centre_x - $row_width / 2}]
    set y [expr {$centre_y - $row_height}]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x > $centre_x + $row_width / 2} {
            set x [expr {$centre_x - $row_width / 2}]
            incr y $row_height
        }
    }
    incr cluster
}
global_connect
foreach entry $spare_cells {
    set inst [lindex $entry 0]
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
set spare_area 0.0
foreach entry $spare_cells {
    set master [[lindex $entry 0] getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare cells: %d clusters, %d cells, %.0f um2" $cluster [llength $spare_cells] $spare_area]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The test inputs are constant under the functional constraints, so
# buffer_ports leaves them; their loads get a port buffer of their own.
foreach name {test_mode scan_en} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name ${name}_port_buffer
}

# repair_design passes over nets that case analysis holds constant, so the
# test inputs are freed while it runs and their loads get buffer trees.
set test_inputs [get_ports {test_mode scan_en}]
unset_case_analysis $test_inputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 $test_inputs
detailed_placement

# The spares stay where legalization put them; their record is what the
# final check holds them to.
set handle [open $report_dir/spare_cells.tsv w]
puts $handle [join {instance master cluster kind x_um y_um orient} \t]
foreach entry $spare_cells {
    lassign $entry inst cluster kind
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $cluster $kind \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]] \t]
}
close $handle
estimate_parasitics -placement
report_stage place_repair_design

# Setup repair by sizing and buffering reads the remaining logic depth;
# hold waits for the clock tree.
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp
    detailed_placement
}
check_placement

estimate_parasitics -placement
report_stage place

# Supplies of every placed cell, and the static drop from the TopMetal1
# straps at the slow corner with the default activity
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_placed_$net.rpt
}
set_pdnsim_net_voltage -net VDD -voltage $slow_supply
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $report_dir/ir_drop_$net.csv
}

save_stage 4_place
