# ============================================================================
# row_crossing.tcl  A band B2 clock buffer below the middle row
# ============================================================================

# expect: row_crossing/case_crossing_clock

# The buffer keeps its x, over a bank of the middle row.
set bank [[macro u_fft_bank1] getBBox]
foreach inst [$block getInsts] {
    if {![string match clkbuf_*__f_u_impulse_detector.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMax]} {
        set buffer $inst
        break
    }
}
$buffer setLocation $x [expr {[$bank yMin] - 20 * [$block getDbUnitsPerMicron]}]
[[$buffer findITerm X] getNet] rename case_crossing_clock
