# ============================================================================
# dont_touch_cleared.tcl  A spare multiplexer open to repair
# ============================================================================

# expect: dont_touch/spare_c00_mux2_0

[$block findInst spare_c00_mux2_0] setDoNotTouch 0
