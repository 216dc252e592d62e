# ============================================================================
# synth.tcl  Yosys synthesis to approved cells, unit by unit
# ============================================================================

source flow/settings.tcl

set slow_libs  [corner_libs slow]
set cell_lib   [lindex $slow_libs 0]
set rtl_files  $::env(RTL_FILES)
file mkdir $report_dir

set handle [open $dont_use_cells]
set dont_use [split [string trim [read $handle]]]
close $handle
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Read
foreach lib $slow_libs {
    yosys read_liberty -lib $lib
}
yosys read_slang --keep-hierarchy --top $design -G TRANSFORM_WIDTH=$transform_width {*}$rtl_files
yosys hierarchy -check -top $design

# Assertions are for simulation only.
yosys chformal -remove

# Units
# ABC maps each unit on its own, so that an RTL change moves the netlist of
# its own unit only. Every instance of the top is a unit, and so are the
# register file and the remodulator; each is flattened after mapping.
set extra_units {u_ahb_slave.u_register_file u_equalizer.u_remodulator}
yosys tee -q -o $build_dir/modules.txt ls
set handle [open $build_dir/modules.txt]
set units {}
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {![regexp "^\\S+\\$$design\\.(\\S+)$" $name -> path]} continue
    if {[string first . $path] < 0 || $path in $extra_units} {
        lappend units $name
    }
}
close $handle
foreach unit $units {
    yosys setattr -mod -set keep_hierarchy 1 $unit
}

# Generic synthesis
yosys synth -top $design -flatten -run :fine
yosys synth -top $design -flatten -run fine:check -noabc
yosys rename -wire t:\$_*DFF*
yosys opt -purge

# Flip-flops
# Only the Q-output flop is offered, so that every register maps to the
# one scan flop with the same pins.
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args -dont_use sg13g2_dfrbp_* -dont_use sg13g2_sdf*
yosys techmap -map flow/scan_flops.v
yosys select -assert-none t:sg13g2_dfrbp* t:\$_*DFF* t:\$_*DLATCH*
yosys opt

# Logic
yosys setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
set ::env(TMPDIR) /tmp
yosys abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $core_period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Unit figures
yosys tee -o $report_dir/unit_stat.txt stat -liberty $cell_lib

# Clean-up
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf sg13g2_buf_2 A X
yosys check -assert -mapped

# Reports and netlist
yosys tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
