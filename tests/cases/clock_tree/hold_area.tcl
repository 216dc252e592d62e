# ============================================================================
# hold_area.tcl  Hold buffers over a tightened area limit
# ============================================================================

# expect: hold_area

set case_settings "set hold_area_limit 0.0001"
