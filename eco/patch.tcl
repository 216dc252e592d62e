# ============================================================================
# patch.tcl  Revision-2 logic, placement and global route on release 1.2
# ============================================================================

# The base netlist is found by query from its named registers: the cells
# that each change rests on are checked against the structure below before
# anything is edited, so that a different base stops the patch.
#
#   IRQ_STATUS[2]  next = abandon | status & ~(write_status & wdata[2])
#   IRQ_ENABLE[2]  next = write_enable ? wdata[2] : enable
#   irq_level      next = old | status_next[2] & enable_next[2]
#   response[2]    register read data | read_status & status[2]
#                                     | read_enable & enable[2]
#   hrdata[8]      ID bit 8 from 1 to 0: the nand that gave ~haddr[2]
#                  becomes an inverter of the response term
#   hrdata[9]      ID bit 9 from 0 to 1: the response term takes the ID
#                  select that hrdata[8] gave up

source flow/load.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set max_fanout 8
set new_cells {}
set touched_nets {}
set rewired 0

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the base"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driving_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc driver {net} {
    set inst [driving_cell $net]
    if {$inst eq "NULL"} {
        error "net [$net getName] has no driving cell"
    }
    return $inst
}

proc expect_master {inst masters} {
    set master [[$inst getMaster] getName]
    if {$master ni $masters} {
        error "[$inst getName] is $master, expected one of $masters"
    }
}

# Input loads, antenna diodes aside
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
            incr count
        }
    }
    return $count
}

# Loads of a net on a given pin of a given cell
proc loads_on {net masters pin} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] getName] in $masters} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc only {list what} {
    if {[llength $list] != 1} {
        error "expected one $what, found [llength $list]"
    }
    return [lindex $list 0]
}

# A net of the same buffer tree with room for one more load: the net
# itself, else the one whose driver lies nearest to the new load's anchor.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend nets {*}[tree_nets [pin_net $inst X]]
        }
    }
    return $nets
}

