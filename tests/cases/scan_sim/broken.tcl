# ============================================================================
# broken.tcl  Chain 6 open at its 300th flop
# ============================================================================

set inst [scan_successor [[$block findBTerm "scan_in\[6\]"] getNet]]
for {set step 1} {$step < 300} {incr step} {
    set inst [scan_successor [[$inst findITerm Q] getNet]]
}
[$inst findITerm SCD] disconnect
