# ============================================================================
# flipped_spare.tcl  A spare inverter mirrored in its row
# ============================================================================

# expect: orientation/spare_c00_inv_1

set inst [$block findInst spare_c00_inv_1]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R180"}]
$inst setLocation $x $y
$inst setPlacementStatus $status
