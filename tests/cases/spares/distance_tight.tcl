# ============================================================================
# distance_tight.tcl  Spares out of reach under a 60 um limit
# ============================================================================

# expect: distance/flop

set case_settings "set spare_distance_limit 60.0"