proc net_with_room {net anchor} {
    if {[load_count $net] < $::max_fanout} {
        return $net
    }
    set root $net
    while {[driving_cell $root] ne "NULL" && [is_buffer [driving_cell $root]]} {
        set root [pin_net [driving_cell $root] A]
    }
    lassign [$anchor getLocation] x y
    set best NULL
    foreach candidate [tree_nets $root] {
        if {[load_count $candidate] >= $::max_fanout} continue
        if {[driving_cell $candidate] eq "NULL"} continue
        lassign [[driving_cell $candidate] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no net of the tree of [$net getName] has room for another load"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A new cell starts on its anchor and is legalized later.
proc add_cell {master name anchor} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [escaped $name]]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [$iterm getNet]
        $iterm disconnect
        incr ::rewired
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# A new register of the register file, beside its neighbour of bit 1:
# same leaf clock net, and reset and scan enable of the same trees.
proc add_register {name neighbour q_name} {
    set register [add_cell sg13g2_sdfrbpq_2 $name $neighbour]
    set q [add_net $q_name]
    connect $register Q $q
    connect $register CLK [pin_net $neighbour CLK]
    connect $register RESET_B [net_with_room [pin_net $neighbour RESET_B] $neighbour]
    connect $register SCE [net_with_room [pin_net $neighbour SCE] $neighbour]
    return $register
}

# ----------------------------------------------------------------------------
# Base structure
# ----------------------------------------------------------------------------

set file u_ahb_slave.u_register_file
set status1     [instance "$file.irq_status\[1\]\$_DFF_PN0_"]
set enable1     [instance "$file.irq_enable\[1\]\$_DFF_PN0_"]
set level       [instance "$file.irq_level\$_DFF_PN0_"]
set response2   [instance "$file.response_data\[2\]\$_DFF_P_"]
set wdata1      [pin_net [instance "$file.window_wdata\[1\]\$_DFF_P_"] Q]
set wdata2      [pin_net [instance "$file.window_wdata\[2\]\$_DFF_P_"] Q]
set abandon     [pin_net [instance "u_sample_input.abandon\$_DFF_PN0_"] Q]
set hrdata8     [instance "u_ahb_slave.hrdata\[8\]\$_DFFE_PN0P_"]
set hrdata9     [instance "u_ahb_slave.hrdata\[9\]\$_DFFE_PN0P_"]
set response8   [pin_net [instance "$file.response_data\[8\]\$_DFF_P_"] Q]
set response9   [pin_net [instance "$file.response_data\[9\]\$_DFF_P_"] Q]

# Write select of IRQ_STATUS: the clear term (write & wdata[1]) | ~status[1]
set status_set [driver [pin_net $status1 D]]
expect_master $status_set sg13g2_nand2_1
set status_clear NULL
foreach pin {A B} {
    set gate [driver [pin_net $status_set $pin]]
    if {[[$gate getMaster] getName] eq "sg13g2_a21o_2"} {
        set status_clear $gate
    }
}
if {$status_clear eq "NULL" || [pin_net $status_clear A2] ne $wdata1} {
    error "IRQ_STATUS bit 1 has no clear term of write select and wdata\[1\]"
}
set write_status [pin_net $status_clear A1]

# Write select of IRQ_ENABLE: the mux that loads wdata[1]
set enable_mux [driver [pin_net $enable1 D]]
expect_master $enable_mux sg13g2_mux2_2
if {[pin_net $enable_mux A0] ne [pin_net $enable1 Q] || [pin_net $enable_mux A1] ne $wdata1} {
    error "IRQ_ENABLE bit 1 is not loaded by a mux of itself and wdata\[1\]"
}
set write_enable [pin_net $enable_mux S]

# Read selects: the nand2 term of status[1] and the nor2b term of enable[1]
set read_status_term [only [loads_on [pin_net $status1 Q] sg13g2_nand2_1 B] "read term of IRQ_STATUS bit 1"]
set read_status [pin_net $read_status_term A]
set read_enable_term [only [loads_on [pin_net $enable1 Q] sg13g2_nor2b_1 B_N] "read term of IRQ_ENABLE bit 1"]
set read_enable_n [pin_net $read_enable_term A]

# Register read data of bit 2 ahead of the window mux
set response_mux [driver [pin_net $response2 D]]
expect_master $response_mux sg13g2_mux2_2
set read_data2 [pin_net $response_mux A0]

# hrdata[8]: mux A0 = nand(id_select_n, nand(pending, response[8]))
set hrdata8_mux [driver [pin_net $hrdata8 D]]
expect_master $hrdata8_mux sg13g2_mux2_2
set id_nand [driver [pin_net $hrdata8_mux A0]]
expect_master $id_nand sg13g2_nand2_1
set response8_term NULL
foreach pin {A B} other {B A} {
    set gate [driver [pin_net $id_nand $pin]]
    if {[[$gate getMaster] getName] eq "sg13g2_nand2_1"
        && $response8 in [list [pin_net $gate A] [pin_net $gate B]]} {
        set response8_term [pin_net $id_nand $pin]
        set id_pin $other
    }
}
if {$response8_term eq "NULL"} {
    error "hrdata\[8\] has no response term beside the ID select"
}
set id_select_n [pin_net $id_nand $id_pin]

# hrdata[9]: a21o B1 = nor(nand(pending, response[9]), hold)
set hrdata9_gate [driver [pin_net $hrdata9 D]]
expect_master $hrdata9_gate sg13g2_a21o_2
set hrdata9_load [driver [pin_net $hrdata9_gate B1]]
expect_master $hrdata9_load sg13g2_nor2_1
set response9_pin NULL
foreach pin {A B} {
    set gate [driver [pin_net $hrdata9_load $pin]]
    if {[[$gate getMaster] getName] eq "sg13g2_nand2_1"
        && $response9 in [list [pin_net $gate A] [pin_net $gate B]]} {
        set response9_pin $pin
    }
}
if {$response9_pin eq "NULL"} {
    error "hrdata\[9\] has no response term"
}
set response9_term [pin_net $hrdata9_load $response9_pin]

# The scan successor of irq_level on its chain
set level_next [only [loads_on [pin_net $level Q] sg13g2_sdfrbpq_2 SCD] "scan successor of irq_level"]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The global router takes the routed database as it is and routes again
# only the nets that change after -start_incremental.
remove_fillers
global_route -start_incremental

# IRQ_STATUS bit 2, on the scan chain ahead of IRQ_ENABLE bit 1
set status2 [add_register "$file.irq_status\[2\]\$_DFF_PN0_" $status1 "$file.irq_status\[2\]"]
set status2_q [pin_net $status2 Q]
connect $status2 SCD [pin_net $enable1 SCD]
connect $enable1 SCD $status2_q

set status_inverter [add_cell sg13g2_inv_1 "$file.eco_status_inverter" $status1]
set status_hold [add_net "$file.eco_status_hold"]
connect $status_inverter A $status2_q
connect $status_inverter Y [add_net "$file.eco_status_n"]
set clear2 [add_cell sg13g2_a21o_2 "$file.eco_status_clear" $status1]
connect $clear2 A1 $write_status
connect $clear2 A2 $wdata2
connect $clear2 B1 [pin_net $status_inverter Y]
connect $clear2 X $status_hold
set set2 [add_cell sg13g2_nand2b_1 "$file.eco_status_set" $status1]
set status_next2 [add_net "$file.irq_status_next\[2\]"]
connect $set2 A_N $abandon
connect $set2 B $status_hold
connect $set2 Y $status_next2
connect $status2 D $status_next2

# IRQ_ENABLE bit 2, on the scan chain after irq_level
set enable2 [add_register "$file.irq_enable\[2\]\$_DFF_PN0_" $enable1 "$file.irq_enable\[2\]"]
set enable2_q [pin_net $enable2 Q]
connect $enable2 SCD [pin_net $level Q]
connect $level_next SCD $enable2_q

set enable_load [add_cell sg13g2_mux2_2 "$file.eco_enable_load" $enable1]
set enable_next2 [add_net "$file.irq_enable_next\[2\]"]
connect $enable_load A0 $enable2_q
connect $enable_load A1 $wdata2
connect $enable_load S $write_enable
connect $enable_load X $enable_next2
connect $enable2 D $enable_next2

# irq_level takes the third status and enable pair
set level_or [add_cell sg13g2_a21o_2 "$file.eco_level_or" $level]
set level_d [add_net "$file.eco_level_next"]
connect $level_or A1 $status_next2
connect $level_or A2 $enable_next2
connect $level_or B1 [pin_net $level D]
connect $level_or X $level_d
connect $level D $level_d

# Read data bit 2 of IRQ_STATUS and IRQ_ENABLE
set read_enable_and [add_cell sg13g2_nor2b_1 "$file.eco_read_enable" $response_mux]
connect $read_enable_and A $read_enable_n
connect $read_enable_and B_N $enable2_q
connect $read_enable_and Y [add_net "$file.eco_read_enable_term"]
set read_status_or [add_cell sg13g2_a21o_2 "$file.eco_read_status" $response_mux]
connect $read_status_or A1 $read_status
connect $read_status_or A2 $status2_q
connect $read_status_or B1 [pin_net $read_enable_and Y]
connect $read_status_or X [add_net "$file.eco_read_irq"]
set read_or [add_cell sg13g2_or2_1 "$file.eco_read_data" $response_mux]
connect $read_or A $read_data2
connect $read_or B [pin_net $read_status_or X]
connect $read_or X [add_net "$file.eco_read_data\[2\]"]
connect $response_mux A0 [pin_net $read_or X]

# ID revision 2: hrdata[8] drops the ID term, hrdata[9] takes it
connect $id_nand $id_pin $response8_term
set id_and [add_cell sg13g2_and2_1 "u_ahb_slave.eco_id_revision" $hrdata9_load]
connect $id_and A $id_select_n
connect $id_and B $response9_term
connect $id_and X [add_net "u_ahb_slave.eco_id_bit9"]
connect $hrdata9_load $response9_pin [pin_net $id_and X]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every start cell is locked, so that legalization moves only the new ones
# into free sites beside their anchors.
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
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
global_connect

# Nets whose pins changed lose their wires and are routed anew.
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Fan-out of every touched net
set names {}
foreach net [lsort -unique $touched_nets] {
    if {[load_count $net] > $max_fanout} {
        error "[$net getName] has [load_count $net] loads"
    }
    lappend names [$net getName]
}
set handle [open $build_dir/eco_patch_nets.txt w]
puts $handle [join $names \n]
close $handle

# Scan chains as they now run, for the shift simulation
proc scan_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_successors [pin_net $inst X]]
        }
    }
    return $found
}
set handle [open $report_dir/scan_chains.rpt w]
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[llength [set next [scan_successors $net]]] == 1} {
        lappend chain [lindex $next 0]
        set net [pin_net [lindex $next 0] Q]
    }
    puts $handle [format "chain %d  %6d flops  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
        $index [llength $chain] $index [[lindex $chain 0] getName] [[lindex $chain end] getName] $index]
}
close $handle

set handle [open $build_dir/eco_patch_cells.txt w]
foreach inst $new_cells {
    puts $handle [$inst getName]
}
close $handle

set handle [open $report_dir/eco_patch.rpt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "%-20s %-60s %9.2f %9.2f" [[$inst getMaster] getName] [$inst getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $handle
puts "eco_patch: [llength $new_cells] cells added, $rewired pins moved to other nets, [llength $names] nets to route"
save_stage eco_1_patch
