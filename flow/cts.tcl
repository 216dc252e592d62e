# ============================================================================
# cts.tcl  Clock trees, SRAM clock branch and timing repair
# ============================================================================

source flow/load.tcl
open_stage $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set master [$lib findMaster $name]] ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# get_pins matches none of a list of names that hold escaped brackets, so
# every name is looked up on its own.
proc pins_of {names} {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# ----------------------------------------------------------------------------
# Test enables
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode constant, so
# placement left their nets unbuffered; they switch in shift mode and get
# their buffer trees here, ahead of the clock trees.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $func_sdc

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A unit gate drives up to 1,500 registers spread over a band, and the
# subtree that the builder hangs below a drive-1 gate was the deepest and
# widest of the block. Each gate with more than gate_cluster_size loads is
# cloned, one clone for each cluster of nearby loads, placed at the
# cluster's centre, so that every clone drives a short local subtree.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc location_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

# Loads on either side of the middle macro row never share a cluster.
proc middle_row {} {
    set bottom ""
    set top ""
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || [wrapper_of [$inst getName]] ni $::middle_row_macros} continue
        set box [$inst getBBox]
        set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
        set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
    if {$bottom eq ""} {
        error "no middle macro row"
    }
    return [list $bottom $top]
}
lassign [middle_row] row_bottom row_top
set row_centre [expr {($row_bottom + $row_top) / 2}]

proc band_of {iterm} {
    lassign [location_of $iterm] x y
    return [expr {$y < $::row_centre ? "B1" : "B2"}]
}

proc split_by_band {loads size} {
    set bands {}
    foreach iterm $loads {
        dict lappend bands [band_of $iterm] $iterm
    }
    set wide [expr {[llength $loads] > $size}]
    set clusters {}
    dict for {band members} $bands {
        lappend clusters {*}[split_loads $members $size $wide]
    }
    return $clusters
}

# Longer side of the loads' bounding box, in microns
proc diameter_of {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Halves a list of loads across its longer side until each part is small
# enough. A part of a cloned gate that is wider than gate_cluster_diameter
# is halved as well, since its leaves then need wire repair buffers inside
# the leaf: in R20 the one such clone (21 loads, 646 um) held the ten
# latest registers, up to 0.42 ns after the mean. Gates small enough to stay
# whole are not cut by width: in R22 the two receive-buffer read gates, cut
# so, held the 147 latest registers, 0.15 ns after the rest. Cuts at wide gaps, or by a
# diameter of a few hundred microns, made 155 or 92 clones, many with one
# to four loads, and cost 0.9 to 1.8 ns of setup before repair (design
# review DR-20).
proc split_loads {loads size {wide 0}} {
    if {[llength $loads] <= $size && (!$wide || [llength $loads] < 2 * $::cts_cluster_size
        || [diameter_of $loads] <= $::gate_cluster_diameter)} {
        return [list $loads]
    }
    set points {}
    foreach iterm $loads {
        lappend points [list {*}[location_of $iterm] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $wide] \
                   [split_loads [lrange $sorted $half end] $size $wide]]
}

proc centre_of {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [location_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set gate_master [master_of sg13g2_lgcp_1]
set clone_count 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || [$gate getName] eq $root_gate} continue
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    set clusters [split_by_band $loads $gate_cluster_size]
    $gate setLocation {*}[centre_of [lindex $clusters 0]]
    puts [format "clock gate %s: %d loads, %.0f um across" [$gate getName] \
        [llength [lindex $clusters 0]] [diameter_of [lindex $clusters 0]]]
    if {[llength $clusters] == 1} continue
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
        set net [odb::dbNet_create $block "[$gate getName]_clone_${index}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$clone findITerm GCLK] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre_of $cluster]
        $clone setPlacementStatus PLACED
        puts [format "clock gate %s: %d loads, %.0f um across" [$clone getName] \
            [llength $cluster] [diameter_of $cluster]]
        incr index
        incr clone_count
    }
    puts [format "clock gate %s: %d loads in %d clusters" [$gate getName] [llength $loads] [llength $clusters]]
}
puts "clock gate clones: $clone_count"

detailed_placement

# After the trees are built the root gate hangs on the port's net
# directly, beside the ungated registers' tree rather than at its leaf.
set clock_port [$block findBTerm clk]
set root_inst [$block findInst $root_gate]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set inset [expr {round(10 * $dbu)}]
set port_x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$port_box xMin]))}]
set port_y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$port_box yMin]))}]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the register tree, so that the builder does
# not balance them against the flops; they get their own branch below.
set gate [$block findInst $root_gate]
if {$gate eq "NULL"} {
    error "no root clock gate $root_gate"
}
set gated_net [[$gate findITerm GCLK] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] ne $gated_net} {
            error "[iterm_name $iterm] is not on the root gate's net [$gated_net getName]"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
if {[llength $sram_pins] != $sram_clock_count} {
    error "found [llength $sram_pins] SRAM clock pins, expected $sram_clock_count"
}

# ----------------------------------------------------------------------------
# Band roots
# ----------------------------------------------------------------------------

# The builder clusters sinks by distance alone and joined gates on both
# sides of the middle macro row under one leaf, whose wire then crossed a
# bank. Each band's gates and registers get a root buffer of their own, at
# their centre, below which the builder builds a tree for that band alone.
set band_loads {}
foreach iterm [input_loads $gated_net] {
    dict lappend band_loads [band_of $iterm] $iterm
}
dict for {band members} $band_loads {
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$gated_net getName]] \
        -load_pins [pins_of [lmap iterm $members {iterm_name $iterm}]] \
        -location [lmap value [centre_of $members] {expr {double($value) / $dbu}}] -buffer_name clock_band_$band
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

