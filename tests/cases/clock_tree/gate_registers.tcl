# ============================================================================
# gate_registers.tcl  Two clones of the transform engine's gate merged
# ============================================================================

# expect: gate_registers/u_fft_engine.u_unit_gate.u_cell_clone_0

set kept [[[$block findInst u_fft_engine.u_unit_gate.u_cell_clone_0] findITerm GCLK] getNet]
set emptied [[[$block findInst u_fft_engine.u_unit_gate.u_cell_clone_1] findITerm GCLK] getNet]
foreach iterm [$emptied getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $kept
    }
}
