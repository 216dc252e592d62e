# ============================================================================
# wire_length.tcl  A leaf clock buffer moved 400 um from its loads
# ============================================================================

# expect: wire_length/case_long_clock

foreach inst [$block getInsts] {
    if {[string match clkbuf_*__f_u_fft_engine.u_unit_gate.u_cell_clone_0_gclk [$inst getName]]} {
        set buffer $inst
        break
    }
}
lassign [$buffer getLocation] x y
set core [$block getCoreArea]
set step [expr {400 * [$block getDbUnitsPerMicron]}]
set x [expr {$x + $step < [$core xMax] ? $x + $step : $x - $step}]
$buffer setLocation $x $y
[[$buffer findITerm X] getNet] rename case_long_clock