lassign [$gate getLocation] gate_x gate_y

# In functional mode the test inputs of the clock multiplexers carry no
# clock, and the latency balancer, finding no path through them, delays
# the wrong branch. They leave the tree while it is built.
set test_inputs {}
foreach name $test_clock_muxes {
    set iterm [[$block findInst $name] findITerm A1]
    lappend test_inputs [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# The builder characterizes once a session, so the SRAM branch is built in
# the same run from a clock of its own on its root buffer. That buffer is
# joined behind the root gate only afterwards, so that the branch is
# neither part of the register tree nor balanced against it.
set sram_root [odb::dbInst_create $block [master_of $cts_root_buffer] sram_clock_root]
$sram_root setLocation $gate_x $gate_y
$sram_root setPlacementStatus PLACED
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
    $iterm connect $sram_net
}
create_clock -name sram_branch -period [expr {$core_period_ps / 1000.0}] [get_pins sram_clock_root/X]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load \
    -no_insertion_delay

delete_clock [get_clocks sram_branch]

# The root gate moves from its leaf of the ungated tree to the port's net.
set port_net [$clock_port getNet]
set root_clock [$root_inst findITerm CLK]
set leaf_net [$root_clock getNet]
if {$leaf_net ne $port_net} {
    $root_clock disconnect
    $root_clock connect $port_net
    # A tree buffer left without loads goes, and so on up its branch.
    while {$leaf_net ne $port_net && ![llength [input_loads $leaf_net]]} {
        set driver [[$leaf_net getFirstOutput] getInst]
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
        set leaf_net $upper
    }
}

# The ungated registers' tree gets a root buffer of its own by the port,
# so that their shared delay chain sits ahead of them alone.
set ungated_loads [lsearch -all -inline -not -exact [input_loads $port_net] $root_clock]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$port_net getName]] \
    -load_pins [pins_of [lmap iterm $ungated_loads {iterm_name $iterm}]] \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] -buffer_name ungated_clock_root
set ungated_root [driver_of [lindex $ungated_loads 0]]

