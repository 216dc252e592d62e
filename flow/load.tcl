# ============================================================================
# load.tcl  Views, corners and constraints for every OpenROAD stage
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Parasitic estimates of the kit's correlation runs
proc set_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1    -resistance 2.0E-3
    set_layer_rc -via Via2    -resistance 2.0E-3
    set_layer_rc -via Via3    -resistance 2.0E-3
    set_layer_rc -via Via4    -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}

proc read_cell_list {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]]]
    close $handle
    if {![llength $names]} {
        error "cell list $path is empty"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Every step that inserts hold buffers marks them with the properties
# inserted_for = hold and inserted_by = the step, so that the reports and
# checks count them whatever their names.
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc mark_hold_buffers {before step} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbStringProperty_create $inst inserted_for hold
            odb::dbStringProperty_create $inst inserted_by $step
            incr count
        }
    }
    puts "$step: $count hold buffers marked"
}

proc repair_hold {step args} {
    set before [instance_names]
    repair_timing -hold {*}$args
    mark_hold_buffers $before $step
}

proc inserted_by {inst} {
    set property [odb::dbStringProperty_find $inst inserted_by]
    return [expr {$property ne "NULL" && $property ne "" ? [$property getValue] : "unknown"}]
}

proc hold_buffer {inst} {
    set property [odb::dbStringProperty_find $inst inserted_for]
    return [expr {$property ne "NULL" && $property ne "" && [$property getValue] eq "hold"}]
}

# Antenna rounds after a detailed route. Each round puts diodes on nets
# over the limit and routes again; the rounds end when a repair adds no
# diode. antenna_margin scales only the cut layers' partial ratios, so a
# metal net just under the limit stays as it is: the check on the GDS
# holds the result.
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            incr count
        }
    }
    return $count
}

proc antenna_rounds {tag drc_report} {
    for {set round 0} {$round < $::eco_antenna_rounds} {incr round} {
        check_antennas
        set over [ant::antenna_violation_count]
        set before [diode_count]
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
        set added [expr {[diode_count] - $before}]
        puts "$tag: antenna round $round, $over nets over the limit, $added diodes added within $::antenna_margin % of it"
        if {!$added} break
        check_placement
        detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
    }
}

# Repair and tree building may pick only approved cells.
proc restrict_cells {} {
    set_dont_use [read_cell_list $::dont_use_cells]
}

# A constraint that names nothing only warns in OpenSTA; stop on it here.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc open_stage {database} {
    read_db $database
    read_timing_views
    set_parasitics
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    restrict_cells
    read_constraints $::func_sdc
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

proc report_stage {name} {
    set path $::report_dir/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $path
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $path
    report_tns -digits 3 >> $path
    report_wns -digits 3 >> $path
    report_worst_slack -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_design_area >> $path
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, %d instances" \
        $name $wns $tns $hold [llength [[ord::get_db_block] getInsts]]]
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $name \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
