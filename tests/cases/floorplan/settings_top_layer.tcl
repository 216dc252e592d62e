# ============================================================================
# settings_top_layer.tcl  Flow settings that route on TopMetal2
# ============================================================================

# expect: settings/layers

set case_settings {set max_routing_layer TopMetal2}
