# ============================================================================
# scan_synchronizer_end.tcl  Chain cut short on a synchronizer first stage
# ============================================================================

# expect: scan/synchronizer

# The chain through the first synchronizer now ends at its first stage,
# which drives the scan output in place of the chain's last flop.
set first_stage {\.stage1((\\?\[\d+\\?\])?\$)}
set first ""
foreach inst [$block getInsts] {
    if {![regexp $first_stage [$inst getName]]} continue
    regsub $first_stage [$inst getName] {.stage2\1} second_name
    set second [$block findInst $second_name]
    if {$second ne "NULL" && [[$inst findITerm Q] getNet] eq [[$second findITerm D] getNet]} {
        set first $inst
        break
    }
}
set last $first
while {[set next [scan_successor [[$last findITerm Q] getNet]]] ne ""} {
    set last $next
}
set load [scan_port_load [[$last findITerm Q] getNet]]
$load disconnect
$load connect [[$first findITerm Q] getNet]
[[scan_successor [[$first findITerm Q] getNet]] findITerm SCD] disconnect
