# ============================================================================
# finish.tcl  Final database, DEF, netlist and constraints of the ECO
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
set eco_in $::env(ECO_IN)

read_db $build_dir/$eco_in.odb
read_timing_views
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
restrict_cells
foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
read_constraints $func_sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
    file copy -force $build_dir/${eco_in}_$corner.spef $build_dir/final_$corner.spef
}

global_connect
check_placement
report_stage final
report_design_area > $report_dir/final_area.rpt

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $func_sdc $build_dir/final.sdc