# The builder moved the root gate to the middle of its tree, which may lie
# over the middle macro row, where only TopMetal1 runs north to south. The
# gate goes to the north end of the channel between the row's macros that
# lies nearest, so that the feed to band B1 runs down the channel. The core
# tree's root, the register tree's root and the SRAM branch's root sit
# beside it.
proc middle_channel {near_x} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || [wrapper_of [$inst getName]] ni $::middle_row_macros} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    set best ""
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
        set y [expr {max([lindex $left 2], [lindex $right 2]) + round(($::macro_halo + 2.0) * $::dbu)}]
        if {$best eq "" || abs($x - $near_x) < abs([lindex $best 0] - $near_x)} {
            set best [list $x $y]
        }
    }
    if {$best eq ""} {
        error "no channel in the middle macro row"
    }
    return $best
}
lassign [$root_inst getLocation] gate_x gate_y
lassign [middle_channel $gate_x] gate_x gate_y
$root_inst setLocation $gate_x $gate_y
puts [format "root gate at the channel's north end: (%.1f, %.1f) um" \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
$sram_root setLocation $gate_x $gate_y

# The weak root gate drives only the register tree's root buffer, which
# the builder places beside it; the SRAM branch leaves from that buffer.
set root_loads [input_loads $gated_net]
puts "root gate loads: [lmap iterm $root_loads {iterm_name $iterm}]"
if {[llength $root_loads] > 1} {
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$gated_net getName]] \
        -load_pins [pins_of [lmap iterm $root_loads {iterm_name $iterm}]] \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] -buffer_name clock_core_root
}
set tree_roots [lmap iterm [input_loads $gated_net] {$iterm getInst}]
if {[llength $tree_roots] != 1} {
    error "the root gate drives [llength $tree_roots] tree roots, expected 1"
}
set core_net [[[lindex $tree_roots 0] findITerm X] getNet]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$core_net getName]] \
    -load_pins [pins_of [lmap iterm [input_loads $core_net] {iterm_name $iterm}]] \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] -buffer_name register_clock_root
[$sram_root findITerm A] connect $core_net

# The branch ends in long wires, too slow for the SRAM clock pins'
# transition limit, so each pin gets a buffer of its own beside it.
# It sits just outside the macro's halo on the pin's edge, so that
# legalization does not carry it away.
set index 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $margin - round(4.0 * $dbu)}]
    } else {
        set y [expr {[$box yMax] + $margin}]
    }
    insert_buffer -buffer_cell $split_buffer -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins [iterm_name $iterm]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock_pin_$index
    incr index
}
# The test inputs hang behind the ungated root, so that its chain serves
# them as well.
foreach test_input $test_inputs {
    lassign $test_input iterm net
    if {$net eq $port_net} {
        set net [[$ungated_root findITerm X] getNet]
    }
    $iterm connect $net
}

# Port budgets and the register mean follow the tree from here on.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffer drive
# ----------------------------------------------------------------------------

