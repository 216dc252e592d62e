# ============================================================================
# check_spares.tcl  Spare clusters, feeders, record and reach
# ============================================================================

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set record_path [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$report_dir/spare_cells.tsv"}]
set failures {}
set gate_cell sg13g2_lgcp_1
set clock_ports {clk hclk fe_clk}

# Recorded origins are written to 1 nm; a moved cell is off by a site.
set location_tolerance 0.005

proc fail {item message} {
    lappend ::failures $item
    puts "FAIL  $item $message"
}

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
    puts "check_spares: FAIL, no database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : {in CHECK_DATABASE}}]"
    exit 1
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set expected {}
foreach {kind master count} $spare_kinds {
    dict set expected $kind [list $master $count]
}

# Spares by cluster and kind, each an index and its instance. Feeder tie
# cells are the kind tie.
set info {}
set clusters {}
set spares {}
set feeders {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    set rest [string range $name [string length $spare_prefix] end]
    if {![regexp {^c(\d\d)_([A-Za-z0-9]+)_(\d+)$} $rest -> cluster kind index]} {
        fail name/$name "does not read c<NN>_<kind>_<index>"
        continue
    }
    if {$kind ne "tie" && ![dict exists $expected $kind]} {
        fail name/$name "is of no kind in spare_kinds"
        continue
    }
    dict set info $inst [list $cluster $kind $index]
    dict lappend clusters $cluster [list $kind $index $inst]
    if {$kind eq "tie"} {
        lappend feeders $inst
    } else {
        lappend spares $inst
    }
}

foreach cluster [lsort [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    dict for {kind entry} $expected {
        lassign $entry master count
        set found [lsort -integer [lmap member [lsearch -all -inline -index 0 -exact $members $kind] {lindex $member 1}]]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} {
            lappend wanted $index
        }
        if {$found ne $wanted} {
            set held [expr {[llength $found] ? "$kind [join $found ,]" : "no $kind"}]
            fail cluster/c$cluster "holds $held, expected $kind [join $wanted ,]"
        }
    }
    if {![llength [lsearch -all -index 0 -exact $members tie]]} {
        fail cluster/c$cluster "has no feeder tie cell"
    }
}
if {![dict size $clusters]} {
    fail cluster "no spare cells named $spare_prefix* on the database"
}

dict for {inst entry} $info {
    lassign $entry cluster kind
    set master [[$inst getMaster] getName]
    set wanted [expr {$kind eq "tie" ? $spare_tie : [lindex [dict get $expected $kind] 0]}]
    if {$master ne $wanted} {
        fail master/[$inst getName] "is $master, expected $wanted"
    }
}

puts [format "%-8s %-18s %11s %7s %10s" kind master "per cluster" total um2]
set spare_area 0.0
set kind_spares {}
foreach inst $spares {
    dict lappend kind_spares [lindex [dict get $info $inst] 1] $inst
}
dict for {kind entry} $expected {
    lassign $entry master count
    set members [expr {[dict exists $kind_spares $kind] ? [dict get $kind_spares $kind] : {}}]
    set kind_area 0.0
    foreach inst $members {
        set kind_area [expr {$kind_area + [area [$inst getMaster]]}]
    }
    set spare_area [expr {$spare_area + $kind_area}]
    puts [format "%-8s %-18s %11d %7d %10.1f" $kind $master $count [llength $members] $kind_area]
}
set feeder_area 0.0
foreach inst $feeders {
    set feeder_area [expr {$feeder_area + [area [$inst getMaster]]}]
}
puts [format "%-8s %-18s %11s %7d %10.1f" tie $spare_tie - [llength $feeders] $feeder_area]

# Fill, tap and spare cells and the macros are left out of the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [$master getName] in $fill_cells || [string match $spare_prefix* [$inst getName]]
        || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set cell_area [expr {$cell_area + [area $master]}]
}
set total_area [expr {$spare_area + $feeder_area}]
puts [format "spare area  %d clusters, %.1f um2 of spares and %.1f um2 of feeders, %.2f %% of %.0f um2 of standard cells" \
    [dict size $clusters] $spare_area $feeder_area [expr {$cell_area > 0 ? 100 * $total_area / $cell_area : 0}] $cell_area]

# ----------------------------------------------------------------------------
# Record of insertion
# ----------------------------------------------------------------------------

