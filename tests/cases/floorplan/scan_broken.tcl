# ============================================================================
# scan_broken.tcl  Chain 3 cut after its first flop
# ============================================================================

# expect: scan/structure

set first [scan_successor [[$block findBTerm "scan_in\[3\]"] getNet]]
set second [scan_successor [[$first findITerm Q] getNet]]
[$second findITerm SCD] disconnect
