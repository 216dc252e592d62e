# ============================================================================
# handoff_check.tcl  Timing model and abstract read back at a chip top
# ============================================================================

# One corner and model mode a session (HANDOFF_MODE, func unless set),
# after the views of handoff.tcl. HANDOFF_MEASURE=1 reads back the models of
# handoff_model/ and only writes the table that scripts/model_margin.py
# takes; otherwise the session checks the models and the abstract of the
# hand-off set and fails on an optimistic figure or an unreachable pin.
# HANDOFF_MODELS, HANDOFF_LEF and HANDOFF_REPORTS point the check at other
# views, as the bad inputs under tests/cases/handoff do.
source flow/load.tcl
source scripts/port_figures.tcl
set corner  $::env(HANDOFF_CORNER)
set mode    [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set tag     [expr {$mode eq "func" ? "" : "_$mode"}]
set measure [expr {[info exists ::env(HANDOFF_MEASURE)] && $::env(HANDOFF_MEASURE)}]
set handoff_dir $build_dir/handoff
set model_dir   [expr {$measure ? "$build_dir/handoff_model" : $handoff_dir}]
if {[info exists ::env(HANDOFF_MODELS)]} {
    set model_dir $::env(HANDOFF_MODELS)
}
set block_lef   [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$design.lef"}]
if {[info exists ::env(HANDOFF_REPORTS)]} {
    set check_dir $::env(HANDOFF_REPORTS)
    set top_dir   $check_dir/chip_top
} else {
    set check_dir $model_dir
    set top_dir   $build_dir/handoff_check
}
file mkdir $top_dir

# A model may be optimistic by this much, in ns, before the check fails.
set tolerance 0.005

set late_model  $model_dir/${design}${tag}_$corner.lib
set early_model $model_dir/${design}${tag}_${corner}_early.lib
set block_sdc   $handoff_dir/${design}_${mode}_$corner.sdc
set flat_table  $report_dir/port_timing_flat${tag}_$corner.txt
foreach path [list $block_lef $late_model $early_model $block_sdc $flat_table] {
    if {![file exists $path]} {
        error "missing $path: run flow/handoff.tcl and scripts/model_margin.py for $mode at the $corner corner first"
    }
}

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $block_lef
define_corners $corner
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty -max $late_model
read_liberty -min $early_model

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$block_lef holds no macro $design"
}
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($bit + 1, $width)}]
}

set top_verilog $top_dir/handoff_top.v
set handle [open $top_verilog w]
puts $handle "// Written by flow/handoff_check.tcl from [file tail $block_lef]"
puts $handle "module handoff_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set width [dict get $widths $name]
    if {$width > 0} {
        puts $handle "    $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
        puts $handle "    $direction $name;"
    }
}
set connections {}
foreach name [dict keys $directions] {
    lappend connections "        .$name\($name\)"
}
puts $handle "    $design u_block (\n[join $connections ,\n]\n    );"
puts $handle "endmodule"
close $handle

read_verilog $top_verilog
link_design handoff_top

# ----------------------------------------------------------------------------
# Chip-side constraints
# ----------------------------------------------------------------------------

# The block's resolved constraints serve as the chip's, since the top's ports
# carry the block's names and its clocks reach the block's clock pins
# through the assumed driver alone. The top has a design name of its own.
set top_sdc $top_dir/handoff_top_$corner.sdc
set source [open $block_sdc]
set target [open $top_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match current_design* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_constraints $top_sdc

# The models carry the block's derates already; the block instance takes
# none of the chip's, which would only add pessimism.
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late  1.0 [get_cells u_block]

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# How far a model figure is optimistic: a setup, hold or longest
# clock-to-output below the flat one, a shortest clock-to-output above it
proc shortfall {figure model flat} {
    set difference [expr {$model - $flat}]
    return [expr {$figure eq "clock_to_output_min" ? $difference : -$difference}]
}

# {environment port figure edge} to a dict of clock and value, empty for a
# figure that is none and {- bounded} for one that is only bounded
proc figure_table {records} {
    set table {}
    foreach record $records {
        lassign $record environment name figure edge clock value
        set key [list $environment $name $figure $edge]
        if {![dict exists $table $key]} {
            dict set table $key {}
        }
        if {$value ne "none"} {
            dict set table $key $clock $value
        }
    }
    return $table
}

proc shown {values} {
    if {![dict size $values]} {
        return none
    }
    if {[dict exists $values -]} {
        return bounded
    }
    return [lindex $values 1]
}

set model [figure_table [environment_figures]]

set records {}
set handle [open $flat_table]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 6} {
        error "$flat_table: unexpected line: $line"
    }
    lappend records $line
}
close $handle
set flat [figure_table $records]
if {![dict size $flat]} {
    error "$flat_table holds no figures"
}
foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
        error "$flat_table: no [lindex $key 2] figure of [lindex $key 1] for [lindex $key 0], which the model has"
    }
}

