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

define_process_corner -ext_model_index 0 extraction
foreach corner $corners {
    set factor [dict get $extraction_cap_factor $corner]
    extract_parasitics -ext_model_file $extraction_rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
    puts "extract: $corner, capacitance x $factor, $::env(EXTRACT_PREFIX)_$corner.spef"
}
