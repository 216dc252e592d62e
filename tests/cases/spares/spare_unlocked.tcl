# ============================================================================
# spare_unlocked.tcl  A spare left free to move
# ============================================================================

# expect: status/spare_c00_aoi21_0

[$block findInst spare_c00_aoi21_0] setPlacementStatus PLACED
