# ============================================================================
# handoff.tcl  Abstract, timing model and parasitics of one corner
# ============================================================================

# One corner a session: with several loaded, a timing model mixes their
# clock-to-output delays.
source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final.odb
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's extraction of the final database for the corner
file copy -force $build_dir/final_$corner.spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written from a copy of the constraints without the ports'
# driving cell, which would otherwise count into every arc.
foreach name [list [file tail $func_sdc] boundary.sdc] {
    set source [open [file join [file dirname $func_sdc] $name]]
    set target [open $handoff_dir/$name w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
    close $target
}
set ::clock_tree_built 1
read_constraints $handoff_dir/[file tail $func_sdc]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
# The same constraints as plain SDC, with the port budgets resolved at this
# corner's clock arrival, for a reader without the sign-off SDC helpers
write_sdc -no_timestamp $handoff_dir/${design}_$corner.sdc

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    file copy -force $func_sdc $handoff_dir/$design.sdc
    file copy -force constraints/shift.sdc $handoff_dir/${design}_shift.sdc
}
