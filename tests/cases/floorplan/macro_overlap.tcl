# ============================================================================
# macro_overlap.tcl  Two banks on top of each other
# ============================================================================

# expect: macros/overlap

set inst [macro u_fft_bank3]
$inst setPlacementStatus PLACED
lassign [[macro u_fft_bank2] getOrigin] x y
$inst setOrigin [expr {$x + 100000}] $y
$inst setPlacementStatus FIRM