# The builder gives its buffers the root's drive of 16, the leaves too,
# which drive three to eight registers each, and their own power was half
# of the clock tree's (measure P-1 of the plan). Every builder buffer
# starts at the weakest tree drive and is raised a step while the slew at
# any of its loads exceeds cts_slew_target, so that each parent is judged
# on the input load of its resized children. A long wire that stays over
# the target at drive 16 is left to wire repair below.
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [input_loads [[$inst findITerm X] getNet]] {
        set slew [get_property [sta::find_pin [iterm_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [is_buffer $inst]} {
        lappend tree_buffers $inst
        replace_cell [get_cells [$inst getName]] [lindex $cts_drive_steps 0]
    }
}
estimate_parasitics -placement
for {set round 0} {$round < [llength $cts_drive_steps]} {incr round} {
    set raised 0
    foreach inst $tree_buffers {
        if {[load_slew $inst] <= $cts_slew_target} continue
        set step [lsearch $cts_drive_steps [[$inst getMaster] getName]]
        if {$step + 1 < [llength $cts_drive_steps]} {
            replace_cell [get_cells [$inst getName]] [lindex $cts_drive_steps [expr {$step + 1}]]
            incr raised
        }
    }
    estimate_parasitics -placement
    if {!$raised} break
}
set drives [dict create]
set worst 0.0
foreach inst $tree_buffers {
    dict incr drives [[$inst getMaster] getName]
    set worst [expr {max($worst, [load_slew $inst])}]
}
puts [format "tree buffer drive: %s, worst load slew %.3f ns on placement estimates" $drives $worst]

# Nets of the three clock trees, down to the registers and macros
proc clock_nets {} {
    set queue {}
    foreach name {clk hclk fe_clk} {
        lappend queue [[$::block findBTerm $name] getNet]
    }
    set found [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [input_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && [$master getName] ne "sg13g2_lgcp_1")} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# The branch's leaves span the die; routed, such wires are far slower than
# their placement estimate, so every clock wire is kept short.
# Wire repair takes strong buffers only, since each one it inserts drives
# a long wire.
set weak_buffers [get_lib_cells $clock_weak_buffers]
set_dont_use $weak_buffers
repair_clock_nets -max_wire_length $clock_wire_limit
unset_dont_use $weak_buffers
restrict_cells

# Balancing reads the clock wires as global route lays them: the branch's
# long wires detour round the macros and are far slower than their
# placement estimate. Every insertion below is routed incrementally.
# The tree's non-default rules upset incremental global route (GRT-0228).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
detailed_placement

# Legalization carries a repair buffer that landed over a macro to the
# macro's far side, so a clock net can again run past the limit. Such a
# net gets a buffer partway to its far loads, or, where that point lies in
# a halo, at the nearest point just outside the halo that lies in no other
# halo. (Until R25 the buffer went beside the macro on the far loads' side:
# for u_rx_port's unit gate, whose feed runs west along u_rx_buffer1, that
# was the macro's west end, 870 um from the driver, and the feed stayed at
# 887 um.)
proc halo_box {x y} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo
            && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
            return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return ""
}

set long_count 0
proc split_long_clock_nets {} {
    set limit [expr {round($::clock_wire_limit * $::dbu)}]
    set step [expr {round(1.0 * $::dbu)}]
    set count 0
    foreach net [dict keys [clock_nets]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [input_loads $net] {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far $iterm
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $far]} continue
        set x [expr {round($driver_x + 0.4 * ($sum_x / [llength $far] - $driver_x))}]
        set y [expr {round($driver_y + 0.4 * ($sum_y / [llength $far] - $driver_y))}]
        set box [halo_box $x $y]
        if {$box ne ""} {
            lassign $box x_min y_min x_max y_max
            set core [$::block getCoreArea]
            set best ""
            foreach point [list [list $x [expr {$y_min - $step}]] [list $x [expr {$y_max + $step}]] \
                               [list [expr {$x_min - $step}] $y] [list [expr {$x_max + $step}] $y]] {
                lassign $point px py
                if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} continue
                if {[halo_box $px $py] ne ""} continue
                set move [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $move < [lindex $best 0]} {
                    set best [list $move $px $py]
                }
            }
            if {$best eq ""} {
                error [format "clock net %s: no point outside the halos near (%.1f, %.1f) um" [$net getName] \
                    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
            }
            lassign $best move x y
        }
        insert_buffer -buffer_cell $::split_buffer -net [get_nets [$net getName]] \
            -load_pins [pins_of [lmap iterm $far {iterm_name $iterm}]] \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name clock_long_$::long_count
        puts [format "clock net %s: %d loads beyond %.0f um, buffer at (%.1f, %.1f) um, %.0f um from the driver" \
            [$net getName] [llength $far] $::clock_wire_limit [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
            [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}]]
        incr ::long_count
        incr count
    }
    if {$count} {
        detailed_placement
    }
    puts "clock nets split after legalization: $count"
}
split_long_clock_nets

global_route -congestion_iterations 50
estimate_parasitics -global_routing
global_route -start_incremental

proc update_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

set latency_count 0
proc sram_arrivals {corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $::sram_pins {
        set pin [get_pins [iterm_name $iterm]]
        set vertex [lindex [$pin vertices] 0]
        lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    }
    return $times
}

# Advance of the latest and the earliest SRAM clock pin
proc sram_advance {corner} {
    set times [sram_arrivals $corner]
    set mean [mean_clock_arrival clk $corner]
    return [list [expr {$mean - [tcl::mathfunc::max {*}$times]}] [expr {$mean - [tcl::mathfunc::min {*}$times]}]]
}

# The pins are first brought to the latest one's arrival by buffers in
# front of each, since the window is barely wider than the branch's own
# spread.
for {set pass 0} {$pass < 3} {incr pass} {
    set times [sram_arrivals slow]
    set latest [tcl::mathfunc::max {*}$times]
    set inserted 0
    foreach iterm $sram_pins time $times {
        set count [expr {($latest - $time) / $latency_step}]
        set count [expr {$pass ? round($count) : int($count)}]
        lassign [$iterm getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$iterm getNet] getName]] \
                -load_pins [get_pins [iterm_name $iterm]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_latency_$latency_count
            incr latency_count
            incr inserted
        }
    }
    update_parasitics
    if {!$inserted} break
}


