# ============================================================================
# sram_advance_lost.tcl  An SRAM clock pin moved onto a register leaf
# ============================================================================

# expect: sram_advance/u_tone_memory.u_macro/A_CLK

set macro [$block findInst u_tone_memory.u_macro]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set leaf [[$inst findITerm CLK] getNet]
    break
}
set pin [$macro findITerm A_CLK]
$pin disconnect
$pin connect $leaf
