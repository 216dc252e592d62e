# ============================================================================
# feeder_overloaded.tcl  Two feeders' loads moved onto one tie cell
# ============================================================================

# expect: feeder/spare_c00_tie_0

set target [$block findNet spare_c00_low_0]
foreach iterm [[$block findNet spare_c00_low_1] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch $kept
}