set recorded {}
if {![file exists $record_path]} {
    fail record "no record $record_path"
} else {
    set handle [open $record_path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [split [lindex $lines 0] \t]
    set columns {instance master cluster kind x_um y_um orient}
    foreach column $columns {
        set position($column) [lsearch -exact $header $column]
        if {$position($column) < 0} {
            fail record "$record_path has no column $column"
            set lines {}
        }
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] < [llength $header]} {
            fail record "line $number of $record_path has [llength $fields] fields"
            continue
        }
        foreach column $columns {
            set field($column) [lindex $fields $position($column)]
        }
        set name $field(instance)
        if {[dict exists $recorded $name]} {
            fail record "$name is recorded twice"
        }
        dict set recorded $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail removed/$name "is in the record but not on the database"
            continue
        }
        if {[[$inst getMaster] getName] ne $field(master)} {
            fail resized/$name "is [[$inst getMaster] getName], recorded $field(master)"
        }
        lassign [$inst getLocation] x y
        if {abs([microns $x] - $field(x_um)) > $location_tolerance || abs([microns $y] - $field(y_um)) > $location_tolerance} {
            fail moved/$name [format "at %.3f %.3f um, recorded at %.3f %.3f um" [microns $x] [microns $y] \
                $field(x_um) $field(y_um)]
        }
        if {[$inst getOrient] ne $field(orient)} {
            fail orientation/$name "is [$inst getOrient], recorded $field(orient)"
        }
    }
    puts "record      [dict size $recorded] instances in $record_path"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    if {[file exists $record_path] && ![dict exists $recorded $name]} {
        fail added/$name "is not in the record"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM}} {
        fail status/$name "is $status, not LOCKED or FIRM"
    }
}

# ----------------------------------------------------------------------------
# Feeders and open outputs
# ----------------------------------------------------------------------------

proc is_feeder {inst} {
    return [expr {[dict exists $::info $inst] && [lindex [dict get $::info $inst] 1] eq "tie"}]
}

proc is_spare {inst} {
    return [expr {[dict exists $::info $inst] && [lindex [dict get $::info $inst] 1] ne "tie"}]
}

# A feeder spare_cNN_tie_I drives the net spare_cNN_low_I; a net named as
# its driver would clash with it in Verilog and SPEF.
proc feeder_net {name} {
    regsub {_tie_(\d+)$} $name {_low_\1} net
    return $net
}

# Each input goes to a net of its own cluster's feeder.
foreach inst $spares {
    lassign [dict get $info $inst] cluster kind
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail input/[pin_name $iterm] "is floating"
                continue
            }
            set drivers [lsearch -all -inline -not -exact [lmap other [$net getITerms] {
                expr {[$other isOutputSignal] ? [$other getInst] : ""}}] ""]
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] || ![is_feeder $driver]
                || [feeder_net [$driver getName]] ne [$net getName]} {
                fail input/[pin_name $iterm] "is on [plain [$net getName]], not a feeder net"
            } elseif {[lindex [dict get $info $driver] 0] ne $cluster} {
                fail input/[pin_name $iterm] "is on the feeder [$net getName] of another cluster"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$others} {
                fail output/[pin_name $iterm] "drives $others pins on [plain [$net getName]]"
            }
        }
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        fail dont_touch/[$inst getName] "is not dont_touch"
    }
}

foreach inst $feeders {
    set name [$inst getName]
    set cluster [lindex [dict get $info $inst] 0]
    if {![$inst isDoNotTouch]} {
        fail dont_touch/$name "is not dont_touch"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1 || [[lindex $nets 0] getName] ne [feeder_net $name]} {
        fail feeder/$name "drives [join [lmap net $nets {plain [$net getName]}] {, }], not the net [feeder_net $name]"
        continue
    }
    set net [lindex $nets 0]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_spare $load] || [lindex [dict get $info $load] 0] ne $cluster} {
            fail feeder/$name "reaches [pin_name $iterm], not a spare input of cluster c$cluster"
            continue
        }
        incr loads
    }
    if {[llength [$net getBTerms]]} {
        fail feeder/$name "reaches a port"
    }
    if {$loads == 0 || $loads > $max_fanout} {
        fail feeder/$name "has $loads spare inputs, expected 1 to $max_fanout"
    }
}

# ----------------------------------------------------------------------------
# Clock nets and scan chains
# ----------------------------------------------------------------------------

# Clock nets from the ports down through buffers, inverters, clock gates
# and the test clock multiplexers
proc passes_clock {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[regexp {^sg13g2_(buf|inv)_\d+$} $cell] || $cell eq $::gate_cell
                  || [$inst getName] in $::test_clock_muxes}]
}

set clock_nets {}
set queue {}
foreach name $clock_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail clock/$name "has no port or no net"
        continue
    }
    lappend queue [$port getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![passes_clock $inst] || [dict exists $info $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "clock nets  [dict size $clock_nets] below [join $clock_ports {, }]"

dict for {inst entry} $info {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets $net]} {
            fail clock/[pin_name $iterm] "is on the clock net [plain [$net getName]]"
        }
    }
}

# The scan pins and D of a spare flop sit on its feeder and Q drives nothing.
foreach inst [expr {[dict exists $kind_spares flop] ? [dict get $kind_spares flop] : {}}] {
    foreach pin {SCE SCD D} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || ![is_feeder $driver]} {
            fail scan/[$inst getName] "$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not a feeder"
        }
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail scan/[$inst getName] "Q drives [plain [$net getName]]"
    }
}