# ----------------------------------------------------------------------------
# Tree buffer fanout
# ----------------------------------------------------------------------------

# The top of an H-tree can branch wider than the Liberty fanout limit;
# such loads are split over buffers of their own.

# Wire repair buffers count too, so every buffer on a clock net is taken.
set tree_nets [clock_nets]

foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![dict exists $tree_nets $net]} continue
    set loads [input_loads $net]
    if {[llength $loads] <= $cts_cluster_size} continue
    set ordered {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ordered [list $x $y $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set index 0
    for {set first 0} {$first < [llength $ordered]} {incr first $cts_cluster_size} {
        set chunk [lrange $ordered $first [expr {$first + $cts_cluster_size - 1}]]
        set names {}
        set sum_x 0
        set sum_y 0
        foreach entry $chunk {
            lassign $entry x y iterm
            lappend names [iterm_name $iterm]
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {double($sum_x) / [llength $chunk] / $dbu}] [expr {double($sum_y) / [llength $chunk] / $dbu}]]
        insert_buffer -buffer_cell $split_buffer -net [get_nets [$net getName]] -load_pins [pins_of $names] \
            -location $location -buffer_name [$inst getName]_split_$index
        incr index
    }
}
update_parasitics

# ----------------------------------------------------------------------------
# Register latency balance
# ----------------------------------------------------------------------------

# Every register is balanced at its nearest clock gate, or, where no gate
# lies below the root gate or the port, at the topmost tree buffer that
# feeds registers alone, or at its own clock pin. Buffer chains ahead of those points bring each
# group's mean up to the latest group's; no delay cell is approved.


proc is_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_lgcp_1" && [$inst getName] ne $::root_gate}]
}

proc feeds_registers_only {inst} {
    if {[info exists ::register_only([$inst getName])]} {
        return $::register_only([$inst getName])
    }
    set result 1
    foreach iterm [input_loads [[$inst findITerm X] getNet]] {
        set load [$iterm getInst]
        if {[is_buffer $load]} {
            set result [feeds_registers_only $load]
        } elseif {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"
                  || [[$load getMaster] getName] eq "sg13g2_lgcp_1"} {
            set result 0
        }
        if {!$result} break
    }
    set ::register_only([$inst getName]) $result
    return $result
}

proc balance_point {pin} {
    set inst [driver_of [sta::sta_to_db_pin $pin]]
    set top NULL
    while {$inst ne "NULL"} {
        if {[is_gate $inst]} {
            return [$inst findITerm CLK]
        }
        if {![is_buffer $inst]} break
        if {[feeds_registers_only $inst]} {
            set top $inst
        }
        set inst [driver_of [$inst findITerm A]]
    }
    if {$top eq "NULL"} {
        return [sta::sta_to_db_pin $pin]
    }
    return [$top findITerm A]
}

