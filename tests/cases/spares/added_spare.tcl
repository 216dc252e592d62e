# ============================================================================
# added_spare.tcl  A second spare buffer added after insertion
# ============================================================================

# expect: added/spare_c00_buf_1

set first [$block findInst spare_c00_buf_0]
set inst [odb::dbInst_create $block [$first getMaster] spare_c00_buf_1]
lassign [$first getLocation] x y
$inst setOrient [$first getOrient]
$inst setLocation $x [expr {$y + [[$first getMaster] getHeight]}]
$inst setPlacementStatus LOCKED
$inst setDoNotTouch 1
