# ============================================================================
# resized_spare.tcl  A spare buffer sized up by repair
# ============================================================================

# expect: resized/spare_c00_buf_0

set inst [$block findInst spare_c00_buf_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
$inst setDoNotTouch 1
