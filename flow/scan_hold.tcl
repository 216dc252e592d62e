# ============================================================================
# scan_hold.tcl  Hold repair of the scan-shift paths
# ============================================================================

# Functional constraints hold scan_en low, so the chain paths are first
# timed here, under the shift constraints, in a session of their own.
source flow/load.tcl
set ::clock_tree_built 1
set func_sdc constraints/shift.sdc
open_stage $build_dir/5_1_cts.odb
estimate_parasitics -placement
report_stage scan_hold_before

repair_hold scan_hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage scan_hold

save_stage 5_cts
