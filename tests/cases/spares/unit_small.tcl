# ============================================================================
# unit_small.tcl  Two-register reset units owed a cluster
# ============================================================================

# expect: unit/u_core_reset

set case_settings "set spare_unit_min_registers 2"