# Rows of environment, port, figure, edge, clock, model, flat, difference
# and result. A path that the constraints only bound is compared on
# neither side, even where the model keeps no arc for it. The chip top
# also finds a bounded path at a model pin without arcs, which the flat
# block, with no path behind the port, gives as none.
set rows {}
dict for {key flat_values} $flat {
    if {![dict exists $model $key]} {
        error "$flat_table: the model has no [lindex $key 2] figure of [lindex $key 1] for [lindex $key 0]"
    }
    set model_values [dict get $model $key]
    if {$model_values eq {- bounded} && ![dict size $flat_values]} {
        lappend rows [list {*}$key - bounded none - none]
        continue
    }
    if {[dict exists $model_values -] || [dict exists $flat_values -]} {
        lappend rows [list {*}$key - [shown $model_values] [shown $flat_values] - bounded]
        continue
    }
    set clocks [lsort -unique [concat [dict keys $model_values] [dict keys $flat_values]]]
    if {![llength $clocks]} {
        lappend rows [list {*}$key - none none - none]
        continue
    }
    foreach clock $clocks {
        set value none
        set flat_value none
        if {[dict exists $model_values $clock]} {
            set value [dict get $model_values $clock]
        }
        if {[dict exists $flat_values $clock]} {
            set flat_value [dict get $flat_values $clock]
        }
        if {"none" in [list $value $flat_value]} {
            lappend rows [list {*}$key $clock $value $flat_value - missing]
            continue
        }
        set difference [format %.4f [expr {$value - $flat_value}]]
        set result [expr {[shortfall [lindex $key 2] $value $flat_value] > $tolerance ? "optimistic" : "ok"}]
        lappend rows [list {*}$key $clock $value $flat_value $difference $result]
    }
}

# Ports with no figure on either side have no arc in the model. The
# resolved constraints hold some at a constant by case analysis; the rest
# reach no timed path in the block in this mode.
set held {}
set handle [open $block_sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value names]} {
        foreach name $names {
            dict set held $name $value
        }
    }
}
close $handle

# Bits of a bus over a contiguous range given as one name, such as
# hrdata[31:0]
proc compact {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        } else {
            dict set bits $name {}
        }
    }
    set compacted {}
    dict for {base indices} $bits {
        set indices [lsort -integer -unique $indices]
        if {![llength $indices]} {
            lappend compacted $base
        } elseif {[lindex $indices end] - [lindex $indices 0] + 1 == [llength $indices]} {
            lappend compacted [expr {[llength $indices] == 1 ? "$base\[$indices\]" \
                : "$base\[[lindex $indices end]:[lindex $indices 0]\]"}]
        } else {
            lappend compacted {*}[lmap bit $indices {string cat $base \[ $bit \]}]
        }
    }
    return $compacted
}

set results {}
foreach row $rows {
    dict lappend results [lindex $row 1] [lindex $row end]
}
set no_arc {}
set bounded_ports {}
dict for {name kinds} $results {
    set kinds [lsort -unique $kinds]
    if {$kinds eq "none"} {
        if {[dict exists $held $name]} {
            lappend no_arc [list $name "held at [dict get $held $name] by case analysis"]
        } else {
            lappend no_arc [list $name "no timed path in the block"]
        }
    } elseif {"bounded" in $kinds && ![llength [lsearch -all -regexp $kinds {^(ok|optimistic|missing)$}]]} {
        lappend bounded_ports $name
    }
}
foreach entry $no_arc {
    puts "handoff_check: no arc at [lindex $entry 0] in the $mode model, [lindex $entry 1]"
}
if {[llength $bounded_ports]} {
    puts "handoff_check: not compared in the $mode model, only bounded by a path delay:\
        [join [compact $bounded_ports] {, }]"
}

