# ============================================================================
# macro_outside.tcl  Macro beyond the core edge
# ============================================================================

# expect: macros/inside

set inst [macro u_rx_buffer0]
$inst setPlacementStatus PLACED
lassign [$inst getOrigin] x y
$inst setOrigin $x [expr {$y + 40000}]
$inst setPlacementStatus FIRM