# Registers that hang straight on a port or a multiplexer get one buffer,
# which then serves as their balance point.
set direct {}
foreach clock {clk hclk fe_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin arrivals} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [driver_of $iterm]
        if {$driver ne "NULL" && ([is_buffer $driver] || [is_gate $driver])} continue
        dict lappend direct [[$iterm getNet] getName] [iterm_name $iterm]
    }
}
set index 0
dict for {net names} $direct {
    insert_buffer -buffer_cell $balance_buffer -net [get_nets $net] -load_pins [pins_of $names] \
        -buffer_name clock_direct_$index
    incr index
}
update_parasitics

# Registers of a clock by balance point, with their slow-corner arrivals
proc register_groups {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    array unset ::register_only
    set groups {}
    dict for {pin arrivals} $pins {
        dict lappend groups [balance_point $pin] [sta::time_sta_ui [dict get $arrivals slow]]
    }
    return $groups
}

proc latest_group {groups} {
    set latest 0.0
    dict for {point times} $groups {
        set latest [expr {max($latest, [tcl::mathop::+ {*}$times] / [llength $times])}]
    }
    return $latest
}

set ungated_delay 0

# Whether a balance point lies behind the root gate
proc behind_root_gate {point} {
    set inst [driver_of $point]
    while {$inst ne "NULL"} {
        if {[$inst getName] eq $::root_gate} {
            return 1
        }
        if {[is_buffer $inst]} {
            set inst [driver_of [$inst findITerm A]]
        } elseif {[[$inst getMaster] getName] eq "sg13g2_lgcp_1"} {
            set inst [driver_of [$inst findITerm CLK]]
        } else {
            return 0
        }
    }
    return 0
}

# The ungated registers of clk share one chain at the root of their tree,
# as long as the earliest of them needs; each group then gets the rest.
proc delay_ungated_tree {groups latest} {
    set ungated_latest ""
    dict for {point times} $groups {
        if {[behind_root_gate $point]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$ungated_latest eq "" || $mean > $ungated_latest} {
            set ungated_latest $mean
        }
    }
    if {$ungated_latest eq ""} {
        return 0
    }
    # One step short, since a buffer here is slower than the step
    set count [expr {max(0, int(($latest - $ungated_latest) / $::latency_step) - 1)}]
    # The chain sits by the ungated root at the port, so that neither the
    # port's net nor the chain runs to the middle of the die.
    set loads [list [$::ungated_root findITerm A]]
    lassign [$::ungated_root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::balance_buffer -net [get_nets [[[lindex $loads 0] getNet] getName]] \
            -load_pins [pins_of [lmap iterm $loads {iterm_name $iterm}]] \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name ungated_clock_delay_$::ungated_delay
        set loads [list [[driver_of [lindex $loads 0]] findITerm A]]
        incr ::ungated_delay
    }
    puts [format "clk ungated tree: %d buffers for %.3f ns" $count [expr {$latest - $ungated_latest}]]
    update_parasitics
    return $count
}

proc balance_clock {clock handle} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set groups [register_groups $clock]
        set latest [latest_group $groups]
        if {$clock eq "clk" && $pass == 0 && [delay_ungated_tree $groups $latest]} {
            set groups [register_groups $clock]
            set latest [latest_group $groups]
        }
        set inserted 0
        dict for {point times} $groups {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            # The first pass stays short of the target, so that no group
            # overshoots the latest.
            set count [expr {($latest - $mean) / $::latency_step}]
            set count [expr {$pass ? round($count) : int($count)}]
            puts $handle [format "%-8s %d %-70s %5d %8.3f %4d" $clock $pass [iterm_name $point] \
                [llength $times] $mean $count]
            lassign [[$point getInst] getLocation] x y
            set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
            for {set index 0} {$index < $count} {incr index} {
                # A gated group's chain goes behind its gate, where it stops
                # with the gate.
                if {[is_gate [$point getInst]]} {
                    set net [[[$point getInst] findITerm GCLK] getNet]
                    set loads [input_loads $net]
                } else {
                    set net [$point getNet]
                    set loads [list $point]
                }
                insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$net getName]] \
                    -load_pins [pins_of [lmap iterm $loads {iterm_name $iterm}]] -location $location \
                    -buffer_name clock_latency_$::latency_count
                incr ::latency_count
                incr inserted
            }
        }
        puts [format "%s balance pass %d: %d groups, latest mean %.3f ns, %d buffers" \
            $clock $pass [dict size $groups] $latest $inserted]
        update_parasitics
        if {!$inserted} break
    }
}

