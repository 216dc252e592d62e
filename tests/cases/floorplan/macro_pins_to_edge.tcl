# ============================================================================
# macro_pins_to_edge.tcl  North buffer mirrored, pins against the core edge
# ============================================================================

# expect: macros/pins_face_band

set inst [macro u_rx_buffer0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