# The measuring pass hands its table to scripts/model_margin.py.
if {$measure} {
    set path $check_dir/readback${tag}_$corner.txt
    set handle [open $path w]
    puts $handle "# environment port figure edge clock model flat, $mode model read back at the $corner corner"
    foreach row $rows {
        puts $handle [format "%-12s %-14s %-20s %-4s %-7s %8s %8s" {*}[lrange $row 0 6]]
    }
    close $handle
    puts "handoff_check: [llength $rows] figures of [file tail $late_model] and [file tail $early_model] read back into [file tail $path]"
    foreach row $rows {
        if {[lindex $row end] eq "missing"} {
            error "[join [lrange $row 0 4]]: a figure on one side only"
        }
    }
    exit
}

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

proc interface {name} {
    switch -glob $name {
        fe_rst_n - rst_n - hresetn { return reset }
        fe_*                       { return "sample input" }
        soft_*                     { return "soft output" }
        scan_*                     { return scan }
        test_mode                  { return test }
    }
    return AHB-Lite
}

set rule "# [string repeat = 76]"
set row_format "%-12s %-14s %-20s %-4s %-7s %8s %8s %8s  %s"
set path $check_dir/port_timing${tag}_$corner.rpt
set handle [open $path w]
puts $handle $rule
puts $handle "# [file tail $path]  Model port timing beside the routed block"
puts $handle $rule
puts $handle "# Written by flow/handoff_check.tcl. Model: [file tail $late_model] (max)"
puts $handle "# and [file tail $early_model] (min) in a chip top under"
puts $handle "# [file tail $block_sdc], with no derate on the block instance."
puts $handle "# Flat: the routed block with the flow's extraction under constraints/$mode.sdc."
puts $handle "# Times in ns from the ideal clock edge at the block's clock port. Inputs"
puts $handle "# count from the input of their driver, and outputs drive the load, of"
puts $handle "# each environment (Driver/load, pF); the constraints' own is buf_4/0.020."
puts $handle "# Edge is the data edge at an input and the output edge at an output. Diff"
puts $handle "# is model minus flat; a figure more than [format %.3f $tolerance] ns optimistic fails."
puts $handle ""
puts $handle [format $row_format Driver/load Port Figure Edge Clock Model Flat Diff Result]
foreach row $rows {
    puts $handle [format $row_format {*}$row]
}
close $handle

# Most optimistic figure of each interface
set worst {}
foreach row $rows {
    lassign $row environment name figure edge clock value flat difference result
    if {$result ni {ok optimistic}} {
        continue
    }
    set key [list [interface $name] $figure]
    set excess [shortfall $figure $value $flat]
    if {![dict exists $worst $key]} {
        dict set worst $key [list {} -1e9 $row]
    }
    lassign [dict get $worst $key] names largest worst_row
    if {$name ni $names} {
        lappend names $name
    }
    if {$excess > $largest} {
        set largest $excess
        set worst_row $row
    }
    dict set worst $key [list $names $largest $worst_row]
}

set summary {}
foreach group {"sample input" "soft output" AHB-Lite reset scan test} {
    foreach figure {setup hold clock_to_output_max clock_to_output_min} {
        if {![dict exists $worst [list $group $figure]]} {
            continue
        }
        lassign [dict get $worst [list $group $figure]] names largest row
        lassign $row environment name figure edge clock value flat difference result
        lappend summary [list $group $figure [llength $names] "$name $edge $clock" $environment \
            $value $flat $difference $result]
    }
}
set handle [open $top_dir/readback_summary_${mode}_$corner.txt w]
puts $handle [list $summary [compact $bounded_ports] $no_arc]
close $handle