# Buffers in front of the register tree, below the SRAM branch's tap,
# delay the gated registers; balancing then brings the ungated ones along.
# The tap is wherever the branch now hangs, since wire repair may have
# put buffers between it and the tree root.
set tap [[$sram_root findITerm A] getNet]
while {[llength [input_loads $tap]] == 1} {
    set driver [[$tap getFirstOutput] getInst]
    if {![is_buffer $driver]} break
    set tap [[$driver findITerm A] getNet]
}
lassign [[[$tap getFirstOutput] getInst] getLocation] x y
set tree_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
# Every load of the tap but the one towards the branch
set branch $sram_root
while {[[$branch findITerm A] getNet] ne $tap} {
    set branch [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
}
set heads {}
foreach iterm [input_loads $tap] {
    if {[$iterm getInst] ne $branch} {
        lappend heads $iterm
    }
}
if {![llength $heads]} {
    error "no register tree below the SRAM branch's tap [$tap getName]"
}
set register_delay 0
proc delay_register_tree {count} {
    for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm $::heads {
            lappend loads [iterm_name $iterm]
        }
        insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$::tap getName]] -load_pins [pins_of $loads] \
            -location $::tree_location -buffer_name register_clock_delay_$::register_delay
        incr ::register_delay
        set ::heads [list [[driver_of [lindex $::heads 0]] findITerm A]]
    }
    update_parasitics
}

proc sram_centre {} {
    set times [sram_arrivals slow]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Balancing brings every group to the latest one, so the register mean
# lies near it; the first estimate of the shortfall in advance uses that,
# later rounds the mean itself.
set balance_handle [open $report_dir/clock_balance.rpt w]
set shortfall [expr {$sram_advance_target - ([latest_group [register_groups clk]] - [sram_centre])}]
for {set round 0} {$round < 3} {incr round} {
    set count [expr {round($shortfall / $latency_step)}]
    puts [format "register tree delay round %d: %.3f ns short, %d buffers on %s" $round $shortfall \
        [expr {max(0, $count)}] [$tap getName]]
    if {$round && $count <= 0} break
    delay_register_tree [expr {max(0, $count)}]
    balance_clock clk $balance_handle
    set shortfall [expr {$sram_advance_target - ([mean_clock_arrival clk slow] - [sram_centre])}]
}
balance_clock hclk $balance_handle
balance_clock fe_clk $balance_handle
close $balance_handle

# In shift mode clk reaches the hclk and fe_clk trees through the test
# inputs of their multiplexers. A buffer chain on each test input brings
# those registers to the clk registers' mean, since scan chains cross
# between the trees.
set clk_mean [mean_clock_arrival clk slow]
foreach name $test_clock_muxes clock {hclk fe_clk} {
    set mux [$block findInst $name]
    # Midway arrivals at slow, as the register means are taken
    set functional [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
        [lindex [[get_pins $name/A0] vertices] 0] rise] $clock slow]]
    set test [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
        [lindex [[get_pins $name/A1] vertices] 0] rise] clk slow]]
    set shift_mean [expr {[mean_clock_arrival $clock slow] - $functional + $test}]
    set count [expr {round(($clk_mean - $shift_mean) / $latency_step)}]
    # A chain can only add delay, so registers that arrive late in shift
    # and capture with no buffer point at a tree that needs rework.
    if {$shift_mean - $clk_mean > $test_input_tolerance} {
        error [format "%s registers arrive %.3f ns after the clk mean in test mode with no buffer on %s" \
            $clock [expr {$shift_mean - $clk_mean}] $name]
    }
    lassign [$mux getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $balance_buffer -net [get_nets [[[$mux findITerm A1] getNet] getName]] \
            -load_pins [get_pins $name/A1] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_latency_$latency_count
        incr latency_count
    }
    puts [format "%s test input: %d buffers for %.3f ns" $name $count [expr {$clk_mean - $shift_mean}]]
}
update_parasitics

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------

