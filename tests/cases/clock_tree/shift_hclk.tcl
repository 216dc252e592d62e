# ============================================================================
# shift_hclk.tcl  Six buffers behind the hclk test multiplexer
# ============================================================================

# expect: shift/hclk

# The tree stage already misses the 0.1 ns limit. The case widens it, so
# that only the inserted delay breaks it.
set case_settings "set shift_mean_limit 0.3"

set mux [$block findInst u_hclk_mux.u_cell]
set tree [[$mux findITerm X] getNet]
set loads {}
foreach iterm [$tree getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
lassign [$mux getLocation] x y
set master [[ord::get_db] findMaster sg13g2_buf_4]
set net $tree
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master case_hclk_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_hclk_delay_$index]
    [$buffer findITerm X] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
