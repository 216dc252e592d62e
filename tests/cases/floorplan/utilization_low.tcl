# ============================================================================
# utilization_low.tcl  Synthesized area below the core size
# ============================================================================

# expect: utilization

set case_synth_area 400000
