# ============================================================================
# gate_band.tcl  A B1 clone's register moved above the middle row
# ============================================================================

# expect: gate_band/u_fft_engine.u_unit_gate.u_cell_clone_0

set net [[[$block findInst u_fft_engine.u_unit_gate.u_cell_clone_0] findITerm GCLK] getNet]
while 1 {
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            break
        }
    }
    if {$load eq ""} {
        error "[$net getName] has no load"
    }
    if {[[$load getMaster] isSequential]} break
    set net [[$load findITerm X] getNet]
}
set row [[macro u_fft_bank0] getBBox]
lassign [$load getLocation] x y
$load setLocation $x [expr {[$row yMax] + 30 * [$block getDbUnitsPerMicron]}]
