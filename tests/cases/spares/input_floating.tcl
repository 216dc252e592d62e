# ============================================================================
# input_floating.tcl  A spare NAND input taken off its feeder
# ============================================================================

# expect: input/spare_c00_nand2_1/B

set inst [$block findInst spare_c00_nand2_1]
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
