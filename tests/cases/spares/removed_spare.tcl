# ============================================================================
# removed_spare.tcl  A spare XOR removed as unloaded logic
# ============================================================================

# expect: removed/spare_c00_xor2_0

set inst [$block findInst spare_c00_xor2_0]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
