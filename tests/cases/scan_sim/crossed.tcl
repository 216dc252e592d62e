# ============================================================================
# crossed.tcl  Chains 2 and 5 crossed at their 100th flop
# ============================================================================

# Both chains stay complete and within one flop of each other, so only
# their separate shift patterns tell them apart.
proc flop_of_chain {index position} {
    set inst [scan_successor [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set inst [scan_successor [[$inst findITerm Q] getNet]]
    }
    return $inst
}

set a [[flop_of_chain 2 100] findITerm SCD]
set b [[flop_of_chain 5 100] findITerm SCD]
set a_input [$a getNet]
set b_input [$b getNet]
$a disconnect
$b disconnect
$a connect $b_input
$b connect $a_input