# ----------------------------------------------------------------------------
# Reach from the registers
# ----------------------------------------------------------------------------

proc unit_of {name} {
    set name [plain $name]
    if {[string match u_ahb_slave.u_register_file.* $name]} {
        return u_ahb_slave.u_register_file
    }
    return [lindex [split $name .] 0]
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $gate_cell
        || [string match $spare_prefix* [$inst getName]]} continue
    lappend registers $inst
}
if {![llength $registers]} {
    fail distance "no functional registers on the database"
}

# Distances are Manhattan, between origins, as a fix would be wired.
# Spares are binned on a grid of the limit, so a spare within the limit
# lies in the register's own bin or a neighbour, and only a register with
# none there takes a full search.
set bin [expr {round($spare_distance_limit * $dbu)}]
puts [format "%-8s %6s %9s  %-60s %s" kind spares "worst um" register "nearest spare"]
dict for {kind entry} $expected {
    set members [expr {[dict exists $kind_spares $kind] ? [dict get $kind_spares $kind] : {}}]
    if {![llength $members]} {
        fail distance/$kind "no spare $kind on the database"
        continue
    }
    set bins {}
    set points {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend points [list $x $y $inst]
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y $inst]
    }
    set worst {-1 "" ""}
    foreach register $registers {
        lassign [$register getLocation] x y
        set column [expr {$x / $bin}]
        set row [expr {$y / $bin}]
        set best ""
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {![dict exists $bins $key]} continue
                foreach point [dict get $bins $key] {
                    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [lindex $point 2]]
                    }
                }
            }
        }
        if {$best eq "" || [lindex $best 0] > $bin} {
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [lindex $point 2]]
                }
            }
        }
        if {[lindex $best 0] > [lindex $worst 0]} {
            set worst [list [lindex $best 0] $register [lindex $best 1]]
        }
    }
    lassign $worst distance register nearest
    set distance [microns $distance]
    puts [format "%-8s %6d %9.1f  %-60s %s" $kind [llength $members] $distance [plain [$register getName]] \
        [$nearest getName]]
    if {$distance > $spare_distance_limit} {
        fail distance/$kind [format "%.1f um from %s to %s, over %.0f um" $distance [plain [$register getName]] \
            [$nearest getName] $spare_distance_limit]
    }
}

# ----------------------------------------------------------------------------
# Clusters within units
# ----------------------------------------------------------------------------

# A unit's region is the box of its register origins; a cluster counts
# when the outline of each of its cells lies inside.
set regions {}
foreach register $registers {
    set unit [unit_of [$register getName]]
    lassign [$register getLocation] x y
    if {![dict exists $regions $unit]} {
        dict set regions $unit [list 0 $x $y $x $y]
    }
    lassign [dict get $regions $unit] count x0 y0 x1 y1
    dict set regions $unit [list [expr {$count + 1}] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

set cluster_boxes {}
dict for {cluster members} $clusters {
    set box ""
    foreach member $members {
        set outline [[lindex $member 2] getBBox]
        set cell [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        if {$box eq ""} {
            set box $cell
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                          [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
        }
    }
    dict set cluster_boxes $cluster $box
}

puts [format "%-30s %9s %8s  %-30s %s" unit registers clusters "region um" inside]
foreach unit [lsort [dict keys $regions]] {
    lassign [dict get $regions $unit] count x0 y0 x1 y1
    set inside {}
    dict for {cluster box} $cluster_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $x0 && $by0 >= $y0 && $bx1 <= $x1 && $by1 <= $y1} {
            lappend inside c$cluster
        }
    }
    set region [format "%.1f %.1f %.1f %.1f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    puts [format "%-30s %9d %8d  %-30s %s" $unit $count [llength $inside] $region [join [lsort $inside] ,]]
    if {$count >= $spare_unit_min_registers && ![llength $inside]} {
        fail unit/$unit "$count registers and no whole cluster inside $region um"
    }
}

# ----------------------------------------------------------------------------
# Hand-off list
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_LIST)]} {
    set handle [open $::env(CHECK_LIST) w]
    puts $handle [join {instance cell kind cluster x_um y_um orient} \t]
    foreach name [lsort [lmap inst [dict keys $info] {$inst getName}]] {
        set inst [$block findInst $name]
        lassign [dict get $info $inst] cluster kind
        lassign [$inst getLocation] x y
        puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $kind [scan $cluster %d] \
            [format %.3f [microns $x]] [format %.3f [microns $y]] [$inst getOrient]] \t]
    }
    close $handle
    puts "list        [dict size $info] instances in $::env(CHECK_LIST)"
}

if {[llength $failures]} {
    puts "check_spares: FAIL, [llength $failures] items"
    exit 1
}
puts [format "check_spares: PASS, %d clusters, %d spares and %d feeders" [dict size $clusters] \
    [llength $spares] [llength $feeders]]
