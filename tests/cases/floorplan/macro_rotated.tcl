# ============================================================================
# macro_rotated.tcl  Macro turned by 90 degrees
# ============================================================================

# expect: macros/orientation

set inst [macro u_tone_memory]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM
