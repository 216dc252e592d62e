# ============================================================================
# handoff_check.tcl  Timing model read back at a chip top
# ============================================================================

# One corner a session, after the views of handoff.tcl
source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
set top_dir $build_dir/handoff_check
file mkdir $top_dir

set block_lef   $handoff_dir/$design.lef
set block_model $handoff_dir/${design}_$corner.lib
set block_sdc   $handoff_dir/${design}_func_$corner.sdc
set flat_table  $report_dir/port_timing_flat_$corner.txt
foreach path [list $block_lef $block_model $block_sdc $flat_table] {
    if {![file exists $path]} {
        error "missing $path: run flow/handoff.tcl for the $corner corner first"
    }
}

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $block_lef
define_corners $corner
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $block_model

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

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Setup and hold of an input port, clock-to-output of an output port, in ns
# from the ideal clock edge at the clock port, as handoff.tcl finds them
proc port_figures {port} {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set figures {max setup min hold}
    } else {
        set figures {max clock_to_output_max min clock_to_output_min}
    }
    set values {}
    foreach {side figure} $figures {
        if {[get_property $port direction] eq "input"} {
            set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
        } else {
            set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
        }
        if {$end eq "" || [$end is_unconstrained]} {
            dict set values $figure none
            continue
        }
        if {[$end is_path_delay]} {
            error "$name is bounded by a path delay, not timed against a clock"
        }
        set path [$end path]
        set through [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        switch $figure {
            setup   { set value [expr {[$end margin] - $clock_delay + $through}] }
            hold    { set value [expr {[$end margin] + $clock_delay - $through}] }
            default { set value [$path arrival] }
        }
        dict set values $figure [format %.3f [sta::time_sta_ui $value]]
    }
    return $values
}

set model {}
set rows {}
set handle [open $flat_table]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 4} {
        error "$flat_table: unexpected line: $line"
    }
    lassign $line name clock figure flat
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "$flat_table: the model has no port $name"
    }
    if {![dict exists $model $name]} {
        dict set model $name [port_figures $port]
    }
    set value [dict get $model $name $figure]
    if {$value eq "none" || $flat eq "none"} {
        set difference [expr {$value eq $flat ? "-" : "missing"}]
    } else {
        set difference [format %.3f [expr {$value - $flat}]]
    }
    lappend rows [list $name $clock $figure $value $flat $difference]
}
close $handle

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc interface {name} {
    if {[string match fe_* $name]} {
        return "sample input"
    } elseif {[string match soft_* $name]} {
        return "soft output"
    }
    return "AHB-Lite"
}

set samples {
    fe_valid fe_first fe_data_i[0] fe_data_q[11] fe_ready
    soft_ready soft_valid soft_data[0] soft_data[31]
    hresetn hsel haddr[0] hwrite hwdata[0] hready hrdata[0] hreadyout hresp irq
}
set row_format "%-14s %-7s %-20s %8s %8s %8s"
set path $handoff_dir/port_timing_$corner.rpt
set handle [open $path w]
set rule "# [string repeat = 76]"
puts $handle $rule
puts $handle "# [file tail $path]  Model port timing beside the routed block"
puts $handle $rule
puts $handle "# Written by flow/handoff_check.tcl. Model: [file tail $block_model] in a"
puts $handle "# chip top under [file tail $block_sdc]. Flat: the routed block with the"
puts $handle "# flow's extraction under [file tail $func_sdc], from flow/handoff.tcl."
puts $handle "# Times in ns from the ideal clock edge at the block's clock port. Input"
puts $handle "# figures count from the input of the assumed driver (sg13g2_buf_4). The"
puts $handle "# top derates the model's arcs as it derates any cell. Diff is model minus"
puts $handle "# flat."
puts $handle ""
puts $handle [format $row_format Port Clock Figure Model Flat Diff]
foreach row $rows {
    if {[lindex $row 0] in $samples} {
        puts $handle [format $row_format {*}$row]
    }
}

# Largest difference over every port of each interface
set worst {}
foreach row $rows {
    lassign $row name clock figure value flat difference
    set key [list [interface $name] $figure]
    if {![dict exists $worst $key]} {
        dict set worst $key [list 0 0.000 -]
    }
    lassign [dict get $worst $key] count largest where
    incr count
    if {$difference eq "missing"} {
        set largest missing
        set where $name
    } elseif {$difference ne "-" && $largest ne "missing" && abs($difference) > abs($largest)} {
        set largest $difference
        set where $name
    }
    dict set worst $key [list $count $largest $where]
}
puts $handle ""
puts $handle [format "%-14s %-20s %6s %8s  %s" Interface Figure Ports Largest Port]
dict for {key entry} $worst {
    puts $handle [format "%-14s %-20s %6s %8s  %s" {*}$key {*}$entry]
}
close $handle
puts "handoff_check: [llength $rows] port figures of the model against the flat block in [file tail $path]"
foreach row $rows {
    if {[lindex $row end] eq "missing"} {
        error "[lindex $row 0] [lindex $row 2]: a figure on one side only"
    }
}