# The branch is then delayed by buffers after its root until its pins are
# centred on the target advance; no delay cell is approved.
set balance_count 0
while 1 {
    lassign [sram_advance slow] least most
    set centre [expr {($least + $most) / 2}]
    puts [format "SRAM clock advance at slow: %.3f to %.3f ns" $least $most]
    if {$centre < $sram_advance_target + $balance_step / 2 || $balance_count >= 40} break
    # Each buffer sits at the branch's tree root, so that it drives no
    # long wire.
    set loads {}
    foreach iterm [$sram_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [iterm_name $iterm]
            lassign [[$iterm getInst] getLocation] load_x load_y
        }
    }
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [$sram_net getName]] -load_pins [pins_of $loads] \
        -location [list [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]] \
        -buffer_name sram_clock_delay_$balance_count
    incr balance_count
    update_parasitics
}
set routed_advance {}
foreach corner $corners {
    dict set routed_advance $corner [sram_advance $corner]
}
global_route -end_incremental
if {$least < $sram_advance_min || $most > $sram_advance_max} {
    error [format "SRAM clock advance %.3f to %.3f ns at slow is outside %.2f to %.2f ns" \
        $least $most $sram_advance_min $sram_advance_max]
}
detailed_placement
split_long_clock_nets
estimate_parasitics -placement
report_stage cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_last_gasp
repair_hold cts -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------

set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

# Latency spread over each clock's registers, the SRAMs left out, on
# placement estimates
set handle [open $report_dir/clock_tree.rpt w]
puts $handle "Register clock arrival after timing repair, placement estimates:"
puts $handle [format "%-8s %-8s %10s %10s %10s %10s" clock corner "mean ns" "min ns" "max ns" "skew ns"]
foreach clock {clk hclk fe_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
        set times {}
        dict for {pin arrivals} $pins {
            lappend times [sta::time_sta_ui [dict get $arrivals $corner]]
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        puts $handle [format "%-8s %-8s %10.3f %10.3f %10.3f %10.3f" $clock $corner \
            [sta::time_sta_ui [dict get $means $corner]] $least $most [expr {$most - $least}]]
    }
}
puts $handle ""
puts $handle "SRAM clock advance, global-route parasitics (the stage's window check):"
foreach corner $corners {
    lassign [dict get $routed_advance $corner] least most
    puts $handle [format "  %-6s %.3f to %.3f ns" $corner $least $most]
}
puts $handle ""
puts $handle "SRAM clock pins after timing repair, placement estimates:"
puts $handle [format "%-44s %10s %10s %10s %10s" "SRAM clock pin" "slow ns" "advance" "fast ns" "advance"]
set slow_mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
foreach iterm $sram_pins slow_time [sram_arrivals slow] fast_time [sram_arrivals fast] {
    puts $handle [format "%-44s %10.3f %10.3f %10.3f %10.3f" [iterm_name $iterm] \
        $slow_time [expr {$slow_mean - $slow_time}] $fast_time [expr {$fast_mean - $fast_time}]]
}
puts $handle [format "%-44s %10.3f %10s %10.3f" "register mean" $slow_mean "" $fast_mean]
puts $handle ""
puts $handle [format "%-26s %d" "branch delay buffers" $balance_count]
puts $handle [format "%-26s %d" "latency buffers" $latency_count]
puts $handle [format "%-26s %d" "hold buffers" $hold_count]
puts $handle [format "%-26s %.1f um2 (%.2f %% of %.0f um2)" "hold buffer area" $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area]
close $handle
report_cts -out_file $report_dir/cts_buffers.rpt
puts [exec cat $report_dir/clock_tree.rpt]

if {$hold_area > $hold_area_limit * $cell_area} {
    error [format "hold buffers take %.2f %% of the cell area" [expr {100 * $hold_area / $cell_area}]]
}

save_stage 5_1_cts