# ----------------------------------------------------------------------------
# Read-back table of every mode and corner
# ----------------------------------------------------------------------------

# Text wrapped to 76 columns
proc wrapped {handle text} {
    set line ""
    foreach word $text {
        if {[string length "$line $word"] > 76} {
            puts $handle $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    puts $handle $line
}

set table_modes [list func]
foreach part [lsort [glob -nocomplain $top_dir/readback_summary_*_*.txt]] {
    regexp {readback_summary_(\w+)_[^_]+\.txt$} $part -> part_mode
    if {$part_mode ni $table_modes} {
        lappend table_modes $part_mode
    }
}

set path $check_dir/model_readback.rst
set handle [open $path w]
puts $handle ".. [string repeat = 76]"
puts $handle ".. [file tail $path]  Timing models read back beside the flat block"
puts $handle ".. [string repeat = 76]"
puts $handle ""
puts $handle "Timing model read-back"
puts $handle "======================"
puts $handle ""
wrapped $handle "Written by ``flow/handoff_check.tcl``. The late model (max analysis) and\
    early model (min analysis) of each mode and corner stand for the block in a\
    chip top constrained by the block's resolved SDC of the same mode, with no\
    derate on the block instance. Every figure is found with each driver of the\
    inputs and load of the outputs (Driver/load, in pF) of the next table, the\
    first being that of the block's constraints."
puts $handle ""
puts $handle "=============  ========"
puts $handle "Driver         Load"
puts $handle "=============  ========"
foreach {driver load} $port_environments {
    puts $handle [format "%-13s  %s" $driver $load]
}
puts $handle "=============  ========"
puts $handle ""
wrapped $handle "Each row of a table gives the most optimistic port, edge, clock and\
    environment of an interface for one figure, in ns from the ideal clock edge\
    at the clock port. Diff is the model's figure minus the flat block's. A\
    setup, hold or longest clock-to-output more than [format %.3f $tolerance] ns below the flat\
    figure, or a shortest clock-to-output more than [format %.3f $tolerance] ns above it, fails."
foreach table_mode $table_modes {
    foreach table_corner $corners {
        set part $top_dir/readback_summary_${table_mode}_$table_corner.txt
        set title "[string totitle $table_corner] corner, $table_mode mode"
        puts $handle ""
        puts $handle $title
        puts $handle [string repeat - [string length $title]]
        puts $handle ""
        if {![file exists $part]} {
            puts $handle "Not read back in this run."
            continue
        }
        set part_handle [open $part]
        lassign [read $part_handle] table_rows table_bounded table_no_arc
        close $part_handle
        set columns {14 20 5 26 12 8 8 8 10}
        set border [join [lmap width $columns {string repeat = $width}] "  "]
        set cell_format [join [lmap width $columns {string cat %- $width s}] "  "]
        wrapped $handle "The figures of the $table_mode model at the $table_corner corner are given\
            in the next table."
        puts $handle ""
        puts $handle $border
        puts $handle [string trimright [format $cell_format Interface Figure Ports "Port, edge, clock" \
            Driver/load Model Flat Diff Result]]
        puts $handle $border
        foreach row $table_rows {
            puts $handle [string trimright [format $cell_format {*}$row]]
        }
        puts $handle $border
        if {[llength $table_bounded]} {
            puts $handle ""
            wrapped $handle "Not compared, since the $table_mode constraints only bound them by a\
                path delay: [join $table_bounded {, }]."
        }
        if {[llength $table_no_arc]} {
            set entries [lmap entry $table_no_arc {string cat [lindex $entry 0] " ([lindex $entry 1])"}]
            puts $handle ""
            wrapped $handle "No arc in the $table_mode model: [join $entries {, }]."
        }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# A signal pin is reached from outside the block by a wire on its own layer:
# it must touch the block's edge with no obstruction within the layer's
# spacing. A supply pin is reached by vias from the routing layer above: no
# obstruction on its own layer within spacing, and none over it on the
# layer above. Every shape of a supply pin must be reachable, at least one
# of a signal pin.
proc gap {box other} {
    return [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax],
                      [$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
}

proc obstructed {master layer box space} {
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer && [gap $box $obstruction] < $space} {
            return 1
        }
    }
    return 0
}

set width  [$master getWidth]
set height [$master getHeight]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set access_rows {}
set unreachable {}
foreach mterm [$master getMTerms] {
    set name   [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set shapes 0
    set reached 0
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            incr shapes
            if {[$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
            if {[obstructed $master $layer $box [$layer getSpacing]]} {
                continue
            }
            set side {}
            if {[$box xMin] == 0}       { lappend side west }
            if {[$box xMax] == $width}  { lappend side east }
            if {[$box yMin] == 0}       { lappend side south }
            if {[$box yMax] == $height} { lappend side north }
            set cut [$layer getUpperLayer]
            set above [expr {$cut eq "NULL" ? "NULL" : [$cut getUpperLayer]}]
            if {![llength $side] && $above ne "NULL" && ![obstructed $master $above $box 0]} {
                set side "from [$above getName]"
            }
            if {[llength $side]} {
                incr reached
                if {[join $side] ni $sides} {
                    lappend sides [join $side]
                }
            }
        }
    }
    set needed [expr {$supply ? $shapes : 1}]
    set result [expr {$shapes > 0 && $reached >= $needed ? "ok" : "unreachable"}]
    if {$result ne "ok"} {
        lappend unreachable $name
    }
    lappend access_rows [list $name [expr {$supply ? [string tolower [$mterm getSigType]] : "signal"}] \
        [join $layers ,] "$reached/$shapes" [expr {[llength $sides] ? [join $sides ,] : "-"}] $result]
}

set path $check_dir/pin_access.rpt
set handle [open $path w]
puts $handle $rule
puts $handle "# [file tail $path]  Pins of the abstract reached from outside the block"
puts $handle $rule
puts $handle "# Written by flow/handoff_check.tcl from [file tail $block_lef]. Shapes: those"
puts $handle "# reached of all the pin's shapes. A signal pin needs one shape on the block's"
puts $handle "# edge, a supply pin every shape reached from the layer above, with no"
puts $handle "# obstruction within the layer's spacing."
puts $handle ""
set access_format "%-14s %-7s %-10s %8s  %-16s %s"
puts $handle [format $access_format Pin Use Layer Shapes Access Result]
foreach row $access_rows {
    puts $handle [format $access_format {*}$row]
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
foreach row $rows {
    lassign $row environment name figure edge clock value flat difference result
    if {$result in {optimistic missing}} {
        puts [format "FAIL  %s %s %s against %s at %s: model %s, flat %s, %s" \
            $name $figure $edge $clock $environment $value $flat \
            [expr {$result eq "missing" ? "a figure on one side only" : "optimistic by more than $tolerance ns"}]]
        incr failures
    }
}
foreach name $unreachable {
    puts "FAIL  pin $name: not reachable from outside the block"
    incr failures
}
if {![llength $access_rows]} {
    puts "FAIL  [file tail $block_lef]: no pins"
    incr failures
}
set compared [lsearch -all -inline -regexp -index end $rows {^(ok|optimistic)$}]
if {![llength $compared]} {
    puts "FAIL  [file tail $late_model]: no port figure compared"
    incr failures
}
set compared_ports [lsort -unique [lmap row $compared {lindex $row 1}]]
set largest 0.0
set optimistic -1e9
foreach row $compared {
    lassign $row environment name figure edge clock value flat
    set largest [expr {max($largest, abs($value - $flat))}]
    set optimistic [expr {max($optimistic, [shortfall $figure $value $flat])}]
}
puts [format "handoff_check: %s, %d port figures of %d ports compared in the %s model at the %s corner,\
    largest difference %.4f ns, most optimistic %s ns, %d pins of %d reachable" \
    [expr {$failures ? "FAIL" : "PASS"}] [llength $compared] [llength $compared_ports] $mode $corner \
    $largest [format %+.4f [expr {abs($optimistic) < 5e-5 ? 0.0 : $optimistic}]] \
    [expr {[llength $access_rows] - [llength $unreachable]}] [llength $access_rows]]
if {$failures} {
    error "handoff_check: $failures failures"
}
