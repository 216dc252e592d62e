# ============================================================================
# moved_spare.tcl  A spare NAND moved two sites east
# ============================================================================

# expect: moved/spare_c00_nand2_0

set inst [$block findInst spare_c00_nand2_0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * $site_width}] $y
$inst setPlacementStatus $status
