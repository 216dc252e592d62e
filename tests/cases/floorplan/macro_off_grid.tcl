# ============================================================================
# macro_off_grid.tcl  Macro off the site grid
# ============================================================================

# expect: macros/grid

set inst [macro u_channel_memory]
$inst setPlacementStatus PLACED
lassign [$inst getOrigin] x y
$inst setOrigin [expr {$x - 100}] $y
$inst setPlacementStatus FIRM
