# ============================================================================
# extract.tcl  Parasitics of a routed database, one SPEF a corner
# ============================================================================

# A session of its own: extraction drops the router's minimum-area patches
# from the wires, so no database is written after it. EXTRACT_DATABASE is
# the routed database and EXTRACT_PREFIX the SPEF path without the corner.
source flow/load.tcl
read_db $::env(EXTRACT_DATABASE)

set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
}

# One nominal extraction; each corner's file scales it by its capacitance
# unit. A second extraction and adjust_rc in the same session gave the
# fast corner 0.88 / 1.12 of the nominal capacitance instead of 0.88.
define_process_corner -ext_model_index 0 extraction
extract_parasitics -ext_model_file $extraction_rules
set nominal $::env(EXTRACT_PREFIX)_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
file delete $nominal
if {[set unit [string first "*C_UNIT 1 PF" $text]] < 0} {
    error "no *C_UNIT 1 PF line in the extraction"
}
foreach corner $corners {
    set factor [dict get $extraction_cap_factor $corner]
    set path $::env(EXTRACT_PREFIX)_$corner.spef
    set handle [open $path w]
    puts -nonewline $handle [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $factor PF"]
    close $handle
    puts "extract: $corner, capacitance x $factor, $path"
}
